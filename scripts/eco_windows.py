#!/usr/bin/env python3
"""Windows of sign-off's DRC grid that the nets of a metal-only change cross.

A net counts as changed when its entry in the NETS section of the changed
DEF differs from the base's (pins or wiring), or is new. Each of its wire
segments and vias marks the windows whose clip, the window with the margin
that sign-off cuts around it, it passes through.
"""

import argparse
import re
import sys

import numpy as np

import drc_seeds
import drc_windows


def net_entries(path):
    sections = drc_seeds.def_sections(path)
    if "NETS" not in sections:
        drc_seeds.fail(f"{path}: no NETS section")
    units = int(sections["UNITS"].split()[3])
    nets = {}
    for entry in drc_seeds.entries(sections["NETS"]):
        nets[entry.split()[1]] = entry
    return nets, units


def points(entry):
    """Every point of the net's routed paths, in DEF units, segment by segment."""
    segments = []
    for path in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\s|\sNEW\s", entry)[1:]:
        path = re.split(r"\s\+\s", path)[0]
        last = None
        for word in re.findall(r"\([^)]*\)", path):
            values = word[1:-1].split()
            if len(values) < 2:
                continue
            point = (last[0] if values[0] == "*" else int(values[0]), last[1] if values[1] == "*" else int(values[1]))
            segments.append((last or point, point))
            last = point
    return segments


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="routed DEF of the base")
    parser.add_argument("--eco", required=True, help="routed DEF of the changed layout")
    parser.add_argument("--write", required=True, help="write the crossed windows, one 'column line' a line")
    parser.add_argument("--write-others", help="write every other window, for drc_seeds.py --judged when picking")
    args = parser.parse_args()

    base, _ = net_entries(args.base)
    eco, units = net_entries(args.eco)
    changed = sorted(name for name, entry in eco.items() if base.get(name) != entry)
    removed = sorted(set(base) - set(eco))
    if removed:
        drc_seeds.fail(f"{len(removed)} nets of the base are gone, such as {removed[0]}")
    if not changed:
        drc_seeds.fail("no net differs between the base and the change")

    box = drc_windows.die_box(def_path=args.eco)
    xs, ys = drc_windows.grid(box)
    columns, lines = len(xs) - 1, len(ys) - 1
    crossed = set()
    unrouted = []
    for name in changed:
        segments = points(eco[name])
        if not segments:
            unrouted.append(name)
            continue
        for (x0, y0), (x1, y1) in segments:
            low = np.array([min(x0, x1), min(y0, y1)]) / units - drc_windows.MARGIN_UM
            high = np.array([max(x0, x1), max(y0, y1)]) / units + drc_windows.MARGIN_UM
            first = (np.searchsorted(xs, low[0], "right") - 1, np.searchsorted(ys, low[1], "right") - 1)
            last = (np.searchsorted(xs, high[0], "right") - 1, np.searchsorted(ys, high[1], "right") - 1)
            for i in range(max(first[0], 0), min(last[0], columns - 1) + 1):
                for j in range(max(first[1], 0), min(last[1], lines - 1) + 1):
                    crossed.add((i, j))
    if unrouted:
        drc_seeds.fail(f"{len(unrouted)} changed nets have no wiring in {args.eco}, such as {unrouted[0]}")

    note = f"windows that the {len(changed)} changed nets cross"
    drc_windows.write_union(args.write, crossed, note)
    if args.write_others:
        others = {(i, j) for i in range(columns) for j in range(lines)} - crossed
        drc_windows.write_union(args.write_others, others, "every window that the changed nets do not cross")
    print(f"{len(changed)} changed nets cross {len(crossed)} of {columns * lines} windows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
