#!/usr/bin/env python3
"""Clock arrival and hold slack of two states written by flow/hold_cause.tcl, set side by side."""

import argparse
import collections
import re
import statistics


def read_state(path):
    ends, arrivals, nets = {}, {}, {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SystemExit(f"FAIL  cannot read {path} ({error.strerror})")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "end" and len(fields) == 10:
            _, scene, end, start, start_clock, end_clock, slack, first, last, points = fields
            ends[(scene, end)] = (start, start_clock, end_clock, float(slack), float(first), float(last), int(points))
        elif kind == "arrival" and len(fields) == 6:
            _, scene, clock, pin, early, late = fields
            arrivals[(scene, clock, pin)] = (float(early), float(late))
        elif kind == "net" and len(fields) >= 5:
            nets[fields[1]] = int(fields[4])
        elif kind != "state":
            raise SystemExit(f"FAIL  {path}:{number}: unread line")
    if not ends or not arrivals:
        raise SystemExit(f"FAIL  {path}: no endpoints or no clock arrivals")
    return ends, arrivals, nets


def trees(before, after):
    print("scene clock pins mean_late_before mean_late_after d_early d_early_sd d_late d_late_sd")
    for scene in ("fast", "slow"):
        groups = collections.defaultdict(list)
        for key, (early, late) in before[1].items():
            if key[0] == scene and key in after[1]:
                groups[key[1]].append((late, after[1][key][1], after[1][key][0] - early, after[1][key][1] - late))
        for clock, rows in sorted(groups.items()):
            columns = list(zip(*rows))
            print(scene, clock, len(rows), *(f"{statistics.mean(c):.2f}" for c in columns[:3]),
                  f"{statistics.pstdev(columns[2]):.2f}", f"{statistics.mean(columns[3]):.2f}", f"{statistics.pstdev(columns[3]):.2f}")


def endpoint_kind(end, start):
    if "/" not in start:
        kind = "port_in"
    elif "/" not in end:
        kind = "port_out"
    else:
        kind = "reg"
    return kind + ("_SI" if end.endswith("/SI") else "")


# Change of hold slack split into launch (clock and clock to output), data
# from the first output, and required time (capture clock, hold, pessimism
# removal), over paths that kept their startpoint and cells.
def classes(before, after, scene, limit, smallest):
    groups = collections.defaultdict(list)
    for key, a in before[0].items():
        b = after[0].get(key)
        if key[0] != scene or b is None or a[0] != b[0] or a[6] != b[6] or min(a[3], b[3]) >= limit:
            continue
        groups[(endpoint_kind(key[1], a[0]), a[1], a[2])].append(
            (b[3] - a[3], b[4] - a[4], (b[5] - b[4]) - (a[5] - a[4]), (b[5] - b[3]) - (a[5] - a[3])))
    print(f"{scene}, paths with hold slack under {limit} ps in either state")
    print("kind launch capture ends d_slack d_launch d_data d_required")
    every = []
    for group, rows in sorted(groups.items(), key=lambda item: -len(item[1])):
        every += rows
        if len(rows) >= smallest:
            print(*group, len(rows), *(f"{statistics.mean(c):.2f}" for c in zip(*rows)))
    if not every:
        raise SystemExit("FAIL  no path in both states")
    print("all - -", len(every), *(f"{statistics.mean(c):.2f}" for c in zip(*every)))


def def_nets(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                break
        else:
            raise SystemExit(f"FAIL  {path}: no NETS section")
        text = []
        for line in handle:
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- ") and text:
                yield text
                text = []
            text.append(stripped)
        if text:
            yield text


# routed length by layer of the clock nets, leaves (reaching a register or
# memory clock pin) apart from the trunks
def layers(path, state):
    sinks = read_state(state)[2]
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    segment = re.compile(r"(?:\+ ROUTED|NEW)\s+(\S+)\s+(?:TAPER\s+)?(.*)")
    totals = collections.defaultdict(collections.Counter)
    counts = collections.Counter()
    for text in def_nets(path):
        header = " ".join(t for t in text if not t.startswith(("+ ROUTED", "NEW")))
        if "USE CLOCK" not in header:
            continue
        name = text[0].split()[1].replace("\\", "")
        if name not in sinks:
            raise SystemExit(f"FAIL  clock net {name} is not in {state}")
        kind = "leaf" if sinks[name] else "trunk"
        counts[kind] += 1
        for line in text:
            match = segment.match(line)
            if not match:
                continue
            layer, rest = match.groups()
            x0 = y0 = None
            for index, (x, y) in enumerate(point.findall(rest.split("RECT")[0])):
                x1 = x0 if x == "*" else int(x)
                y1 = y0 if y == "*" else int(y)
                if index:
                    totals[kind][layer] += (abs(x1 - x0) + abs(y1 - y0)) / 1000.0
                x0, y0 = x1, y1
    for kind, lengths in sorted(totals.items()):
        total = sum(lengths.values())
        shares = " ".join(f"{layer} {100 * length / total:.0f}%" for layer, length in sorted(lengths.items()))
        print(f"{kind}: {counts[kind]} nets, {total:.0f} um routed, {shares}")


# a SPEF with the clock nets of a state alone
def clock_spef(path, state, out):
    wanted = set(read_state(state)[2])
    names = {}
    kept = 0
    keep = True
    header = True
    with open(path) as source, open(out, "w") as target:
        for line in source:
            if header:
                fields = line.split(None, 1)
                if line.startswith("*D_NET"):
                    header = False
                elif len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1].strip().replace("\\", "")
                if header:
                    target.write(line)
                    continue
            if line.startswith("*D_NET"):
                key = line.split()[1]
                keep = names.get(key, key.replace("\\", "")) in wanted
                kept += keep
            if keep:
                target.write(line)
            if line.startswith("*END"):
                keep = False
    if kept != len(wanted):
        raise SystemExit(f"FAIL  {kept} of {len(wanted)} clock nets found in {path}")
    print(f"{kept} clock nets written to {out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("trees", help="clock arrival at the registers, by clock")
    command.add_argument("before")
    command.add_argument("after")
    command = commands.add_parser("classes", help="change of hold slack by endpoint class")
    command.add_argument("before")
    command.add_argument("after")
    command.add_argument("--scene", default="fast")
    command.add_argument("--limit", type=float, default=15.0)
    command.add_argument("--smallest", type=int, default=20)
    command = commands.add_parser("layers", help="routed clock wire by layer")
    command.add_argument("def_file")
    command.add_argument("state")
    command = commands.add_parser("clock-spef", help="clock nets of a SPEF")
    command.add_argument("spef")
    command.add_argument("state")
    command.add_argument("out")
    args = parser.parse_args()
    if args.command == "trees":
        trees(read_state(args.before), read_state(args.after))
    elif args.command == "classes":
        classes(read_state(args.before), read_state(args.after), args.scene, args.limit, args.smallest)
    elif args.command == "layers":
        layers(args.def_file, args.state)
    else:
        clock_spef(args.spef, args.state, args.out)


if __name__ == "__main__":
    main()
