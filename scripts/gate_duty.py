#!/usr/bin/env python3
"""Enable duty of every clock gate (fcib_cg) over the bench's workload run, after the first reset."""

import argparse
import csv
import os
import re
import sys

import bench_runs

MONITOR = os.path.join(bench_runs.ROOT, "tests", "duty", "fcib_cg_duty.sv")
LINE = re.compile(r"^gate (\S+) slices (\d+) edges (\d+) en (\d+) se (\d+) open (\d+) period_ps (\d+)$")

# the divided clocks of u_clkrst, as multiples of the first clock's period
DIVIDED = {"clk_h": 2, "clk_q": 4}


def clock_periods():
    design = bench_runs.read_design(bench_runs.ROOT)
    periods = {clock["port"]: clock["period_ns"] * 1000.0 for clock in design["clocks"]}
    first = design["clocks"][0]["period_ns"] * 1000.0
    periods.update({name: first * ratio for name, ratio in DIVIDED.items()})
    return periods


def clock_of(period_ps, periods):
    for name, period in periods.items():
        if abs(period_ps - period) <= 0.02 * period:
            return name
    return None


def workload_run(runs):
    for plusargs in runs:
        if "workload" in bench_runs.run_name(plusargs):
            return plusargs
    return runs[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True,
                        help="build command template with {top}, {dir}, {files} and {timescale}")
    parser.add_argument("--executable", required=True, help="the built bench, a template with {dir} and {top}")
    parser.add_argument("--tree", default=bench_runs.ROOT, help="folder with the RTL under test and its design.json")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for the run")
    arguments = parser.parse_args()

    out = os.path.abspath(arguments.out)
    bench = bench_runs.bench()
    plusargs = workload_run(bench["runs"])
    name = bench_runs.run_name(plusargs)
    record = os.path.join(out, "gates.txt")
    log = os.path.join(out, bench_runs.file_stem(name) + ".log")

    try:
        folder = os.path.join(out, "build")
        files = bench_runs.design_files(arguments.tree) + bench_runs.macro_models() + bench["files"] + [MONITOR]
        print(f"gate duty: building the bench on the RTL of {os.path.abspath(arguments.tree)}", flush=True)
        bench_runs.build(arguments.build, folder, bench["top"], files, bench["timescale"],
                         os.path.join(out, "build.log"))
        executable = arguments.executable.format(dir=folder, top=bench["top"])
        if not os.access(executable, os.X_OK):
            raise bench_runs.BenchError(f"the build left no executable {executable}")
    except bench_runs.BenchError as error:
        print(f"gate duty: FAIL  {error}")
        return 1

    if os.path.exists(record):
        os.remove(record)
    passed, reason = bench_runs.run(executable, plusargs, [f"+period_ns={bench['period_ns']}",
                                                           f"+gate_duty={record}"], log, arguments.timeout)
    if not passed:
        print(f"gate duty: FAIL  the run {name} failed: {reason}, log in {log}")
        return 1
    if not os.path.exists(record) or os.path.getsize(record) == 0:
        print(f"gate duty: FAIL  no clock gate (fcib_cg) found in the run {name}")
        return 1

    periods = clock_periods()
    prefix = f"{bench['top']}.dut."
    rows = []
    with open(record) as handle:
        for number, line in enumerate(handle.read().splitlines(), 1):
            match = LINE.match(line)
            if not match or not match.group(1).startswith(prefix) or not match.group(1).endswith(".u_duty"):
                print(f"gate duty: FAIL  {record}:{number} not understood: {line[:120]}")
                return 1
            gate = match.group(1)[len(prefix):-len(".u_duty")]
            slices, edges, enabled, shifted, opened, period = (int(field) for field in match.groups()[1:])
            clock = clock_of(period, periods)
            if edges == 0 or clock is None:
                print(f"gate duty: FAIL  {gate}: {edges} clock edges after reset, period {period} ps, "
                      f"which is no clock of the design")
                return 1
            rows.append({"gate": gate, "clock": clock, "slices": slices, "edges": edges,
                         "en_duty": enabled / edges, "se_duty": shifted / edges, "open_duty": opened / edges})

    rows.sort(key=lambda row: row["gate"])
    table = os.path.join(out, "gate_duty.csv")
    with open(table, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["gate", "clock", "slices", "edges", "en_duty", "se_duty", "open_duty"])
        for row in rows:
            writer.writerow([row["gate"], row["clock"], row["slices"], row["edges"], f"{row['en_duty']:.4f}",
                             f"{row['se_duty']:.4f}", f"{row['open_duty']:.4f}"])

    width = max(len(row["gate"]) for row in rows)
    print(f"gate duty: {name}, rising edges after the first reset")
    print(f"  {'gate':<{width}}  clock     slices      edges   en duty   se duty  open duty")
    for row in rows:
        print(f"  {row['gate']:<{width}}  {row['clock']:<8} {row['slices']:>6} {row['edges']:>10} "
              f"{100 * row['en_duty']:>8.1f}% {100 * row['se_duty']:>8.1f}% {100 * row['open_duty']:>9.1f}%")
    slices = sum(row["slices"] for row in rows)
    weighted = sum(row["slices"] * row["open_duty"] for row in rows) / slices
    gates = f"{len(rows)} gate" + ("s" if len(rows) != 1 else "")
    print(f"gate duty: {gates}, {slices} slices, open duty {100 * weighted:.1f}% weighted by slices; table in {table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
