import os
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_tree_check.py")

CROSSING = ("crossing registers 40 pairs 12 ports 0 untimed 0 arrival_min 300.0 arrival_max 340.0 spread 40.0"
            " pair_min -10.0 pair_max 20.0 pair_worst 20.0")


def domain(name, register_skew, skew, macros=True):
    line = (f"domain {name} registers 100 macros {4 if macros else 0} excluded 0 insertion_max 330.0"
            f" insertion_mean 300.0 register_min 280.0 register_skew {register_skew}")
    if macros:
        line += f" macro_min {280.0 - (skew - register_skew):.1f} macro_max 270.0"
    return line + f" skew {skew}"


def write_report(folder, corner, clk_f_skew):
    lines = [f"corner {corner}", "unclocked 0",
             domain("clk_f", 50.0, clk_f_skew), domain("clk_h", 40.0, 60.0),
             domain("clk_q", 45.0, 70.0), domain("clk_ring", 20.0, 20.0, macros=False),
             CROSSING, f"done {corner}"]
    path = os.path.join(folder, f"clocks.{corner}.txt")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def run(folder, clk_f_skew, pending=None, level="fcib_tx_test"):
    command = [sys.executable, SCRIPT]
    for corner in ("SS", "FF"):
        command += ["--report", f"{corner}={write_report(folder, corner, clk_f_skew if corner == 'SS' else 60.0)}"]
    if pending is not None:
        path = os.path.join(folder, "pending")
        with open(path, "w") as handle:
            handle.write(pending)
        command += ["--pending", path, "--level", level]
    return subprocess.run(command, capture_output=True, text=True)


def test_within_limits(tmp_path):
    result = run(tmp_path, 75.0)
    assert result.returncode == 0, result.stdout
    assert "all figures within their limits" in result.stdout


def test_memory_lead_counts_in_skew(tmp_path):
    # registers within 80 ps, memories 40 ps ahead of the earliest register
    result = run(tmp_path, 90.0)
    assert result.returncode == 1
    assert "FAIL  SS: clk_f skew 90.0 ps over 80 ps (registers 50.0 ps) [skew_clk_f_SS]" in result.stdout


def test_listed_miss_is_open(tmp_path):
    result = run(tmp_path, 90.0, "fcib_tx*:clock_tree:skew_clk_f_SS  memories clocked ahead\n")
    assert result.returncode == 0, result.stdout
    assert "OPEN  SS: clk_f skew 90.0 ps" in result.stdout


def test_row_of_other_level_does_not_hold(tmp_path):
    result = run(tmp_path, 90.0, "fcib_tx_wide:clock_tree:skew_clk_f_SS  memories clocked ahead\n")
    assert result.returncode == 1


def test_row_without_miss_fails(tmp_path):
    result = run(tmp_path, 75.0, "fcib_tx*:clock_tree:skew_clk_f_SS  memories clocked ahead\n")
    assert result.returncode == 1
    assert "has no miss under it" in result.stdout


def test_row_without_reason_fails(tmp_path):
    result = run(tmp_path, 90.0, "fcib_tx*:clock_tree:skew_clk_f_SS\n")
    assert result.returncode == 1
    assert "needs NAME:clock_tree:ITEM and a reason" in result.stdout


def test_other_rows_are_left_alone(tmp_path):
    result = run(tmp_path, 75.0, "fcib_tx_fast:bench:run/test=x  a sign-off row\n")
    assert result.returncode == 0, result.stdout


def test_unread_line_fails(tmp_path):
    path = write_report(tmp_path, "SS", 75.0)
    with open(path, "a") as handle:
        handle.write("stray line\n")
    ff = write_report(tmp_path, "FF", 60.0)
    result = subprocess.run([sys.executable, SCRIPT, "--report", f"SS={path}", "--report", f"FF={ff}"],
                            capture_output=True, text=True)
    assert result.returncode == 1
