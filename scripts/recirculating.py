#!/usr/bin/env python3
"""Registers of a synthesised netlist whose output comes back to their own D input within a few cells (a hold mux), by unit."""

import argparse
import collections
import re
import sys

LEVELS = 3


def read_netlist(path):
    cells = {}
    drivers = {}
    text = open(path).read()
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        if not pins:
            continue
        cells[name.lstrip("\\")] = (master, pins)
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"):
                drivers[net] = name.lstrip("\\")
    return cells, drivers


def feeds_back(cells, drivers, flop, output):
    frontier = {cells[flop][1]["D"]}
    seen = set()
    for _ in range(LEVELS):
        following = set()
        for net in frontier:
            if net == output:
                return True
            if net in seen or net not in drivers:
                continue
            seen.add(net)
            master, pins = cells[drivers[net]]
            if master.startswith(("DFF", "SDF", "ICG", "fake")):
                continue
            following |= {value for pin, value in pins.items() if pin not in ("Y", "CON", "SN")}
        frontier = following
    return output in frontier


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    args = parser.parse_args()
    cells, drivers = read_netlist(args.netlist)
    flops = [name for name, (master, _) in cells.items() if master.startswith("DFF")]
    if not flops:
        sys.exit(f"FAIL  no flop in {args.netlist}")
    counts = collections.Counter()
    totals = collections.Counter()
    for flop in flops:
        master, pins = cells[flop]
        output = pins.get("QN") or pins.get("Q")
        unit = flop.split(".")[0]
        totals[unit] += 1
        if output and feeds_back(cells, drivers, flop, output):
            counts[unit] += 1
    print(f"{'unit':<10} {'registers':>9} {'recirculating':>13}")
    for unit in sorted(totals):
        print(f"{unit:<10} {totals[unit]:>9} {counts[unit]:>13}")
    print(f"{'all':<10} {sum(totals.values()):>9} {sum(counts.values()):>13}")


if __name__ == "__main__":
    sys.exit(main())
