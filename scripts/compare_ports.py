#!/usr/bin/env python3
"""Run every run of the locked bench on a reference RTL and on the working tree's, and compare every output of the top.

With --eco-design, every run of the locked bench also runs on the RTL of a patched copy, whose outputs must equal
the working tree's. With --grade-design as well, the speed grade's copy and the patched copy run the locked bench,
the grade's own bench and the grade's extra benches at the grade's clk_f period, with QUIET at 0 and at 1, and
their outputs must be equal in every pair of runs. With --wide-design, the derivative's copy and the patched copy
run the locked bench, the derivative's bench and its extra benches in the same way at the patched copy's clk_f
period."""

import argparse
import concurrent.futures
import fnmatch
import json
import os
import shutil
import subprocess
import sys

import bench_runs

MONITOR = os.path.join(bench_runs.ROOT, "tests", "compare", "fcib_port_monitor.sv")
QUIET_PRESET = os.path.join(bench_runs.ROOT, "verif", "fcib_quiet_preset.sv")
QUIET_MARK = "quiet preset: QUIET at 1"


def bench_key(entry, locked):
    """The build key of a bench: its top, but for an extra bench of the locked bench's own top (that bench on an
    own case), 'extra/' and the top, so that the two builds stay apart."""
    if entry is not locked and entry["top"] == locked["top"]:
        return "extra/" + entry["top"]
    return entry["top"]


def extract(revision, folder):
    """The rtl/ folder and design.json of a commit, written into a folder of the build."""
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    archive = subprocess.run(["git", "-C", bench_runs.ROOT, "archive", "--format=tar", revision, "rtl", "design.json"],
                             stdout=subprocess.PIPE, stderr=subprocess.PIPE)
    if archive.returncode != 0:
        raise bench_runs.BenchError(f"git archive {revision}: {archive.stderr.decode().strip()}")
    subprocess.run(["tar", "-x", "-C", folder], input=archive.stdout, check=True)


def read_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise bench_runs.BenchError(f"cannot read {path}: {error}")


def rooted_tree(design_path, folder):
    """A folder whose design.json names, by absolute paths, the RTL of a design.json whose paths are from the root."""
    design = read_json(design_path)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    design["files"] = [os.path.join(bench_runs.ROOT, name) for name in design["files"]]
    with open(os.path.join(folder, "design.json"), "w") as handle:
        json.dump(design, handle, indent=2)
    return folder


def copy_bench(design_path):
    """The bench of a copy's design.json, whose paths are from the root, and its first clock's period."""
    design = read_json(design_path)
    try:
        entry = design["bench"]
        clock = design["clocks"][0]
        copied = {"top": entry["top"], "files": [os.path.join(bench_runs.ROOT, name) for name in entry["files"]],
                  "timescale": entry.get("timescale") or "1ns/1ps", "runs": list(entry["plusargs"])}
        period = float(clock["period_ns"])
    except (KeyError, IndexError, TypeError, ValueError) as error:
        raise bench_runs.BenchError(f"{design_path} has no bench or first clock period ({error})")
    if clock.get("port") != "clk_f":
        raise bench_runs.BenchError(f"the first clock of {design_path} is {clock.get('port')}, not clk_f")
    missing = [name for name in copied["files"] if not os.path.isfile(name)]
    if missing or not copied["runs"]:
        raise bench_runs.BenchError(f"the bench of {design_path} lacks its files or runs: {' '.join(missing)}")
    return copied, f"{period:g}"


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


def preset_seen(log):
    try:
        with open(log, errors="replace") as handle:
            return any(line.startswith(QUIET_MARK) for line in handle)
    except OSError:
        return False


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
    parser.add_argument("--grade-design",
                        help="design.json of the speed grade's copy, with paths from the root; its RTL and the "
                             "patched copy's run at its first clock's period")
    parser.add_argument("--grade-extra", help="sign-off configuration of the grade whose [[extra_bench]] entries "
                                              "also run on both RTLs at the grade's period")
    parser.add_argument("--wide-design",
                        help="design.json of the derivative's copy, with paths from the root; its RTL and the "
                             "patched copy's run at the patched copy's first clock's period")
    parser.add_argument("--wide-extra", help="sign-off configuration of the derivative whose [[extra_bench]] "
                                             "entries also run on both RTLs at that period")
    parser.add_argument("--quiet-preset", default=QUIET_PRESET,
                        help="harness bound into the patched RTLs that sets QUIET to 1 under +quiet_preset")
    parser.add_argument("--listed", help="file of release pairs that may differ: a label pattern and its reason "
                        "a line; a listed pair that differs or fails is shown, a row that matches none fails")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for one run")
    arguments = parser.parse_args()
    if arguments.grade_design and not arguments.eco_design:
        parser.error("--grade-design needs --eco-design")
    if arguments.wide_design and not arguments.eco_design:
        parser.error("--wide-design needs --eco-design")
    if arguments.grade_extra and not arguments.grade_design:
        parser.error("--grade-extra needs --grade-design")
    if arguments.wide_extra and not arguments.wide_design:
        parser.error("--wide-extra needs --wide-design")

    out = os.path.abspath(arguments.out)
    bench = bench_runs.bench()
    period = f"+period_ns={bench['period_ns']}"
    top = bench_runs.read_design(bench_runs.ROOT)["top"]
    failed = []

    # builds by side and bench, the patched RTLs with the QUIET preset
    try:
        benches = [bench] + (bench_runs.extra_benches(arguments.extra) if arguments.extra else [])
        reference_tree = arguments.reference_tree
        if reference_tree is None:
            reference_tree = os.path.join(out, "reference", "src")
            extract(arguments.reference, reference_tree)
        trees = {"reference": os.path.abspath(reference_tree), "candidate": os.path.abspath(arguments.candidate_tree)}
        if arguments.eco_design:
            trees["eco"] = rooted_tree(arguments.eco_design, os.path.join(out, "eco", "src"))
        builds = {}
        for side in ("reference", "candidate"):
            for entry in benches:
                builds[side, bench_key(entry, bench)] = entry
        if "eco" in trees:
            builds["eco", bench["top"]] = bench

        grade_benches = []
        if arguments.grade_design:
            trees["fast"] = rooted_tree(arguments.grade_design, os.path.join(out, "fast", "src"))
            grade_bench, grade_period = copy_bench(arguments.grade_design)
            if not os.path.isfile(arguments.quiet_preset):
                raise bench_runs.BenchError(f"no QUIET preset {arguments.quiet_preset}")
            grade_benches = [("locked", bench["top"], bench), ("patched", "patched/" + grade_bench["top"], grade_bench)]
            if arguments.grade_extra:
                grade_benches += [(entry["top"], bench_key(entry, bench), entry)
                                  for entry in bench_runs.extra_benches(arguments.grade_extra)]
            for side in ("eco", "fast"):
                for _, key, entry in grade_benches:
                    builds[side, key] = entry

        # The derivative runs at release 1.2's period, the patched copy's. Its benches reuse the patched copy's
        # builds of the same files, and take a key of their own where a bench of that top differs.
        wide_benches = []
        if arguments.wide_design:
            trees["wide"] = rooted_tree(arguments.wide_design, os.path.join(out, "wide", "src"))
            wide_bench, _ = copy_bench(arguments.wide_design)
            _, wide_period = copy_bench(arguments.eco_design)
            if not os.path.isfile(arguments.quiet_preset):
                raise bench_runs.BenchError(f"no QUIET preset {arguments.quiet_preset}")
            wide_benches = [("locked", bench["top"], bench),
                            ("patched", "wide-patched/" + wide_bench["top"], wide_bench)]
            if arguments.wide_extra:
                for entry in bench_runs.extra_benches(arguments.wide_extra):
                    key = bench_key(entry, bench)
                    shared = builds.get(("eco", key))
                    if shared is not None and shared["files"] != entry["files"]:
                        key = "wide-extra/" + key
                    wide_benches.append((entry["top"], key, entry))
            for side in ("eco", "wide"):
                for _, key, entry in wide_benches:
                    builds[side, key] = entry

        widths = bench_runs.output_ports(trees["reference"], top)
        for side in trees:
            side_widths = bench_runs.output_ports(trees[side], top)
            if side_widths != widths:
                raise bench_runs.BenchError(f"the outputs differ: reference {widths}, {side} {side_widths}")

        executables = {}
        for (side, key), entry in builds.items():
            tree = trees[side]
            folder = os.path.join(out, side, key)
            files = bench_runs.design_files(tree) + bench_runs.macro_models() + entry["files"] + [MONITOR]
            if side in ("eco", "fast", "wide"):
                files.append(os.path.abspath(arguments.quiet_preset))
            shown = entry["top"] if key == entry["top"] else f"{entry['top']} ({key.split('/')[0]})"
            print(f"compare: building {shown} on the {side} RTL ({tree})", flush=True)
            bench_runs.build(arguments.build, folder, entry["top"], files, entry.get("timescale") or bench["timescale"],
                             os.path.join(out, side, key + ".build.log"))
            executables[side, key] = arguments.executable.format(dir=folder, top=entry["top"])
            if not os.access(executables[side, key], os.X_OK):
                raise bench_runs.BenchError(f"the build left no executable {executables[side, key]}")
    except bench_runs.BenchError as error:
        print(f"compare: FAIL  {error}")
        return 1

    # runs of the locked bench keep their sign-off names, the others take their bench's top in front
    jobs = []

    def add_job(group, name, side, key, plusargs, extra, folder):
        os.makedirs(folder, exist_ok=True)
        stem = os.path.join(folder, bench_runs.file_stem(name))
        for stale in (stem + ".rec", stem + ".log"):
            if os.path.exists(stale):
                os.remove(stale)
        jobs.append({"group": group, "name": name, "side": side, "executable": executables[side, key],
                     "plusargs": plusargs, "extra": extra + [f"+port_record={stem}.rec"], "stem": stem})

    names = []
    for entry in benches:
        for plusargs in entry["runs"]:
            name = bench_runs.run_name(plusargs)
            if entry is not bench:
                name = f"{entry['top']}/{name}"
            names.append(name)
            for side in trees if entry is bench else ["reference", "candidate"]:
                if side not in ("fast", "wide"):
                    add_job("release", name, side, bench_key(entry, bench), plusargs, [period],
                            os.path.join(out, side, "runs"))

    # grade and derivative pairs, each against the patched copy with the QUIET preset off and on
    pair_sets = []
    if grade_benches:
        pair_sets.append({"kind": "grade", "side": "fast", "group": "quiet", "folder": "grade_quiet",
                          "period": grade_period, "benches": grade_benches, "names": []})
    if wide_benches:
        pair_sets.append({"kind": "derivative", "side": "wide", "group": "wide_quiet", "folder": "wide_quiet",
                          "period": wide_period, "benches": wide_benches, "names": []})
    for pair_set in pair_sets:
        for label, key, entry in pair_set["benches"]:
            for plusargs in entry["runs"]:
                name = f"{label} {bench_runs.run_name(plusargs)}"
                pair_set["names"].append(name)
                for quiet in (0, 1):
                    extra = [f"+period_ns={pair_set['period']}"] + (["+quiet_preset"] if quiet else [])
                    for side in ("eco", pair_set["side"]):
                        add_job(f"{pair_set['group']}{quiet}", name, side, key, plusargs, extra,
                                os.path.join(out, side, f"{pair_set['folder']}{quiet}", key))

    # Some QUIET 1 runs only end at the bench's watchdog, so they start first.
    order = {"quiet1": 0, "wide_quiet1": 0, "quiet0": 1, "wide_quiet0": 1, "release": 2}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(bench_runs.run, job["executable"], job["plusargs"], job["extra"], job["stem"] + ".log",
                               arguments.timeout): (job["group"], job["name"], job["side"])
                   for job in sorted(jobs, key=lambda job: order[job["group"]])}
        verdicts = {futures[future]: future.result() for future in concurrent.futures.as_completed(futures)}
    stems = {(job["group"], job["name"], job["side"]): job["stem"] for job in jobs}

    records = {}

    def record(group, name, side):
        if (group, name, side) not in records:
            records[group, name, side] = read_record(stems[group, name, side] + ".rec", widths)
        return records[group, name, side]

    # release pairs that the RTL's own changes let differ, each with its reason
    listed = []
    if arguments.listed:
        try:
            lines = open(arguments.listed).read().splitlines()
        except OSError as error:
            print(f"compare: FAIL  cannot read {arguments.listed}: {error.strerror}")
            return 1
        for number, line in enumerate(lines, 1):
            if not line.strip() or line.startswith("#"):
                continue
            pattern, _, reason = line.partition("  ")
            if not reason.strip():
                print(f"compare: FAIL  {arguments.listed}:{number} has no reason: {line}")
                return 1
            listed.append([f"{arguments.listed}:{number}", pattern.strip(), reason.strip(), 0])

    # release pairs, both runs passing
    pairs = [(name, "reference", "candidate") for name in names]
    if "eco" in trees:
        pairs += [(name, "candidate", "eco") for name in names if ("release", name, "eco") in stems]
    for name, first, second in pairs:
        problem = None
        for side in (first, second):
            passed, reason = verdicts["release", name, side]
            if not passed:
                problem = f"the {side} run failed: {reason}, log in {stems['release', name, side]}.log"
                break
        if problem is None:
            try:
                difference = first_difference(record("release", name, first), record("release", name, second),
                                              widths, (first, second))
            except bench_runs.BenchError as error:
                difference, problem = None, str(error)
            if difference is not None:
                problem = f"differs at {difference}"
        label = f"{name} ({first} and {second})" if "eco" in trees else name
        if problem is None:
            changes = sum(len(group) for _, group in records["release", name, first][0])
            print(f"compare: {label}: equal, {changes} output changes up to {records['release', name, first][1]} ps")
        else:
            row = next((row for row in listed if fnmatch.fnmatchcase(label, row[1])), None)
            if row is None:
                print(f"compare: {label}: FAIL  {problem}")
                failed.append(label)
            else:
                row[3] += 1
                print(f"compare: {label}: LISTED  {problem} ({row[0]}: {row[2]})")
    for where, pattern, _, used in listed:
        if not used:
            print(f"compare: FAIL  {where}: '{pattern}' matches no pair that differs or fails")
            failed.append(f"unused row {where}")

    # A pair needs equal outputs and equal verdicts. A bench failure on both RTLs is listed, since the bench
    # check of the grade or the derivative judges it.
    for pair_set in pair_sets:
        other = pair_set["side"]
        pair_set["misses"] = []
        for quiet in (0, 1):
            group = f"{pair_set['group']}{quiet}"
            for name in pair_set["names"]:
                label = f"{name} at {pair_set['period']} ns, QUIET {quiet} (eco and {other})"
                problem = None
                try:
                    for side in ("eco", other):
                        reason = verdicts[group, name, side][1]
                        if reason.startswith(("no end after", "did not start")):
                            raise bench_runs.BenchError(f"the {side} run failed: {reason}, log in "
                                                        f"{stems[group, name, side]}.log")
                        record(group, name, side)
                    if quiet:
                        absent = [side for side in ("eco", other)
                                  if not preset_seen(stems[group, name, side] + ".log")]
                        if absent:
                            raise bench_runs.BenchError(f"no '{QUIET_MARK}' line in the {' and '.join(absent)} log")
                    difference = first_difference(record(group, name, "eco"), record(group, name, other), widths,
                                                  ("eco", other))
                    if difference is not None:
                        raise bench_runs.BenchError(f"differs at {difference}")
                    (eco_passed, eco_reason), (other_passed, other_reason) = (verdicts[group, name, "eco"],
                                                                              verdicts[group, name, other])
                    if eco_passed != other_passed:
                        raise bench_runs.BenchError(f"the bench verdicts differ: eco {eco_reason}, "
                                                    f"{other} {other_reason}")
                except bench_runs.BenchError as error:
                    problem = str(error)
                if problem is None:
                    changes = sum(len(part) for _, part in records[group, name, "eco"][0])
                    verdict = "both BENCH PASS" if eco_passed else f"both fail the bench ({other_reason})"
                    print(f"compare: {label}: equal, {changes} output changes up to "
                          f"{records[group, name, 'eco'][1]} ps, {verdict}")
                    if not eco_passed:
                        pair_set["misses"].append(f"{name} QUIET {quiet}")
                else:
                    print(f"compare: {label}: FAIL  {problem}")
                    failed.append(label)

        # the preset must change some run
        compared = changed = 0
        for name in pair_set["names"]:
            try:
                quiet_off = record(f"{pair_set['group']}0", name, other)
                quiet_on = record(f"{pair_set['group']}1", name, other)
            except bench_runs.BenchError:
                continue
            compared += 1
            changed += first_difference(quiet_off, quiet_on, widths) is not None
        print(f"compare: QUIET at 1 changed the outputs of {changed} of {compared} runs on the {other} RTL")
        if changed == 0:
            print(f"compare: FAIL  the QUIET preset changed no output in any run on the {other} RTL")
            failed.append(f"QUIET preset on the {other} RTL")

    total = len(pairs) + sum(2 * len(pair_set["names"]) for pair_set in pair_sets)
    listed_count = sum(row[3] for row in listed)
    if failed:
        print(f"compare: FAIL  {len(failed)} of {total} comparisons: {'; '.join(failed)}")
        return 1
    for pair_set in pair_sets:
        if pair_set["misses"]:
            print(f"compare: {len(pair_set['misses'])} {pair_set['kind']} runs fail the bench on both RTLs alike: "
                  f"{'; '.join(pair_set['misses'])}")
    if listed_count:
        print(f"compare: {listed_count} release pairs differ or fail as {arguments.listed} lists")
    if "eco" not in trees:
        print(f"compare: PASS  all {len(names)} runs give equal outputs on both RTLs, but those listed")
        return 0
    parts = [f"all {len(names)} runs give equal outputs on the reference and candidate RTLs, but those listed",
             f"all {len(pairs) - len(names)} runs of the locked bench on the candidate and eco RTLs"]
    parts += [f"all {2 * len(pair_set['names'])} {pair_set['kind']} runs at {pair_set['period']} ns on the eco and "
              f"{pair_set['side']} RTLs" for pair_set in pair_sets]
    print(f"compare: PASS  {', '.join(parts[:-1])}, and {parts[-1]}")
    return 0

if __name__ == "__main__":
    sys.exit(main())
