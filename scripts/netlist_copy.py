#!/usr/bin/env python3
"""Copy a flat netlist, leaving out cells without pins and chosen ports."""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"netlist_copy: {message}")


INSTANCE = re.compile(r"^(\s*)([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
# cells that pass a value on, unchanged or inverted
FOLLOW = re.compile(r"^(BUF|HB|INV|CKINV)")
# a logic cell's function, without its size and flavour
CELL_FUNCTION = re.compile(r"^([A-Z][A-Za-z0-9]*?)x(?:p?\d+)(?:f|DC)?_ASAP7_75t_(?:L|SL|R)$")


def instances(text):
    found = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(2), match.group(3).lstrip("\\"), match.group(4)
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        found[name] = (master, {pin: net.strip() for pin, net in PIN.findall(body)}, match)
    return found


def regate(text, synthesised):
    """Hang each gated flop on the slice gate that synthesis gave it again.

    After placement the flow hands flops of one gate group to the nearest
    slice. This is a function of the layout only if every gate of a group
    takes the same clock, enable and scan enable, which is checked here by
    following each input back through buffers to its source net.
    """
    design = instances(text)
    drivers = {}
    for name, (master, pins, _) in design.items():
        for pin in ("Y", "GCLK", "QN", "Q"):
            if pin in pins:
                drivers[pins[pin]] = name

    def source(net):
        inverted = False
        seen = 0
        while net in drivers and FOLLOW.match(design[drivers[net]][0]) and seen < 200:
            inverted ^= "INV" in design[drivers[net]][0]
            net = design[drivers[net]][1]["A"]
            seen += 1
        return net, inverted

    # Timing repair can clone an enable's logic gate for a far slice. Such a
    # clone is the same function, at any size, of the same sources, so a
    # net is named by its gate's function and inputs, down to a register,
    # port or constant.
    keys = {}

    def key(net, depth=0):
        net, inverted = source(net)
        if net not in keys:
            driver = drivers.get(net)
            function = CELL_FUNCTION.match(design[driver][0]) if driver else None
            if function is None or depth > 20 or "CLK" in design[driver][1]:
                keys[net] = net
            else:
                master, pins, _ = design[driver]
                inputs = tuple(sorted((pin, key(value, depth + 1)) for pin, value in pins.items()
                                      if pin not in ("Y", "YN", "CON", "SN")))
                keys[net] = (function.group(1), inputs)
        return keys[net], inverted

    gate_of = {}
    for name, (master, pins, _) in instances(open(synthesised).read()).items():
        if master.startswith("ICG"):
            gate_of[pins["GCLK"]] = name
    flop_gate = {}
    for name, (master, pins, _) in instances(open(synthesised).read()).items():
        if "CLK" in pins and pins["CLK"] in gate_of and not master.startswith("ICG"):
            flop_gate[name] = gate_of[pins["CLK"]]
    if not flop_gate:
        fail(f"no gated flop in {synthesised}")

    groups = {}
    for gate in set(flop_gate.values()):
        if gate not in design:
            fail(f"clock gate {gate} of synthesis is not in the layout")
        master, pins, _ = design[gate]
        group = re.sub(r"\.g_slice\[\d+\]\.u_icg$", "", gate)
        inputs = (source(pins["CLK"]), key(pins["ENA"]), source(pins["SE"]))
        groups.setdefault(group, set()).add(inputs)
    unequal = [group for group, inputs in groups.items() if len(inputs) != 1]
    if unequal:
        fail(f"{len(unequal)} gate groups whose slices take different clock, enable or scan enable, such as {unequal[0]}")

    edits = []
    moved = 0
    for flop, gate in flop_gate.items():
        if flop not in design:
            fail(f"gated flop {flop} of synthesis is not in the layout")
        master, pins, match = design[flop]
        wanted = design[gate][1]["GCLK"]
        if pins["CLK"] != wanted:
            body = re.sub(r"\.CLK\([^()]*\)", f".CLK({wanted})", match.group(4))
            edits.append((match.start(4), match.end(4), body))
            moved += 1
    for start, end, body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]
    return text, moved, len(groups)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[],
                        help="an output port that becomes an internal wire")
    parser.add_argument("--gates-of", help="synthesised netlist whose slice gates the gated flops take again")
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

    regated = ""
    if arguments.gates_of:
        text, moved, groups = regate(text, arguments.gates_of)
        regated = f", {moved} flops back on their gate of synthesis, {groups} gate groups with equal inputs"

    with open(arguments.output, "w") as target:
        target.write(text)
    print(f"netlist_copy: {arguments.output}, {dropped} cells without pins left out, "
          f"ports removed: {' '.join(arguments.remove_port) or 'none'}{regated}")


if __name__ == "__main__":
    main()
