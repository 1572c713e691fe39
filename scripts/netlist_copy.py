#!/usr/bin/env python3
"""Copy a flat netlist, leaving out cells without pins and chosen ports."""

import argparse
import gzip
import re
import sys


def fail(message):
    sys.exit(f"netlist_copy: {message}")


INSTANCE = re.compile(r"^(\s*)([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
# cells that pass a value on, unchanged or inverted
FOLLOW = re.compile(r"^(BUF|HB|INV|CKINV)")
# enable cones larger than these are not compared, and their group fails
CONE_NETS = 5000
CONE_VARIABLES = 16


def read_functions(paths):
    """Output pin functions of each cell, by name without its flavour."""
    functions = {}
    for path in paths:
        with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as handle:
            cell = pin = None
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cell = re.sub(r"_ASAP7_75t_\w+$", "", found.group(1))
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and cell and pin:
                    functions.setdefault(cell, {})[pin] = found.group(1)
    return functions


def instances(text):
    found = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(2), match.group(3).lstrip("\\"), match.group(4)
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        found[name] = (master, {pin: net.strip() for pin, net in PIN.findall(body)}, match)
    return found


def regate(text, synthesised, functions):
    """Hang each gated flop on the slice gate that synthesis gave it again.

    After placement the flow hands flops of one gate group to the nearest
    slice. This is a function of the layout only if every gate of a group
    takes the same clock, enable and scan enable, which is checked here by
    following the clock and scan enable back through buffers to their source
    nets, and by comparing the enables as logic functions.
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

    # Timing repair can copy or rebuild an enable's logic for a far slice,
    # so two enables are compared as functions of the nets where their cones
    # meet or end (registers, ports, cells of unknown function). Equal there,
    # they are equal in the circuit.
    def inputs_of(net):
        driver = drivers.get(net)
        if driver is None:
            return None
        master, pins, _ = design[driver]
        cell = functions.get(re.sub(r"_ASAP7_75t_\w+$", "", master))
        if not cell or "CLK" in pins:
            return None
        output = [pin for pin in cell if pins.get(pin) == net]
        if len(output) != 1:
            return None
        return cell[output[0]], {pin: value for pin, value in pins.items() if pin not in cell}

    def cone(net):
        seen = set()
        stack = [net]
        while stack and len(seen) < CONE_NETS:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            found = inputs_of(net)
            if found:
                stack.extend(found[1].values())
        return seen

    def same_function(first, second):
        if first == second:
            return True
        shared = cone(first) & cone(second)
        variables = {}
        values = {}

        def leaves(net, top):
            if net in variables or net in values:
                return
            found = None if (net in shared and not top) else inputs_of(net)
            if found is None:
                variables[net] = None
                return
            for value in found[1].values():
                leaves(value, False)

        leaves(first, True)
        leaves(second, True)
        if len(variables) > CONE_VARIABLES:
            return False
        size = 1 << len(variables)
        mask = (1 << size) - 1
        for index, net in enumerate(variables):
            pattern = 0
            for row in range(size):
                if row >> index & 1:
                    pattern |= 1 << row
            values[net] = pattern

        def value(net):
            if net not in values:
                expression, pins = inputs_of(net)
                python = re.sub(r"[A-Za-z_]\w*", lambda name: f"pin[{name.group(0)!r}]", expression)
                python = python.replace("!", "~").replace("*", "&").replace("+", "|")
                values[net] = eval(python, {}, {"pin": {pin: value(value_net) for pin, value_net in pins.items()}}) & mask
            return values[net]

        return value(first) == value(second)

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
    for gate in sorted(set(flop_gate.values())):
        if gate not in design:
            fail(f"clock gate {gate} of synthesis is not in the layout")
        master, pins, _ = design[gate]
        group = re.sub(r"\.g_slice\[\d+\]\.u_icg$", "", gate)
        groups.setdefault(group, []).append((source(pins["CLK"]), pins["ENA"], source(pins["SE"])))
    unequal = [group for group, inputs in groups.items()
               if any(clock != inputs[0][0] or scan != inputs[0][2] or not same_function(inputs[0][1], enable)
                      for clock, enable, scan in inputs[1:])]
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
    parser.add_argument("--liberty", action="append", default=[],
                        help="a cell library whose functions the enables of one gate group are compared by")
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
        text, moved, groups = regate(text, arguments.gates_of, read_functions(arguments.liberty))
        regated = f", {moved} flops back on their gate of synthesis, {groups} gate groups with equal inputs"

    with open(arguments.output, "w") as target:
        target.write(text)
    print(f"netlist_copy: {arguments.output}, {dropped} cells without pins left out, "
          f"ports removed: {' '.join(arguments.remove_port) or 'none'}{regated}")


if __name__ == "__main__":
    main()
