#!/usr/bin/env python3
"""Copy a flat netlist, leaving out cells without pins and chosen ports."""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"netlist_copy: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[],
                        help="an output port that becomes an internal wire")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()

    # module header
    header = re.search(r"^module\s+" + re.escape(arguments.top) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        fail(f"no module {arguments.top} in {arguments.netlist}")
    if len(re.findall(r"^module\s", text, re.M)) != 1:
        fail(f"{arguments.netlist} is not flat")
    ports = [port.strip() for port in header.group(1).split(",")]
    for port in arguments.remove_port:
        if port not in ports:
            fail(f"port {port} is not in the header of {arguments.top}")
        ports.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]

    # port declarations
    for port in arguments.remove_port:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[\d+:\d+\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
        text, count = declaration.subn(r"\1wire\2", text)
        if count != 1:
            fail(f"port {port} has {count} output declarations")

    # physical cells: taps, fill and the like
    empty = re.compile(r"^\s*[A-Za-z_][\w$]*\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(\s*\)\s*;\n", re.M)
    text, dropped = empty.subn("", text)

    with open(arguments.output, "w") as target:
        target.write(text)
    print(f"netlist_copy: {arguments.output}, {dropped} cells without pins left out, "
          f"ports removed: {' '.join(arguments.remove_port) or 'none'}")


if __name__ == "__main__":
    main()
