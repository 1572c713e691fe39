#!/usr/bin/env python3
"""Share of each threshold flavour among the standard cells of a placed DEF."""

import argparse
import collections
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL = re.compile(r"^\s*-\s+\S+\s+(\S+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--slvt-max", type=float, default=25.0, help="percent of cells")
    args = parser.parse_args()
    counts = collections.Counter()
    inside = False
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = CELL.match(line)
            if not match:
                continue
            master = match.group(1)
            if master.startswith("fake") or any(word in master for word in ("TAPCELL", "FILLER", "DECAP")):
                continue
            if master.rsplit("_", 1)[-1] not in FLAVOURS:
                print(f"vt_share: cell {master} has no known flavour")
                return 1
            counts[master.rsplit("_", 1)[1]] += 1
    total = sum(counts.values())
    if total == 0:
        print("vt_share: no standard cells found")
        return 1
    for flavour, count in sorted(counts.items()):
        print(f"{FLAVOURS[flavour]:5} {count:7d} {100.0 * count / total:6.2f}%")
    slvt = 100.0 * counts["SL"] / total
    verdict = "pass" if slvt <= args.slvt_max else "FAIL"
    print(f"{verdict}  SLVT {slvt:.2f}% of {total} cells, limit {args.slvt_max:g}%")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
