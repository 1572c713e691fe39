#!/usr/bin/env python3
"""Build an [[extra_bench]] of the sign-off configuration on an RTL tree and run each of its plusargs entries."""

import argparse
import os
import sys

import bench_runs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True,
                        help="build command template with {top}, {dir}, {files} and {timescale}")
    parser.add_argument("--executable", required=True, help="the built bench, a template with {dir} and {top}")
    parser.add_argument("--config", default=os.path.join(bench_runs.ROOT, "signoff", "fcib_tx.toml"))
    parser.add_argument("--top", required=True, help="the extra bench's top module")
    parser.add_argument("--tree", default=bench_runs.ROOT, help="folder with the RTL under test and its design.json")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for one run")
    arguments = parser.parse_args()

    try:
        entries = [entry for entry in bench_runs.extra_benches(arguments.config) if entry["top"] == arguments.top]
        if len(entries) != 1:
            raise bench_runs.BenchError(f"{arguments.config} has {len(entries)} [[extra_bench]] entries for {arguments.top}")
        entry = entries[0]
        bench = bench_runs.bench()
        out = os.path.abspath(arguments.out)
        folder = os.path.join(out, "build")
        files = bench_runs.design_files(arguments.tree) + bench_runs.macro_models() + entry["files"]
        print(f"{arguments.top}: building on the RTL of {os.path.abspath(arguments.tree)}", flush=True)
        bench_runs.build(arguments.build, folder, arguments.top, files, bench["timescale"],
                         os.path.join(out, "build.log"))
        executable = arguments.executable.format(dir=folder, top=arguments.top)
        if not os.access(executable, os.X_OK):
            raise bench_runs.BenchError(f"the build left no executable {executable}")
    except bench_runs.BenchError as error:
        print(f"{arguments.top}: FAIL  {error}")
        return 1

    failed = 0
    for plusargs in entry["runs"]:
        name = bench_runs.run_name(plusargs)
        log = os.path.join(out, bench_runs.file_stem(name) + ".log")
        passed, reason = bench_runs.run(executable, plusargs, [f"+period_ns={bench['period_ns']}"], log,
                                        arguments.timeout)
        summary = ""
        with open(log, errors="replace") as handle:
            lines = handle.read().splitlines()
        shown = [line for line in lines if line.startswith("ERROR")][:5]
        shown += [line for line in lines if line.startswith("resets inside")]
        for line in shown:
            summary += "\n    " + line
        print(f"{arguments.top}: {name}: {'PASS' if passed else 'FAIL  ' + reason}, log in {log}{summary}")
        failed += not passed

    if failed:
        print(f"{arguments.top}: FAIL  {failed} of {len(entry['runs'])} runs")
        return 1
    print(f"{arguments.top}: PASS  all {len(entry['runs'])} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
