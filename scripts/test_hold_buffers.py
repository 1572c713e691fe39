import os
import subprocess
import sys

import pytest

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "hold_buffers.py")
FLOP = "DFFHQNx1_ASAP7_75t_L"
BUFFER = "BUFx2_ASAP7_75t_L"

# input port, hold buffers between it and a register's D, register
PORT_PATHS = [
    ("fc_data[0]", ["hold1", "hold2"], "r_fc"),
    ("dsc_in_data[3]", ["hold3"], "r_dsc"),
    ("ib_crd_inc[1]", ["hold4"], "r_ib"),
    ("ring_in_data[5]", ["hold5"], "r_ring"),
    ("rst_n", ["hold6"], "r_rst"),
]


def write_layout(folder):
    netlist = ["port\tclk_f\tINPUT\tclk_f", "port\tscan_out[0]\tOUTPUT\tscan_out[0]"]
    slacks = ["rules\trcx_patterns.rules\tcorners\tslow fast\tsdc\tfcib_tx.sdc"]
    names = []

    def flop(name, data, output):
        netlist.extend([f"inst\t{name}\t{FLOP}\t0.29", f"pin\t{name}\tCLK\tINPUT\tCLOCK\tclk_f",
                        f"pin\t{name}\tD\tINPUT\tSIGNAL\t{data}", f"pin\t{name}\tQN\tOUTPUT\tSIGNAL\t{output}"])
        names.append(name)

    def chain(buffers, source, sink):
        nets = [source] + [f"{name}_y" for name in buffers[:-1]] + [sink]
        for index, name in enumerate(buffers):
            netlist.extend([f"inst\t{name}\t{BUFFER}\t0.0729", f"pin\t{name}\tA\tINPUT\tSIGNAL\t{nets[index]}",
                            f"pin\t{name}\tY\tOUTPUT\tSIGNAL\t{nets[index + 1]}"])
            names.append(name)

    for port, buffers, register in PORT_PATHS:
        netlist.append(f"port\t{port}\tINPUT\t{port}")
        chain(buffers, port, f"{register}_d")
        flop(register, f"{register}_d", f"{register}_q")
        slacks.append(f"slack\tboth\t5.0\t{register}/D\t{port}\tclk_f\tclk_f")

    # a register path to an output port goes by the output port
    flop("r_out", "r_rst_q", "r_out_q")
    chain(["hold7"], "r_out_q", "scan_out[0]")
    slacks.append("slack\tboth\t6.0\tscan_out[0]\tr_out/QN\tclk_f\tclk_f")

    # one path within clk_f
    chain(["hold8"], "r_fc_q", "r_core_d")
    flop("r_core", "r_core_d", "r_core_q")
    slacks.append("slack\tboth\t7.0\tr_core/D\tr_fc/QN\tclk_f\tclk_f")

    (folder / "final.netlist.tsv").write_text("\n".join(netlist) + "\n")
    (folder / "final.hold.tsv").write_text("\n".join(slacks) + "\n")
    components = [f"- {name} {BUFFER} ;" for name in names if name != "hold8"]
    (folder / "route.def").write_text("COMPONENTS 1 ;\n" + "\n".join(components) + "\nEND COMPONENTS\n")


def run(folder, budget=None):
    command = [sys.executable, SCRIPT, "--netlist", str(folder / "final.netlist.tsv"),
               "--slacks", str(folder / "final.hold.tsv"), "--stage", f"route={folder / 'route.def'}",
               "--final", "shift", "--buffers", str(folder / "out.tsv"), "--table", str(folder / "out.rst")]
    if budget is not None:
        (folder / "budget.csv").write_text(budget)
        command += ["--budget", str(folder / "budget.csv")]
    return subprocess.run(command, capture_output=True, text=True)


def table_rows(path):
    rows = []
    for line in path.read_text().splitlines():
        text = line.strip()
        if text.startswith("* - "):
            rows.append([text[4:]])
        elif text.startswith("- ") and rows:
            rows[-1].append(text[2:])
    return {row[0]: dict(zip(rows[0], row)) for row in rows[1:]}


@pytest.fixture
def layout(tmp_path):
    write_layout(tmp_path)
    return tmp_path


def test_ports_split_by_interface(layout):
    result = run(layout)
    assert result.returncode == 0, result.stdout + result.stderr
    rows = table_rows(layout / "out.rst")
    assert "ports" not in rows and "budget" not in rows["all"]
    counts = {name: row["buffers"] for name, row in rows.items()}
    assert counts == {"within clk_f": "1", "ports fc_": "2", "ports dsc_": "1", "ports ib_": "1",
                      "ports ring_": "1", "ports other": "2", "all": "8"}
    assert rows["within clk_f"]["shift"] == "1" and rows["ports fc_"]["route"] == "2"
    assert "ports other: rst_n 1, scan_out 1" in result.stdout
    classes = {line.split("\t")[0]: line.split("\t")[5] for line in (layout / "out.tsv").read_text().splitlines()[1:]}
    assert classes["hold7"] == "ports other" and classes["hold2"] == "ports fc_"


def test_budget_within(layout):
    result = run(layout, "class,budget\nports fc_,2\nports,7\nmemory inputs,0\nall,8\n")
    assert result.returncode == 0, result.stdout + result.stderr
    rows = table_rows(layout / "out.rst")
    assert rows["ports fc_"]["budget"] == "2" and rows["ports ib_"]["budget"] == "-"
    assert rows["memory inputs"]["buffers"] == "0" and rows["memory inputs"]["budget"] == "0"
    assert "PASS  4 budgeted classes" in result.stdout


@pytest.mark.parametrize("budget, over", [
    ("class,budget\nports fc_,1\n", "over budget: ports fc_ has 2 hold buffers, budget 1"),
    ("class,budget\nports,5\n", "over budget: ports has 7 hold buffers, budget 5"),
    ("class,budget\nall,7\n", "over budget: all has 8 hold buffers, budget 7"),
])
def test_budget_over(layout, budget, over):
    result = run(layout, budget)
    assert result.returncode == 1
    assert over in result.stdout
    assert "over budget" in result.stderr and (layout / "out.rst").exists()


@pytest.mark.parametrize("budget, message", [
    ("class,budget\nports xyz_,3\n", "unknown class 'ports xyz_'"),
    ("class,budget\nall,many\n", "is not a whole number"),
    ("class,budget\nall,3\nall,4\n", "budgeted twice"),
    ("name,limit\nall,3\n", "first line is not class,budget"),
    ("class,budget\n", "budgets no class"),
])
def test_budget_file_errors(layout, budget, message):
    result = run(layout, budget)
    assert result.returncode == 1
    assert message in result.stderr
    assert not (layout / "out.rst").exists()


def test_budget_file_missing(layout):
    result = run(layout)
    assert result.returncode == 0
    command = result.args + ["--budget", str(layout / "absent.csv")]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 1 and "cannot read" in result.stderr
