#!/usr/bin/env python3
"""Table of the timing paths among clk_f, clk_h and clk_q, each group of endpoints with its written reason."""

import argparse
import csv
import fnmatch
import os
import re
import subprocess
import sys

FAMILY = ("clk_f", "clk_h", "clk_q")
PAIRS = [(launch, capture) for launch in FAMILY for capture in FAMILY if launch != capture]
CHECKS = ("setup", "hold")


class Failures:
    def __init__(self):
        self.items = []

    def add(self, text):
        print("FAIL  " + text)
        self.items.append(text)


def short_name(name):
    return re.sub(r"\[\d+\]", "", re.sub(r"\$.*", "", name))


def group_of(endpoint):
    # a register pin goes by its instance without bit indices, and a port by its bus name
    if "/" not in endpoint:
        return short_name(endpoint)
    instance, pin = endpoint.rsplit("/", 1)
    return short_name(instance) + "/" + pin


def read_report(path, corner, failures):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        failures.add(f"{corner}: cannot read {path} ({error.strerror})")
        return None
    slacks = {}
    starts = {}
    counts = {}
    done = False
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if number == 1:
            if fields != ["corner", corner]:
                failures.add(f"{corner}: {path} begins with '{line}', not 'corner {corner}'")
                return None
            continue
        if kind == "path" and len(fields) == 7 and fields[3] in CHECKS:
            _, launch, capture, check, endpoint, slack, start = fields
            try:
                slacks[(launch, capture, endpoint, check)] = float(slack)
            except ValueError:
                failures.add(f"{corner}: {path}:{number} has no slack: {line}")
                continue
            starts.setdefault((launch, capture, endpoint), set()).add(short_name(start.rsplit("/", 1)[0] if "/" in start else start))
        elif kind == "launch" and len(fields) >= 4:
            _, launch, capture, endpoint = fields[:4]
            starts.setdefault((launch, capture, endpoint), set()).update(fields[4:])
        elif kind == "pair" and len(fields) == 5 and fields[3] in CHECKS and fields[4].isdigit():
            counts[(fields[1], fields[2], fields[3])] = int(fields[4])
        elif fields == ["done", corner]:
            done = True
        else:
            failures.add(f"{corner}: {path}:{number} not understood: {line}")
    if not done:
        failures.add(f"{corner}: {path} has no closing 'done {corner}' line")
        return None

    groups = {}
    for launch, capture in PAIRS:
        for check in CHECKS:
            if (launch, capture, check) not in counts:
                failures.add(f"{corner}: no {check} count for {launch} to {capture}")
                continue
            found = sum(1 for key in slacks if key[:2] == (launch, capture) and key[3] == check)
            if found != counts[(launch, capture, check)]:
                failures.add(f"{corner}: {launch} to {capture} {check}: {found} paths listed, {counts[(launch, capture, check)]} counted")
    for (launch, capture, endpoint), names in starts.items():
        group = groups.setdefault((launch, capture, group_of(endpoint)),
                                  {"endpoints": 0, "setup": None, "hold": None, "from": set()})
        group["endpoints"] += 1
        group["from"].update(names)
        for check in CHECKS:
            slack = slacks.get((launch, capture, endpoint, check))
            if slack is None:
                failures.add(f"{corner}: {launch} to {capture} {endpoint} has no {check} path")
                continue
            if group[check] is None or slack < group[check]:
                group[check] = slack
    return groups


def read_reasons(path, failures):
    rows = []
    try:
        handle = open(path, newline="")
    except OSError as error:
        failures.add(f"cannot read {path} ({error.strerror})")
        return rows
    with handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ["launch", "capture", "endpoint", "reason"]:
            failures.add(f"{path}: columns {reader.fieldnames}, not launch, capture, endpoint, reason")
            return rows
        for number, row in enumerate(reader, 2):
            if (row["launch"], row["capture"]) not in PAIRS:
                failures.add(f"{path}:{number}: {row['launch']} to {row['capture']} is no pair of different clocks of {', '.join(FAMILY)}")
                continue
            if not (row["endpoint"] or "").split() or not (row["reason"] or "").strip():
                failures.add(f"{path}:{number}: an endpoint pattern and a reason are both needed")
                continue
            rows.append({"line": f"{path}:{number}", "launch": row["launch"], "capture": row["capture"],
                         "patterns": row["endpoint"].split(), "reason": " ".join(row["reason"].split())})
    return rows


def explain(groups, rows, corner, path, failures):
    # each group takes the first row with a pattern that matches it
    reasons = {}
    claimed = set()
    for (launch, capture, name) in sorted(groups):
        for row in rows:
            if (row["launch"], row["capture"]) != (launch, capture):
                continue
            pattern = next((p for p in row["patterns"] if fnmatch.fnmatchcase(name, p)), None)
            if pattern:
                reasons[(launch, capture, name)] = row["reason"]
                claimed.add((row["line"], pattern))
                break
        else:
            failures.add(f"{corner}: {launch} to {capture} {name} ({groups[(launch, capture, name)]['endpoints']} endpoints) has no reason in {path}")
    for row in rows:
        for pattern in row["patterns"]:
            if (row["line"], pattern) not in claimed:
                failures.add(f"{corner}: {row['line']} pattern {pattern} ({row['launch']} to {row['capture']}) matches no group that an earlier pattern has not taken")
    return reasons


def run_name(given):
    # a run named on the command line, else the commit at which the layout was measured
    if given:
        return f"of run {given}"
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return None
    return f"of the layout measured at commit {commit}" + (" with local changes" if changed else "")


def figure(value):
    return "none" if value is None else f"{value:.1f}"


def rst_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines.extend("     - " + cell for cell in row[1:])
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", action="append", default=[], metavar="CORNER=FILE", required=True,
                        help="path list of flow/crossing_paths.tcl for one corner")
    parser.add_argument("--corners", default="SS,FF", help="corners that must be given")
    parser.add_argument("--reasons", required=True, action="append",
                        help="CSV of launch, capture, endpoint patterns and reason; given again, its rows follow")
    parser.add_argument("--out", required=True, help="reStructuredText table to write")
    parser.add_argument("--run", default=os.environ.get("MEASURE_RUN", ""), help="name of the run (default: $MEASURE_RUN)")
    args = parser.parse_args()

    failures = Failures()
    run = run_name(args.run)
    if run is None:
        failures.add("no run name given and no commit found")
    reports = dict(item.split("=", 1) for item in args.report if "=" in item)
    corners = args.corners.split(",")
    for corner in corners:
        if corner not in reports:
            failures.add(f"no report for corner {corner}")
    rows = [row for path in args.reasons for row in read_reasons(path, failures)]

    tables = {}
    reasons = {}
    for corner in corners:
        if corner not in reports:
            continue
        groups = read_report(reports[corner], corner, failures)
        if groups is None:
            continue
        tables[corner] = groups
        reasons.update(explain(groups, rows, corner, " and ".join(args.reasons), failures))
        for key, group in sorted(groups.items()):
            for check in CHECKS:
                if group[check] is not None and group[check] < 0:
                    failures.add(f"{corner}: {key[0]} to {key[1]} {key[2]} {check} slack {group[check]:.1f} ps")

    # by pair
    header = ["launch", "capture", "endpoints"] + [f"{check} {corner}" for corner in tables for check in CHECKS]
    pair_rows = []
    for launch, capture in PAIRS:
        cells = [launch, capture]
        counts = {sum(g["endpoints"] for k, g in groups.items() if k[:2] == (launch, capture)) for groups in tables.values()}
        cells.append("/".join(str(count) for count in sorted(counts)) if counts else "none")
        for groups in tables.values():
            for check in CHECKS:
                values = [g[check] for k, g in groups.items() if k[:2] == (launch, capture) and g[check] is not None]
                cells.append(figure(min(values)) if values else "none")
        pair_rows.append(cells)
    widths = [max(len(row[i]) for row in [header] + pair_rows) for i in range(len(header))]
    for row in [header] + pair_rows:
        print("  ".join(cell.rjust(width) if index > 1 else cell.ljust(width) for index, (cell, width) in enumerate(zip(row, widths))))

    # by group of endpoints
    keys = sorted(set().union(*[set(groups) for groups in tables.values()]) if tables else set())
    group_header = ["launch", "capture", "endpoints", "count"] + [f"{check} {corner}" for corner in tables for check in CHECKS] + ["launched from", "reason"]
    group_rows = []
    for key in keys:
        present = [groups[key] for groups in tables.values() if key in groups]
        cells = [key[0], key[1], f"``{key[2]}``", str(present[0]["endpoints"])]
        for groups in tables.values():
            for check in CHECKS:
                cells.append(figure(groups[key][check]) if key in groups else "absent")
        sources = sorted(set().union(*[group["from"] for group in present]))
        cells.append(", ".join(f"``{name}``" for name in sources) or "port")
        cells.append(reasons.get(key, "**no reason**"))
        group_rows.append(cells)
    for corner, groups in tables.items():
        for key in keys:
            if key not in groups:
                print(f"note  {key[0]} to {key[1]} {key[2]} has no path at {corner}")

    title = "Paths among the synchronous clocks"
    lines = [title, "=" * len(title), "",
             f"Worst setup and hold slack in ps of the paths between different clocks of clk_f, clk_h and clk_q {run}, "
             f"at {', '.join(tables) or 'no corner'}, mode func, written by make measure. Each group of endpoints "
             "is given with the reason for its paths.", ""]
    lines += rst_table("by launch and capture clock", header, pair_rows)
    lines += rst_table("by group of endpoints", group_header, group_rows)
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"crossing_table: {len(keys)} groups of endpoints {run}, table in {args.out}")

    if failures.items:
        print(f"crossing_table: {len(failures.items)} failed")
        return 1
    print("crossing_table: every group explained, no negative slack")
    return 0


if __name__ == "__main__":
    sys.exit(main())
