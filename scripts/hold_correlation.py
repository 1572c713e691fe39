#!/usr/bin/env python3
"""The flow's hold slack of each endpoint at its last repair against sign-off's, for each mode and corner."""

import argparse
import collections
import math
import os

import hold_buffers

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")


def read_signoff(path):
    """Hold slack (ps) and startpoint of each endpoint in one of sign-off's sta.tsv files."""
    slacks = {}
    worst = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SystemExit(f"FAIL  cannot read {path} ({error.strerror})")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] == "worst" and len(fields) == 3 and fields[1] == "min":
            worst = float(fields[2]) * 1000.0
            continue
        if fields[0] != "slack" or fields[1] != "min":
            continue
        if len(fields) != 7 or fields[2] not in ("hold", "output hold"):
            raise SystemExit(f"FAIL  {path}:{number} not understood: {line[:120]}")
        try:
            slack = float(fields[4]) * 1000.0
        except ValueError:
            raise SystemExit(f"FAIL  {path}:{number} has no slack: {line[:120]}")
        end = hold_buffers.split_pin(fields[5])
        if end not in slacks or slack < slacks[end][0]:
            slacks[end] = (slack, hold_buffers.split_pin(fields[6]))
    if not slacks or worst is None:
        raise SystemExit(f"FAIL  {path} has no hold slacks or no worst hold line")
    if abs(min(value[0] for value in slacks.values()) - worst) > 0.001:
        raise SystemExit(f"FAIL  {path}: the least endpoint slack is not the worst hold line's {worst:.3f} ps")
    return slacks


def read_arrivals(path):
    """Midpoint of the early and late clock arrival (ps) at the sampled registers, for each flow corner."""
    arrivals = collections.defaultdict(dict)
    for number, line in enumerate(open(path).read().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "arrival":
            continue
        try:
            _, corner, clock, pin, early, late = fields
            arrivals[corner][pin] = (clock, (float(early) + float(late)) / 2.0)
        except ValueError:
            raise SystemExit(f"FAIL  {path}:{number} not understood: {line[:120]}")
    if not arrivals:
        raise SystemExit(f"FAIL  {path} has no clock arrivals")
    return arrivals


def read_sinks(path):
    """Clock arrival (ps) of each clock sink in one of sign-off's sta.tsv files."""
    sinks = {}
    for number, line in enumerate(open(path).read().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "sink":
            continue
        try:
            sinks[(fields[1], fields[2])] = float(fields[3]) * 1000.0
        except (ValueError, IndexError):
            raise SystemExit(f"FAIL  {path}:{number} not understood: {line[:120]}")
    if not sinks:
        raise SystemExit(f"FAIL  {path} has no clock sinks")
    return sinks


def port_domains(netlist, start, end, domains):
    """Clocks of the registers at either end of a port path."""
    found = set()
    for inst, _ in (start, end):
        if inst not in ("PIN", "constant") and netlist.kind(inst) == "register":
            found.add(hold_buffers.clock_domain(netlist, inst, domains))
    return found


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, max(0, math.ceil(share * len(ordered)) - 1))]


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist of the routed stage, from flow/hold_report.tcl")
    parser.add_argument("--slacks", required=True, help="flow hold slacks of the same stage")
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder, with MODE/CORNER/sta.tsv")
    parser.add_argument("--below", type=float, default=60.0, help="sign-off hold slack (ps) under which endpoints count")
    parser.add_argument("--out", required=True, help="reStructuredText written")
    args = parser.parse_args()

    netlist = hold_buffers.Netlist(args.netlist)
    flow, _ = hold_buffers.read_slacks(args.slacks, "both")
    domains = {}
    failures = []
    text = []
    differences = []
    summary = []
    by_class = collections.defaultdict(list)
    ring_rows = []
    for mode in MODES:
        for corner in CORNERS:
            signoff = read_signoff(os.path.join(args.signoff, mode, corner, "sta.tsv"))
            close = {end: value for end, value in signoff.items() if value[0] < args.below}
            untimed = collections.Counter()
            values = []
            for end, (slack, start) in close.items():
                try:
                    found = hold_buffers.classify(netlist, start, end, domains)
                    if found == "ports" and "clk_ring" in port_domains(netlist, start, end, domains):
                        found = "ports of clk_ring"
                except (hold_buffers.Unclassified, KeyError) as error:
                    failures.append(f"{mode} {corner} {'/'.join(end)}: {error}")
                    continue
                if found == "ring":
                    ring_rows.append((mode, corner, slack, end, start, flow.get(end, (None,))[0]))
                    continue
                if end not in flow:
                    untimed[found] += 1
                    continue
                difference = flow[end][0] - slack
                values.append(difference)
                by_class[(mode, corner, found)].append(difference)
                differences.append((mode, corner, difference, slack, flow[end][0], found, end, start))
            if not values:
                failures.append(f"{mode} {corner}: no endpoint under {args.below} ps that the flow times")
                continue
            worst = max(values)
            summary.append([mode, corner, f"{len(values):,}", f"{min(value[0] for value in signoff.values()):+.1f}",
                            f"{sum(values) / len(values):+.1f}", f"{percentile(values, 0.99):+.1f}", f"{worst:+.1f}",
                            f"{min(values):+.1f}", ", ".join(f"{name} {count}" for name, count in sorted(untimed.items())) or "none"])
    if failures:
        for line in failures[:20]:
            print("FAIL  " + line)
        raise SystemExit(f"FAIL  {len(failures)} endpoints or corners not compared")

    text.append(f"Flow hold slack at the route stage less sign-off's, over the endpoints whose sign-off hold slack is under {args.below:g} ps (ps; positive is optimistic)\n")
    text.append(table(["mode", "corner", "endpoints", "sign-off WNS", "mean", "99th percentile", "most optimistic",
                       "most pessimistic", "not timed by the flow"], summary))
    rows = []
    for (mode, corner, found), values in sorted(by_class.items()):
        rows.append([mode, corner, found, f"{len(values):,}", f"{sum(values) / len(values):+.1f}",
                     f"{percentile(values, 0.99):+.1f}", f"{max(values):+.1f}", f"{min(values):+.1f}"])
    text.append("\nBy class\n")
    text.append(table(["mode", "corner", "class", "endpoints", "mean", "99th percentile", "most optimistic", "most pessimistic"], rows))
    # the margin must cover the optimism of endpoints that the repair can leave near it
    rows = []
    bands = [(0, 10), (10, 15), (15, 20), (20, 25), (25, 30), (30, 40), (40, 60), (60, None)]
    for mode in MODES:
        for low, high in bands:
            values = [row[2] for row in differences if row[0] == mode and row[1] == "FF" and row[5] != "ports of clk_ring"
                      and low <= row[4] and (high is None or row[4] < high)]
            if values:
                rows.append([mode, f"{low} to {high}" if high else f"{low} and over", f"{len(values):,}",
                             f"{percentile(values, 0.99):+.1f}", f"{max(values):+.1f}"])
    text.append("\nAt FF by the flow's own slack, without the ports of clk_ring\n")
    text.append(table(["mode", "flow slack (ps)", "endpoints", "99th percentile", "most optimistic"], rows))
    rows = []
    for mode, corner, difference, slack, flow_slack, found, end, start in sorted(differences, key=lambda row: -row[2])[:25]:
        rows.append([mode, corner, f"{difference:+.1f}", f"{slack:.1f}", f"{flow_slack:.1f}", found,
                     "/".join(end), "/".join(item for item in start if item != "PIN")])
    text.append("\nMost optimistic endpoints\n")
    text.append(table(["mode", "corner", "difference", "sign-off", "flow", "class", "endpoint", "startpoint"], rows))
    rows = []
    for mode, corner, slack, end, start, flow_slack in sorted(ring_rows, key=lambda row: row[2])[:25]:
        rows.append([mode, corner, f"{slack:.1f}", "untimed" if flow_slack is None else f"{flow_slack:.1f}",
                     "/".join(end), "/".join(item for item in start if item != "PIN")])
    counts = collections.Counter((row[0], row[1]) for row in ring_rows)
    text.append(f"\nRing crossings under {args.below:g} ps at sign-off, which the flow does not time for hold "
                f"({', '.join(f'{mode} {corner} {count}' for (mode, corner), count in sorted(counts.items())) or 'none'})\n")
    text.append(table(["mode", "corner", "sign-off", "flow, other paths", "endpoint", "startpoint"], rows) if rows else "none\n")

    # clock arrival in func mode, the flow's slow and fast corner against SS and FF
    rows = []
    arrivals = read_arrivals(args.slacks)
    for flow_corner, corner in (("slow", "SS"), ("fast", "FF")):
        if flow_corner not in arrivals:
            raise SystemExit(f"FAIL  {args.slacks} has no clock arrivals at the {flow_corner} corner")
        sinks = read_sinks(os.path.join(args.signoff, "func", corner, "sta.tsv"))
        by_clock = collections.defaultdict(list)
        for pin, (clock, arrival) in arrivals[flow_corner].items():
            if (clock, pin) not in sinks:
                raise SystemExit(f"FAIL  sign-off's func {corner} has no sink {pin} of {clock}")
            by_clock[clock].append(arrival - sinks[(clock, pin)])
        for clock, values in sorted(by_clock.items()):
            rows.append([corner, clock, f"{len(values)}", f"{sum(values) / len(values):+.1f}",
                         f"{min(values):+.1f}", f"{max(values):+.1f}"])
    text.append("\nClock arrival at sampled registers in func mode, the flow's corner less sign-off's (ps)\n")
    text.append(table(["corner", "clock", "registers", "mean", "least", "most"], rows))

    with open(args.out, "w") as out:
        out.write("\n".join(text))
    with open(os.path.splitext(args.out)[0] + ".tsv", "w") as out:
        out.write("mode\tcorner\tdifference_ps\tsignoff_ps\tflow_ps\tclass\tendpoint\tstartpoint\n")
        for mode, corner, difference, slack, flow_slack, found, end, start in differences:
            out.write(f"{mode}\t{corner}\t{difference:.2f}\t{slack:.2f}\t{flow_slack:.2f}\t{found}\t{'/'.join(end)}\t{'/'.join(start)}\n")
    print("\n".join(text))


if __name__ == "__main__":
    main()
