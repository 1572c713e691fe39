#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist from scan_out back to scan_in."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}


def fail(message):
    sys.exit(f"scan_chains: {message}")


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    driver = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = dict(PIN.findall(body))
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                if net in driver:
                    fail(f"net {net} has two drivers")
                driver[net] = (cell, name, pins)
    return driver


def trace(driver, chain, width):
    net = f"scan_out[{chain}]" if width > 1 else "scan_out"
    flops = []
    inversions = 0
    latches = 0
    seen = set()
    while True:
        if net == f"scan_in[{chain}]":
            break
        if net in seen:
            fail(f"chain {chain} loops at net {net}")
        seen.add(net)
        if net not in driver:
            fail(f"chain {chain} stops at net {net}, which no cell drives")
        cell, name, pins = driver[net]
        if cell.startswith("SDFH"):
            flops.append(name)
            inversions += 1
            net = pins["SI"]
        elif cell.startswith("DLL") or cell.startswith("DHL"):
            latches += 1
            net = pins["D"]
        elif cell.startswith("BUF") or cell.startswith("HB"):
            net = pins["A"]
        elif cell.startswith(("INV", "CKINV")):
            inversions += 1
            net = pins["A"]
        else:
            fail(f"chain {chain} meets {cell} {name} at net {net}")
    return len(flops), inversions % 2, latches


def stitch_report(path):
    lengths = {}
    with open(path) as log:
        for line in log:
            match = re.match(r"stitch: chain (\d+) has (\d+) flops", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    if not lengths:
        fail(f"no chain lengths in {path}")
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output", help="one line a chain, {invert, length} in hexadecimal")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--report", help="the stitch log, whose lengths must agree")
    arguments = parser.parse_args()

    driver = read_netlist(arguments.netlist)
    reported = stitch_report(arguments.report) if arguments.report else None
    if reported is not None and sorted(reported) != list(range(arguments.chains)):
        fail(f"the stitch log lists chains {sorted(reported)}")

    lines = []
    total = 0
    for chain in range(arguments.chains):
        length, invert, latches = trace(driver, chain, arguments.chains)
        if length == 0:
            fail(f"chain {chain} holds no scan flop")
        if reported is not None and reported[chain] != length:
            fail(f"chain {chain} has {length} flops, the stitch log says {reported[chain]}")
        print(f"chain {chain:2d}: {length} flops, {latches} lockup latches, "
              f"{'inverted' if invert else 'same polarity'} at scan_out")
        lines.append(f"{(invert << 31) | length:08x}")
        total += length
    print(f"{total} scan flops in {arguments.chains} chains")
    with open(arguments.output, "w") as target:
        target.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
