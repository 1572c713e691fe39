#!/usr/bin/env python3
"""Compares the port timing of the Liberty models in the parent harness with the block's own timing on the routed netlist."""

import argparse
import os
import re
import sys

TOLERANCE_PS = 2.0

INTERFACES = {
    "func": ("fc_", "ib_", "dsc_", "ring_"),
    "shift": ("fc_", "ib_", "dsc_", "ring_", "scan_", "rst_", "clk_"),
}

# ports that a mode does not compare, each with its reason
LEFT_OUT = {
    "func": [
        (r"scan_(in|out)\[\d+\]", "scan ports, compared in shift mode"),
        (r"scan_en|test_mode", "held at 0 by case analysis"),
        (r"rst_n|rst_ring_n", "asynchronous resets with no interface budget; the model keeps the block's bound into the first synchroniser stage"),
        (r"VDD|VSS", "supply"),
    ],
    "shift": [
        (r"scan_en|test_mode", "held at 1 by case analysis"),
        (r"VDD|VSS", "supply"),
    ],
}

# Differences beyond the tolerance that have a reason. Each is allowed only
# in the pessimistic direction and up to its bound.
EXPLAINED = [
    ("func", ("fc_", "dsc_"), "input", ("setup", "hold"), 10.0,
     "Inside the block the forwarded clock and the port registers' clock share the path from the clk_f pin through the "
     "divider, and the block's timing credits the common-path pessimism on it. The model relates the ports to the clk_f "
     "pin, so the parent cannot credit it and sees these inputs tighter by that amount."),
]

# figure, and the direction in which a larger value is pessimistic
FIGURES = {
    ("input", "setup"): ("latest arrival allowed", -1),
    ("input", "hold"): ("earliest arrival allowed", +1),
    ("output", "setup"): ("latest clock to output", +1),
    ("output", "hold"): ("earliest clock to output", -1),
    ("clock", "early"): ("forwarded clock, early", 0),
    ("clock", "late"): ("forwarded clock, late", 0),
}


class Failures:
    def __init__(self):
        self.items = []

    def add(self, text):
        print("FAIL  " + text)
        self.items.append(text)


def read_report(path, mode, corner, failures):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        failures.add(f"cannot read {path} ({error.strerror})")
        return None
    figures = {}
    done = False
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if number == 1 and fields == ["corner", corner] or number == 2 and fields == ["mode", mode]:
            continue
        if number <= 2:
            failures.add(f"{path}:{number} is '{line}', not the header of {mode} at {corner}")
            return None
        try:
            if fields[0] in ("input", "output") and len(fields) == 5 and fields[2] in ("setup", "hold"):
                figures[(fields[1], fields[0], fields[2])] = float(fields[3])
            elif fields[0] == "clock" and len(fields) == 4:
                figures[(fields[1], "clock", "early")] = float(fields[2])
                figures[(fields[1], "clock", "late")] = float(fields[3])
            elif fields[0] == "unconstrained" and len(fields) == 3:
                figures[(fields[1], None, fields[2])] = None
            elif fields == ["done"]:
                done = True
            else:
                raise ValueError
        except (ValueError, IndexError):
            failures.add(f"{path}:{number} not understood: {line}")
    if not done:
        failures.add(f"{path} has no closing 'done' line")
        return None
    return figures


def interface_of(port, mode):
    for pattern, reason in LEFT_OUT[mode]:
        if re.fullmatch(pattern, port):
            return None, reason
    for prefix in INTERFACES[mode]:
        if port.startswith(prefix):
            return prefix, None
    return None, "in no interface"


def compare(run, directory, tolerance, failures):
    mode, corner = run.split("_")
    block = read_report(os.path.join(directory, f"block_{run}.txt"), mode, corner, failures)
    model = read_report(os.path.join(directory, f"model_{run}.txt"), mode, corner, failures)
    if block is None or model is None:
        return []

    ports = {key[0] for key in block} | {key[0] for key in model}
    groups = {}
    left_out = {}
    for port in sorted(ports):
        interface, reason = interface_of(port, mode)
        if interface is None:
            if reason == "in no interface":
                failures.add(f"{run}: port {port} is in no interface and has no reason to be left out")
            left_out.setdefault(reason, []).append(port)
            continue
        keys = {key[1:] for key in list(block) + list(model) if key[0] == port}
        constrained = {key for key in keys if key[0] is not None}
        for check in ("setup", "hold"):
            if (None, check) in keys and any(key[1] == check for key in constrained):
                failures.add(f"{run}: {port} {check} is timed on one side only")
        for kind, check in sorted(constrained):
            block_value = block.get((port, kind, check))
            model_value = model.get((port, kind, check))
            if block_value is None or model_value is None:
                failures.add(f"{run}: {port} {kind} {check} is missing on the {'block' if block_value is None else 'model'} side")
                continue
            groups.setdefault((interface, kind, check), []).append((port, block_value, model_value))
    for reason, names in left_out.items():
        print(f"note  {run}: {len(names)} ports left out ({reason}): {', '.join(names[:6])}{' ...' if len(names) > 6 else ''}")

    rows = []
    for (interface, kind, check), items in sorted(groups.items()):
        name, pessimistic = FIGURES[(kind, check)]
        worst = min if pessimistic < 0 or check == "early" else max
        block_worst = worst(value for _, value, _ in items)
        model_worst = worst(value for _, _, value in items)
        port, block_value, model_value = max(items, key=lambda item: abs(item[2] - item[1]))
        difference = model_value - block_value
        state = "agrees"
        if abs(difference) > tolerance:
            reason = next((entry for entry in EXPLAINED if entry[0] == mode and interface in entry[1]
                           and entry[2] == kind and check in entry[3]), None)
            signs = {(item[2] - item[1]) * pessimistic for item in items if abs(item[2] - item[1]) > tolerance}
            if reason is None:
                failures.add(f"{run}: {interface} {name}: {port} differs by {difference:+.1f} ps, beyond {tolerance} ps, with no reason")
                state = "FAIL"
            elif min(signs) < 0:
                failures.add(f"{run}: {interface} {name}: the model is optimistic at some port, against its reason")
                state = "FAIL"
            elif abs(difference) > reason[4]:
                failures.add(f"{run}: {interface} {name}: {port} differs by {difference:+.1f} ps, beyond the {reason[4]} ps of its reason")
                state = "FAIL"
            else:
                state = f"explained ({EXPLAINED.index(reason) + 1})"
        rows.append([mode, corner, f"``{interface}``", name, str(len(items)), f"{block_worst:.1f}", f"{model_worst:.1f}",
                     f"{difference:+.1f} ({port})", state])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the block_ and model_ reports")
    parser.add_argument("--run", action="append", required=True, metavar="MODE_CORNER")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS, help="ps")
    parser.add_argument("--out", required=True, help="reStructuredText table to write")
    args = parser.parse_args()

    failures = Failures()
    rows = []
    for run in args.run:
        if not re.fullmatch(r"(func|shift)_(SS|FF)", run):
            failures.add(f"run {run} is not MODE_CORNER of func or shift at SS or FF")
            continue
        rows += compare(run, args.dir, args.tolerance, failures)
    if not rows:
        failures.add("nothing was compared")

    header = ["mode", "corner", "ports", "figure", "count", "block", "model", "largest difference", "state"]
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    for row in [header] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)))

    title = "Timing models against the block"
    lines = [title, "=" * len(title), "",
             f"Port timing in ps from the launching clock edge at its source pin, worst over the ports of each group, "
             f"from the block's own SDC on the routed netlist and from the parent harness on the models. "
             f"Tolerance {args.tolerance} ps.", "",
             ".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines.extend("     - " + cell for cell in row[1:])
    lines.append("")
    for number, entry in enumerate(EXPLAINED, 1):
        lines.append(f"({number}) {entry[5]}")
        lines.append("")
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))

    if failures.items:
        print(f"check_view_timing: {len(failures.items)} failed")
        return 1
    print(f"check_view_timing: {len(rows)} groups within {args.tolerance} ps or explained, table in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
