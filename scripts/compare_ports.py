#!/usr/bin/env python3
"""Run every run of the locked bench on a reference RTL and on the working tree's, and compare every output of the top.

With --eco-design, every run of the locked bench also runs on the RTL of a patched copy, whose outputs must equal
the working tree's."""

import argparse
import concurrent.futures
import json
import os
import shutil
import subprocess
import sys

import bench_runs

MONITOR = os.path.join(bench_runs.ROOT, "tests", "compare", "fcib_port_monitor.sv")


def extract(revision, folder):
    """The rtl/ folder and design.json of a commit, written into a folder of the build."""
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    archive = subprocess.run(["git", "-C", bench_runs.ROOT, "archive", "--format=tar", revision, "rtl", "design.json"],
                             stdout=subprocess.PIPE, stderr=subprocess.PIPE)
    if archive.returncode != 0:
        raise bench_runs.BenchError(f"git archive {revision}: {archive.stderr.decode().strip()}")
    subprocess.run(["tar", "-x", "-C", folder], input=archive.stdout, check=True)


def rooted_tree(design_path, folder):
    """A folder whose design.json names, by absolute paths, the RTL of a design.json whose paths are from the root."""
    try:
        with open(design_path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise bench_runs.BenchError(f"cannot read {design_path}: {error}")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    design["files"] = [os.path.join(bench_runs.ROOT, name) for name in design["files"]]
    with open(os.path.join(folder, "design.json"), "w") as handle:
        json.dump(design, handle, indent=2)
    return folder


def read_record(path, ports):
    """A record's changes grouped by time, as a list of (time, {port: value}), and its end time."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise bench_runs.BenchError(f"no record {path} ({error.strerror})")
    if not lines or not lines[0].startswith("ports "):
        raise bench_runs.BenchError(f"record {path} is empty")
    recorded = lines[0].split()[1:]
    if sorted(recorded) != sorted(ports):
        missing = sorted(set(ports) - set(recorded))
        extra = sorted(set(recorded) - set(ports))
        raise bench_runs.BenchError(f"record {path} has other ports than the top: missing {missing}, extra {extra}")
    changes = []
    end = None
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if end is not None:
            raise bench_runs.BenchError(f"{path}:{number} follows the end line")
        try:
            if len(fields) == 2 and fields[0] == "end":
                end = int(fields[1])
                continue
            if len(fields) != 3 or fields[1] not in ports:
                raise ValueError
            time, port, value = int(fields[0]), fields[1], int(fields[2], 16)
        except ValueError:
            raise bench_runs.BenchError(f"{path}:{number} not understood: {line[:100]}")
        if changes and time < changes[-1][0]:
            raise bench_runs.BenchError(f"{path}:{number} goes back in time")
        if not changes or changes[-1][0] != time:
            changes.append((time, {}))
        changes[-1][1][port] = value
    if not changes:
        raise bench_runs.BenchError(f"record {path} holds no sample")
    if end is None:
        raise bench_runs.BenchError(f"record {path} has no end line: the run did not finish")
    return changes, end


def show(value, width):
    return "none" if value is None else f"{width}'h{value:0{(width + 3) // 4}x}"


def first_difference(reference, candidate, widths, sides=("reference", "candidate")):
    """The first time at which an output differs, or the ends differ: None when the records agree."""
    (reference_changes, reference_end), (candidate_changes, candidate_end) = reference, candidate
    reference_state, candidate_state = {}, {}
    i = j = 0
    while i < len(reference_changes) or j < len(candidate_changes):
        time = min(reference_changes[i][0] if i < len(reference_changes) else sys.maxsize,
                   candidate_changes[j][0] if j < len(candidate_changes) else sys.maxsize)
        changed = set()
        if i < len(reference_changes) and reference_changes[i][0] == time:
            reference_state.update(reference_changes[i][1])
            changed |= set(reference_changes[i][1])
            i += 1
        if j < len(candidate_changes) and candidate_changes[j][0] == time:
            candidate_state.update(candidate_changes[j][1])
            changed |= set(candidate_changes[j][1])
            j += 1
        for port in sorted(changed):
            if reference_state.get(port) != candidate_state.get(port):
                return (f"{time} ps, {port}: {sides[0]} {show(reference_state.get(port), widths[port])}, "
                        f"{sides[1]} {show(candidate_state.get(port), widths[port])}")
    if reference_end != candidate_end:
        return f"the {sides[0]} run ends at {reference_end} ps, the {sides[1]}'s at {candidate_end} ps"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True,
                        help="build command template with {top}, {dir}, {files} and {timescale}")
    parser.add_argument("--executable", required=True, help="the built bench, a template with {dir} and {top}")
    parser.add_argument("--reference", default="baa8b6a", help="commit whose rtl/ and design.json are the reference")
    parser.add_argument("--reference-tree", help="a folder with rtl/ and design.json to use instead of the commit")
    parser.add_argument("--candidate-tree", default=bench_runs.ROOT, help="folder with the RTL under test")
    parser.add_argument("--extra", help="sign-off configuration whose [[extra_bench]] entries also run")
    parser.add_argument("--eco-design",
                        help="design.json of a patched copy, with paths from the root, whose RTL runs the locked bench")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for one run")
    arguments = parser.parse_args()

    out = os.path.abspath(arguments.out)
    bench = bench_runs.bench()
    period = f"+period_ns={bench['period_ns']}"
    top = bench_runs.read_design(bench_runs.ROOT)["top"]
    failed = []

    try:
        benches = [bench] + (bench_runs.extra_benches(arguments.extra) if arguments.extra else [])
        reference_tree = arguments.reference_tree
        if reference_tree is None:
            reference_tree = os.path.join(out, "reference", "src")
            extract(arguments.reference, reference_tree)
        trees = {"reference": os.path.abspath(reference_tree), "candidate": os.path.abspath(arguments.candidate_tree)}
        if arguments.eco_design:
            trees["eco"] = rooted_tree(arguments.eco_design, os.path.join(out, "eco", "src"))
        widths = bench_runs.output_ports(trees["reference"], top)
        for side in trees:
            side_widths = bench_runs.output_ports(trees[side], top)
            if side_widths != widths:
                raise bench_runs.BenchError(f"the outputs differ: reference {widths}, {side} {side_widths}")

        # the patched copy runs the locked bench alone
        executables = {}
        for side, tree in trees.items():
            for entry in benches if side != "eco" else [bench]:
                folder = os.path.join(out, side, entry["top"])
                files = bench_runs.design_files(tree) + bench_runs.macro_models() + entry["files"] + [MONITOR]
                print(f"compare: building {entry['top']} on the {side} RTL ({tree})", flush=True)
                bench_runs.build(arguments.build, folder, entry["top"], files, bench["timescale"],
                                 os.path.join(out, side, entry["top"] + ".build.log"))
                executables[side, entry["top"]] = arguments.executable.format(dir=folder, top=entry["top"])
                if not os.access(executables[side, entry["top"]], os.X_OK):
                    raise bench_runs.BenchError(f"the build left no executable {executables[side, entry['top']]}")
    except bench_runs.BenchError as error:
        print(f"compare: FAIL  {error}")
        return 1

    # runs of the locked bench keep their sign-off names, the others take their bench's top in front
    jobs = []
    for entry in benches:
        for plusargs in entry["runs"]:
            name = bench_runs.run_name(plusargs)
            if entry is not bench:
                name = f"{entry['top']}/{name}"
            for side in trees if entry is bench else ["reference", "candidate"]:
                folder = os.path.join(out, side, "runs")
                os.makedirs(folder, exist_ok=True)
                stem = os.path.join(folder, bench_runs.file_stem(name))
                for stale in (stem + ".rec", stem + ".log"):
                    if os.path.exists(stale):
                        os.remove(stale)
                jobs.append((name, side, executables[side, entry["top"]], plusargs, stem))

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(bench_runs.run, executable, plusargs, [period, f"+port_record={stem}.rec"],
                               stem + ".log", arguments.timeout): (name, side)
                   for name, side, executable, plusargs, stem in jobs}
        verdicts = {futures[future]: future.result() for future in concurrent.futures.as_completed(futures)}
    stems = {(name, side): stem for name, side, _, _, stem in jobs}
    names = list(dict.fromkeys(name for name, *_ in jobs))
    pairs = [(name, "reference", "candidate") for name in names]
    if "eco" in trees:
        pairs += [(name, "candidate", "eco") for name in names if (name, "eco") in stems]

    records = {}
    for name, first, second in pairs:
        problem = None
        for side in (first, second):
            passed, reason = verdicts[name, side]
            if not passed:
                problem = f"the {side} run failed: {reason}, log in {stems[name, side]}.log"
                break
        if problem is None:
            try:
                for side in (first, second):
                    if (name, side) not in records:
                        records[name, side] = read_record(stems[name, side] + ".rec", widths)
            except bench_runs.BenchError as error:
                problem = str(error)
        if problem is None:
            difference = first_difference(records[name, first], records[name, second], widths, (first, second))
            if difference is not None:
                problem = f"differs at {difference}"
        label = f"{name} ({first} and {second})" if "eco" in trees else name
        if problem is None:
            changes = sum(len(group) for _, group in records[name, first][0])
            print(f"compare: {label}: equal, {changes} output changes up to {records[name, first][1]} ps")
        else:
            print(f"compare: {label}: FAIL  {problem}")
            failed.append(label)

    if failed:
        print(f"compare: FAIL  {len(failed)} of {len(pairs)} comparisons: {'; '.join(failed)}")
        return 1
    if "eco" in trees:
        print(f"compare: PASS  all {len(names)} runs give equal outputs on the reference and candidate RTLs, "
              f"and all {len(pairs) - len(names)} runs of the locked bench on the candidate and eco RTLs")
    else:
        print(f"compare: PASS  all {len(names)} runs give equal outputs on both RTLs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
