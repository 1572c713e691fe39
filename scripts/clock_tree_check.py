#!/usr/bin/env python3
"""Insertion delay and skew of the clock trees, from flow/measure_clocks.tcl at each corner."""

import argparse
import fnmatch
import sys

DOMAINS = ("clk_f", "clk_h", "clk_q", "clk_ring")
DOMAIN_FIGURES = ("registers", "macros", "excluded", "insertion_max", "insertion_mean", "register_min", "register_skew", "skew")
CROSSING_FIGURES = ("registers", "pairs", "ports", "untimed", "arrival_min", "arrival_max", "spread", "pair_min", "pair_max", "pair_worst")


class Failures:
    """Misses of the figures. A miss with an item name may stand open under a
    row NAME:clock_tree:ITEM of the pending list, as sign-off's own misses do."""

    def __init__(self):
        self.items = []
        self.rows = []
        self.used = set()
        self.open = []

    def read_pending(self, path, level):
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            self.add(f"cannot read the pending list {path} ({error.strerror})")
            return
        for number, line in enumerate(lines, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            key, _, reason = line.strip().partition(" ")
            parts = key.split(":")
            if len(parts) < 2 or parts[1] != "clock_tree":
                continue
            if len(parts) != 3 or not reason.strip():
                self.add(f"{path}:{number}: a clock_tree row needs NAME:clock_tree:ITEM and a reason: {line}")
                continue
            if fnmatch.fnmatchcase(level, parts[0]):
                self.rows.append((f"{path}:{number}", parts[2], reason.strip()))

    def add(self, text, item=None):
        if item is not None:
            for index, (where, pattern, reason) in enumerate(self.rows):
                if fnmatch.fnmatchcase(item, pattern):
                    self.used.add(index)
                    self.open.append(text)
                    print(f"OPEN  {text} [{item}, listed at {where}]")
                    return True
        print("FAIL  " + text + (f" [{item}]" if item else ""))
        self.items.append(text)
        return False

    def unused_rows(self):
        for index, (where, pattern, _) in enumerate(self.rows):
            if index not in self.used:
                self.add(f"{where}: pending row clock_tree:{pattern} has no miss under it; remove it")


def figures(fields, names, where, failures):
    values = {}
    for key, value in zip(fields[0::2], fields[1::2]):
        try:
            values[key] = float(value)
        except ValueError:
            failures.add(f"{where}: {key} is '{value}', not a number")
    missing = [name for name in names if name not in values]
    if missing:
        failures.add(f"{where}: no {', '.join(missing)}")
        return None
    return values


def read_report(path, corner, failures):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        failures.add(f"{corner}: cannot read {path} ({error.strerror})")
        return None
    report = {"domains": {}, "crossing": None, "notes": []}
    done = False
    for number, line in enumerate(lines, 1):
        fields = line.split()
        where = f"{path}:{number}"
        if not fields:
            continue
        if number == 1:
            if fields != ["corner", corner]:
                failures.add(f"{where} begins with '{line}', not 'corner {corner}'")
                return None
        elif fields[0] == "domain" and len(fields) >= 2 and len(fields) % 2 == 0:
            report["domains"][fields[1]] = figures(fields[2:], DOMAIN_FIGURES, f"{where} {fields[1]}", failures)
        elif fields[0] == "crossing" and len(fields) % 2 == 1:
            report["crossing_seen"] = True
            report["crossing"] = figures(fields[1:], CROSSING_FIGURES, f"{where} crossing", failures)
        elif fields[0] == "unclocked" and len(fields) == 2 and fields[1].isdigit():
            report["unclocked"] = int(fields[1])
        elif fields[0] == "pair" and len(fields) == 5 and fields[3] == "endpoints" and fields[4].isdigit():
            report.setdefault("pairs", {})[(fields[1], fields[2])] = int(fields[4])
        elif fields[0] == "note":
            report["notes"].append(" ".join(fields[1:]))
        elif fields == ["done", corner]:
            done = True
        else:
            failures.add(f"{where} not understood: {line}")
    if not done:
        failures.add(f"{corner}: {path} has no closing 'done {corner}' line")
        return None
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", action="append", default=[], metavar="CORNER=FILE", required=True)
    parser.add_argument("--corners", default="SS,FF", help="corners that must be given")
    parser.add_argument("--skew-limit", type=float, default=80.0, help="ps, in each domain and at the crossing registers")
    parser.add_argument("--insertion-limit", action="append", default=[], metavar="CLOCK=PS",
                        help="default clk_f=350, clk_h=420, clk_q=420; clk_ring has none")
    parser.add_argument("--pending", help="pending list whose NAME:clock_tree:ITEM rows hold open misses")
    parser.add_argument("--level", help="the level's sign-off name, matched against the rows' NAME")
    args = parser.parse_args()

    failures = Failures()
    if args.pending:
        if not args.level:
            failures.add("--pending needs --level")
        else:
            failures.read_pending(args.pending, args.level)
    insertion_limits = {"clk_f": 350.0, "clk_h": 420.0, "clk_q": 420.0}
    for item in args.insertion_limit:
        clock, _, value = item.partition("=")
        insertion_limits[clock] = float(value)
    reports = dict(item.split("=", 1) for item in args.report if "=" in item)

    rows = []
    for corner in args.corners.split(","):
        if corner not in reports:
            failures.add(f"no report for corner {corner}")
            continue
        report = read_report(reports[corner], corner, failures)
        if report is None:
            continue
        if report.get("unclocked") is None:
            failures.add(f"{corner}: no count of unclocked registers")
        elif report["unclocked"]:
            failures.add(f"{corner}: {report['unclocked']} register clock pins get none of {', '.join(DOMAINS)}")

        for clock in DOMAINS:
            values = report["domains"].get(clock)
            if clock not in report["domains"]:
                failures.add(f"{corner}: no figures for {clock}")
            if not values:
                continue
            if values["registers"] < 1:
                failures.add(f"{corner}: {clock} reaches no register")
                continue
            limit = insertion_limits.get(clock)
            insertion_ok = limit is None or values["insertion_max"] <= limit
            # skew is the spread over every clock pin of the domain, the
            # memories' with the registers'
            skew_ok = values["skew"] <= args.skew_limit
            if not insertion_ok:
                failures.add(f"{corner}: {clock} insertion {values['insertion_max']:.1f} ps over {limit:g} ps")
            skew_listed = False
            if not skew_ok:
                skew_listed = failures.add(f"{corner}: {clock} skew {values['skew']:.1f} ps over {args.skew_limit:g} ps"
                             f" (registers {values['register_skew']:.1f} ps)", item=f"skew_{clock}_{corner}")
            lead = ""
            if values["macros"] >= 1:
                if "macro_min" not in values or "macro_max" not in values:
                    failures.add(f"{corner}: {clock} has memories but no memory arrivals")
                else:
                    lead = f"{values['register_min'] - values['macro_max']:.1f}-{values['register_min'] - values['macro_min']:.1f}"
            rows.append([corner, clock, f"{values['registers']:.0f}", f"{values['macros']:.0f}",
                         f"{values['insertion_max']:.1f}", f"{values['insertion_mean']:.1f}",
                         "none" if limit is None else f"{limit:g}",
                         f"{values['register_skew']:.1f}", lead, f"{values['skew']:.1f}", f"{args.skew_limit:g}",
                         "pass" if insertion_ok and skew_ok else "open" if insertion_ok and skew_listed else "FAIL"])

        values = report["crossing"]
        if not report.get("crossing_seen"):
            failures.add(f"{corner}: no figures for the crossing registers")
        if values is None:
            continue
        if values["registers"] < 1 or values["pairs"] < 1:
            failures.add(f"{corner}: no crossing registers or pairs found")
            continue
        spread_ok = values["spread"] <= args.skew_limit
        pair_ok = values["pair_worst"] <= args.skew_limit
        if not spread_ok:
            failures.add(f"{corner}: crossing registers spread {values['spread']:.1f} ps over {args.skew_limit:g} ps")
        if not pair_ok:
            failures.add(f"{corner}: crossing pair differs by {values['pair_worst']:.1f} ps, over {args.skew_limit:g} ps")
        rows.append([corner, "crossing", f"{values['registers']:.0f}", "", "", "", "",
                     f"{values['spread']:.1f}", "", f"pair {values['pair_worst']:.1f}", f"{args.skew_limit:g}",
                     "pass" if spread_ok and pair_ok else "FAIL"])
        print(f"note  {corner}: capture less launch arrival of a crossing path from {values['pair_min']:.1f} to {values['pair_max']:.1f} ps")
        for pair, count in sorted(report.get("pairs", {}).items()):
            print(f"note  {corner}: {pair[0]} to {pair[1]}: {count} endpoints")
        if values["untimed"]:
            print(f"note  {corner}: {values['untimed']:.0f} registers of a launching clock feed a crossing endpoint without a timed path")
        for note in report["notes"]:
            print(f"note  {corner}: {note}")

    failures.unused_rows()

    header = ["corner", "domain", "registers", "memories", "insertion", "mean", "limit", "register skew", "memory lead",
              "skew", "limit", "state"]
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)))
    for row in rows:
        print("  ".join(cell.ljust(width) if index < 2 else cell.rjust(width) for index, (cell, width) in enumerate(zip(row, widths))))
    print("Arrivals are late arrivals of the rising edge in ps from the clk_f or clk_ring port. Skew is the spread over "
          "every clock pin of a domain, registers and memories, and register skew the spread over its registers alone; "
          "for the crossing registers, their spread and the worst difference of capture and launch arrival on one path. "
          "Memory lead is how far the memories' clocks are ahead of the domain's earliest register. OPEN marks a miss "
          "that stands in the pending list.")

    if failures.items:
        print(f"clock_tree_check: {len(failures.items)} failed")
        return 1
    if failures.open:
        print(f"clock_tree_check: {len(failures.open)} misses open under the pending list, every other figure within its limit")
        return 0
    print("clock_tree_check: all figures within their limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
