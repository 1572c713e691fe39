#!/usr/bin/env python3
"""Judge the scan chain plan of a stitched DEF by where its flops stand."""

import argparse
import re
import sys

from scan_chains import OUTPUT_PINS

ENTRY = re.compile(r"^\s*- (\S+)(.*?);\s*$", re.M | re.S)
PLACE = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def fail(message):
    sys.exit(f"scan_plan: {message}")


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
    if not match:
        fail(f"no {name} section")
    return match.group(1)


def read_def(path):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        fail(str(error))
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"{path} gives no database units")
    scale = int(units.group(1))

    cells = {}
    for name, body in ENTRY.findall(section(text, "COMPONENTS")):
        place = PLACE.search(body)
        master = body.split()[0]
        cells[name] = (master, (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None)

    pins = {}
    for name, body in ENTRY.findall(section(text, "PINS")):
        place = PLACE.search(body)
        if place:
            pins[name] = (int(place.group(1)) / scale, int(place.group(2)) / scale)

    nets = {}
    for name, body in ENTRY.findall(section(text, "NETS")):
        nets[name] = CONNECTION.findall(body.split(" + ")[0])
    return cells, pins, nets


class Design:
    def __init__(self, path):
        self.cells, self.pins, self.nets = read_def(path)
        self.net_of = {}
        self.driver = {}
        for net, connections in self.nets.items():
            for inst, pin in connections:
                self.net_of[(inst, pin)] = net
                if inst == "PIN" or pin in OUTPUT_PINS:
                    self.driver[net] = (inst, pin)

    def master(self, inst):
        return self.cells[inst][0]

    def location(self, inst):
        place = self.cells[inst][1]
        if place is None:
            fail(f"{inst} is not placed")
        return place

    def clock(self, flop):
        """The clock net of a flop and the cell or port at its tree's root."""
        net = self.net_of.get((flop, "CLK"))
        if net is None:
            fail(f"{flop} has no clock net")
        leaf = net
        while True:
            if net not in self.driver:
                fail(f"clock net {net} of {flop} has no driver")
            inst, pin = self.driver[net]
            if inst == "PIN":
                return leaf, pin
            master = self.master(inst)
            if master.startswith("ICG"):
                net = self.net_of[(inst, "CLK")]
            elif re.match(r"(BUF|INV|HB|CKINV)", master):
                net = self.net_of[(inst, "A")]
            else:
                return leaf, inst

    def chain(self, index, width):
        """The flops and latches from scan_in to scan_out, in shift order."""
        suffix = f"[{index}]" if width > 1 else ""
        net = self.net_of.get(("PIN", f"scan_in{suffix}"))
        if net is None:
            fail(f"no net on scan_in{suffix}")
        elements = []
        seen = set()
        while True:
            if net in seen:
                fail(f"chain {index} loops at net {net}")
            seen.add(net)
            sinks = [inst for inst, pin in self.nets[net]
                     if inst != "PIN" and ((pin == "SI" and self.master(inst).startswith("SDFH"))
                                           or (pin == "D" and self.master(inst).startswith(("DLL", "DHL"))))]
            if not sinks:
                break
            if len(sinks) > 1:
                fail(f"chain {index} forks at net {net}")
            inst = sinks[0]
            elements.append(inst)
            net = self.net_of.get((inst, "QN" if self.master(inst).startswith("SDFH") else "Q"))
            if net is None:
                fail(f"chain {index} stops at {inst}, whose output is open")

        out_net = self.net_of.get(("PIN", f"scan_out{suffix}"))
        buffer = self.driver.get(out_net, ("PIN", ""))[0]
        if buffer == "PIN" or self.net_of.get((buffer, "A")) != net:
            fail(f"chain {index} ends at net {net}, which does not reach scan_out{suffix}")
        if not elements:
            fail(f"chain {index} holds no scan flop")
        return elements, self.pins[f"scan_in{suffix}"], self.pins[f"scan_out{suffix}"]


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def judge(design, index, width, long_hop):
    elements, scan_in, scan_out = design.chain(index, width)
    flops = [inst for inst in elements if design.master(inst).startswith("SDFH")]
    latches = len(elements) - len(flops)
    wire = 0.0
    place = scan_in
    for inst in elements:
        wire += distance(place, design.location(inst))
        place = design.location(inst)
    wire += distance(place, scan_out)

    cross_gate = 0
    cross_tree = 0
    unlatched = 0
    longest = 0.0
    long_hops = 0
    previous = None
    latched = False
    for inst in elements:
        if inst not in flops:
            latched = True
            continue
        leaf, root = design.clock(inst)
        if previous is not None:
            previous_inst, previous_leaf, previous_root = previous
            if root != previous_root:
                cross_tree += 1
                unlatched += not latched
            else:
                cross_gate += leaf != previous_leaf
                hop = distance(design.location(previous_inst), design.location(inst))
                longest = max(longest, hop)
                long_hops += hop > long_hop
        previous = (inst, leaf, root)
        latched = False

    return {
        "length": len(flops),
        "start": distance(scan_in, design.location(flops[0])),
        "end": distance(design.location(flops[-1]), scan_out),
        "wire": wire,
        "latches": latches,
        "cross_gate": cross_gate,
        "cross_tree": cross_tree,
        "unlatched": unlatched,
        "longest": longest,
        "long_hops": long_hops,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="a stitched DEF, such as 3_2_stitch.def")
    parser.add_argument("--max-start-um", type=float,
                        help="fail if a chain's first flop stands farther than this from its scan_in pin")
    parser.add_argument("--long-hop-um", type=float, default=30.0,
                        help="count unlatched hops within a tree longer than this (default 30)")
    arguments = parser.parse_args()

    design = Design(arguments.def_file)
    width = len([name for name in design.pins if re.fullmatch(r"scan_in(\[\d+\])?", name)])
    if width == 0:
        fail(f"{arguments.def_file} has no scan_in pin")

    rows = [judge(design, index, width, arguments.long_hop_um) for index in range(width)]
    print("chain  flops  start um  end um  SI wire um  latches  cross-gate  cross-tree  longest in-tree hop um  long hops")
    for index, row in enumerate(rows):
        print(f"{index:5d}  {row['length']:5d}  {row['start']:8.1f}  {row['end']:6.1f}  {row['wire']:10.1f}  "
              f"{row['latches']:7d}  {row['cross_gate']:10d}  {row['cross_tree']:10d}  {row['longest']:22.1f}  "
              f"{row['long_hops']:9d}")
    lengths = [row["length"] for row in rows]
    print(f"total  {sum(lengths):5d}  {max(row['start'] for row in rows):8.1f}  "
          f"{max(row['end'] for row in rows):6.1f}  {sum(row['wire'] for row in rows):10.1f}  "
          f"{sum(row['latches'] for row in rows):7d}  {sum(row['cross_gate'] for row in rows):10d}  "
          f"{sum(row['cross_tree'] for row in rows):10d}  {max(row['longest'] for row in rows):22.1f}  "
          f"{sum(row['long_hops'] for row in rows):9d}")
    print(f"lengths {min(lengths)} to {max(lengths)}, the total row gives the worst start, end and hop")

    failures = []
    for index, row in enumerate(rows):
        if row["unlatched"]:
            failures.append(f"chain {index} passes between trees {row['unlatched']} times without a lockup latch")
        if arguments.max_start_um is not None and row["start"] > arguments.max_start_um:
            failures.append(f"chain {index} begins {row['start']:.1f} um from its scan_in pin "
                            f"(limit {arguments.max_start_um:g} um)")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
