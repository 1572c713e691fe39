import os
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "netlist_copy.py")


def gate(name, enable, gclk):
    return f"  ICGx2_ASAP7_75t_SL \\{name} (.CLK(clk), .ENA({enable}), .SE(scan_en), .GCLK({gclk}));"


def flop(name, clock):
    return f"  SDFHx1_ASAP7_75t_L {name} (.CLK({clock}), .D(d), .SI(si), .SE(scan_en), .QN(q_{name}));"


def netlist(cells):
    return "\n".join(["module top (clk, scan_en, a, b, c, d, si);", "  input clk;", "  input scan_en;",
                      "  input a;", "  input b;", "  input c;", "  input d;", "  input si;", *cells,
                      "endmodule", ""])


# synthesis: one group of two slices on one enable, a flop under each
SYNTHESISED = netlist([
    "  AND2x2_ASAP7_75t_L en_and (.A(a), .B(b), .Y(en));",
    gate("u_cg.g_slice[0].u_icg", "en", "gclk0"),
    gate("u_cg.g_slice[1].u_icg", "en", "gclk1"),
    flop("r0", "gclk0"),
    flop("r1", "gclk1"),
])


def layout(second_enable_cell):
    # the layout hands r1 to slice 0 and drives slice 1 from a copy of the
    # enable gate
    return netlist([
        "  AND2x2_ASAP7_75t_L en_and (.A(a), .B(b), .Y(en));",
        second_enable_cell,
        "  BUFx2_ASAP7_75t_L en_buffer (.A(en_copy), .Y(en_copy_buffered));",
        gate("u_cg.g_slice[0].u_icg", "en", "gclk0"),
        gate("u_cg.g_slice[1].u_icg", "en_copy_buffered", "gclk1"),
        flop("r0", "gclk0"),
        flop("r1", "gclk0"),
    ])


# the functions of the cells above, as a cell library gives them
CELLS = {
    "AND2x2_ASAP7_75t_L": "(A * B)",
    "AND2x4_ASAP7_75t_SL": "(A * B)",
    "OR2x2_ASAP7_75t_L": "(A) + (B)",
    "AO21x1_ASAP7_75t_L": "(A1 * A2) + (B)",
    "BUFx2_ASAP7_75t_L": "A",
}


def library():
    lines = ["library (cells) {"]
    for cell, function in CELLS.items():
        lines += [f"  cell ({cell}) {{", "    pin (Y) {", "      direction : output ;",
                  f'      function : "{function}";', "    }", "  }"]
    return "\n".join(lines + ["}", ""])


def run(tmp_path, text):
    cells = tmp_path / "cells.lib"
    cells.write_text(library())
    synthesised = tmp_path / "synth.v"
    synthesised.write_text(SYNTHESISED)
    source = tmp_path / "layout.v"
    source.write_text(text)
    output = tmp_path / "copy.v"
    result = subprocess.run([sys.executable, SCRIPT, str(source), str(output), "--top", "top",
                             "--gates-of", str(synthesised), "--liberty", str(cells)], capture_output=True, text=True)
    return result, output


def test_cloned_enable_gate_of_another_size(tmp_path):
    result, output = run(tmp_path, layout("  AND2x4_ASAP7_75t_SL en_clone (.A(a), .B(b), .Y(en_copy));"))
    assert result.returncode == 0, result.stderr
    assert "1 flops back on their gate of synthesis, 1 gate groups" in result.stdout
    assert "SDFHx1_ASAP7_75t_L r1 (.CLK(gclk1)" in output.read_text()


def test_enable_logic_rebuilt_as_another_cell(tmp_path):
    # slice 1 takes (a & b) | c through one AO21, slice 0 through AND2 and OR2
    text = layout("  AND2x2_ASAP7_75t_L en_clone (.A(a), .B(b), .Y(en_copy));")
    text = text.replace(".ENA(en)", ".ENA(en_or)").replace(".ENA(en_copy_buffered)", ".ENA(en_ao)")
    text = text.replace("endmodule", "  OR2x2_ASAP7_75t_L en_or_cell (.A(en), .B(c), .Y(en_or));\n"
                        "  AO21x1_ASAP7_75t_L en_ao_cell (.A1(a), .A2(b), .B(c), .Y(en_ao));\nendmodule")
    result, output = run(tmp_path, text)
    assert result.returncode == 0, result.stderr
    assert "SDFHx1_ASAP7_75t_L r1 (.CLK(gclk1)" in output.read_text()


def test_enable_logic_rebuilt_with_another_function(tmp_path):
    text = layout("  AND2x2_ASAP7_75t_L en_clone (.A(a), .B(b), .Y(en_copy));")
    text = text.replace(".ENA(en)", ".ENA(en_or)").replace(".ENA(en_copy_buffered)", ".ENA(en_ao)")
    text = text.replace("endmodule", "  OR2x2_ASAP7_75t_L en_or_cell (.A(en), .B(c), .Y(en_or));\n"
                        "  AO21x1_ASAP7_75t_L en_ao_cell (.A1(a), .A2(c), .B(b), .Y(en_ao));\nendmodule")
    result, _ = run(tmp_path, text)
    assert result.returncode != 0
    assert "gate groups whose slices take different clock, enable or scan enable" in result.stderr


def test_enable_gate_on_other_inputs(tmp_path):
    result, _ = run(tmp_path, layout("  AND2x2_ASAP7_75t_L en_clone (.A(a), .B(c), .Y(en_copy));"))
    assert result.returncode != 0
    assert "gate groups whose slices take different clock, enable or scan enable" in result.stderr


def test_enable_gate_of_another_function(tmp_path):
    result, _ = run(tmp_path, layout("  OR2x2_ASAP7_75t_L en_clone (.A(a), .B(b), .Y(en_copy));"))
    assert result.returncode != 0
    assert "gate groups whose slices take different clock, enable or scan enable" in result.stderr
