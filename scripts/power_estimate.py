#!/usr/bin/env python3
"""Expected saving of the clock gates, by gate group, from the flops' clock energy and each gate's enable duty."""

import argparse
import collections
import csv
import re
import sys

FREQUENCY_MHZ = {"clk_f": 1062.5, "clk_h": 531.25, "clk_q": 265.625}
VOLTS = 0.7
# clock slew at the flops, about what the trees give at TT
SLEW_PS = 20.0
# clock wire of a leaf cluster, a flop's share (fF), as global routing
# gives for the gated clusters
WIRE_FF = 0.3


def cell_block(text, cell):
    start = text.find(f"cell ({cell})")
    if start < 0:
        sys.exit(f"FAIL  no cell {cell} in the library")
    end = text.find("\n  cell (", start + 1)
    return text[start:end if end > 0 else len(text)]


def pin_block(block, pin):
    start = block.find(f"pin ({pin})")
    if start < 0:
        sys.exit(f"FAIL  no pin {pin}")
    depth = 0
    for index in range(block.index("{", start), len(block)):
        depth += {"{": 1, "}": -1}.get(block[index], 0)
        if depth == 0:
            return block[start:index]
    sys.exit(f"FAIL  pin {pin} does not close")


def clock_energy_fj(text, cell, pin):
    """Internal energy of one full clock cycle at the pin (rise and fall), averaged over the states, from VDD."""
    group = pin_block(cell_block(text, cell), pin)
    totals = []
    for power in re.finditer(r"internal_power \(\) \{(.*?)\n      \}", group, re.S):
        body = power.group(1)
        if "related_pg_pin : VDD" not in body:
            continue
        energy = 0.0
        for kind in ("rise_power", "fall_power"):
            match = re.search(kind + r" \((\w+)\) \{(.*?)\}", body, re.S)
            if not match:
                sys.exit(f"FAIL  {cell}/{pin}: no {kind}")
            values = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", match.group(2).split("values")[1])]
            if match.group(1) == "scalar":
                energy += values[0]
            else:
                slews = [float(value) for value in re.search(r'index_1 \("([^"]*)"\)', match.group(2)).group(1).split(",")]
                energy += min(zip(slews, values), key=lambda pair: abs(pair[0] - SLEW_PS))[1]
        totals.append(energy)
    if not totals:
        sys.exit(f"FAIL  {cell}/{pin}: no internal power from VDD")
    capacitance = float(re.search(r"\n\s*capacitance : ([0-9.]+)", group).group(1))
    return sum(totals) / len(totals), capacitance


def gate_loads(netlist):
    """Flops behind each gate slice of the synthesised netlist, by gate group."""
    text = open(netlist).read()
    drivers = {}
    clocks = collections.Counter()
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, pins = match.groups()
        connections = dict(re.findall(r"\.(\w+)\(([^()]*)\)", pins))
        if cell.startswith("ICG"):
            group = re.sub(r"\.g_slice\[\d+\]\.u_icg$", "", name.lstrip("\\"))
            drivers[connections["GCLK"].strip()] = group
        elif cell.startswith(("DFF", "SDF")):
            clocks[connections["CLK"].strip()] += 1
    if not drivers:
        sys.exit("FAIL  no clock gate in the netlist")
    loads = collections.Counter()
    slices = collections.Counter()
    for net, group in drivers.items():
        loads[group] += clocks[net]
        slices[group] += 1
    return loads, slices


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--duty", required=True, help="gate duty table of the workload run")
    parser.add_argument("--netlist", required=True, help="synthesised netlist")
    parser.add_argument("--seq-lib", required=True, help="TT Liberty of the flops")
    parser.add_argument("--gate-lib", required=True, help="TT Liberty of the clock gates")
    parser.add_argument("--flop", default="DFFHQNx1_ASAP7_75t_L")
    parser.add_argument("--gate", default="ICGx5_ASAP7_75t_SL")
    args = parser.parse_args()

    flop_fj, flop_ff = clock_energy_fj(open(args.seq_lib).read(), args.flop, "CLK")
    gate_fj, gate_ff = clock_energy_fj(open(args.gate_lib).read(), args.gate, "CLK")
    # a cycle charges and discharges the pin and its wire once
    flop_cycle_fj = flop_fj + (flop_ff + WIRE_FF) * VOLTS ** 2
    gate_cycle_fj = gate_fj + gate_ff * VOLTS ** 2
    loads, slices = gate_loads(args.netlist)

    rows = []
    with open(args.duty) as handle:
        for row in csv.DictReader(handle):
            group = row["gate"]
            if group not in loads:
                sys.exit(f"FAIL  gate {group} of the duty table is not in the netlist")
            duty = float(row["open_duty"])
            megahertz = FREQUENCY_MHZ[row["clock"]]
            saved = loads[group] * (1.0 - duty) * flop_cycle_fj * megahertz * 1e-6
            cost = slices[group] * gate_cycle_fj * megahertz * 1e-6
            rows.append((group, row["clock"], slices[group], loads[group], duty, saved, cost))
    if len(rows) != len(loads):
        missing = sorted(set(loads) - {row[0] for row in rows})
        sys.exit(f"FAIL  {len(missing)} gates of the netlist have no duty, such as {missing[0]}")

    print(f"flop {args.flop}: {flop_fj:.3f} fJ inside and {flop_ff:.3f} fF a clock cycle, "
          f"{flop_cycle_fj:.3f} fJ with {WIRE_FF} fF of wire")
    print(f"gate {args.gate}: {gate_fj:.3f} fJ inside and {gate_ff:.3f} fF, {gate_cycle_fj:.3f} fJ")
    units = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
    for group, clock, count, bits, duty, saved, cost in rows:
        unit = group.split(".")[0] + " " + clock
        units[unit][0] += count
        units[unit][1] += bits
        units[unit][2] += bits * duty
        units[unit][3] += saved
        units[unit][4] += cost
    print(f"{'unit and clock':<16} {'slices':>6} {'bits':>6} {'duty':>6} {'saved mW':>9} {'gates mW':>9}")
    total = [0, 0, 0.0, 0.0, 0.0]
    for unit in sorted(units):
        count, bits, weighted, saved, cost = units[unit]
        print(f"{unit:<16} {count:>6} {bits:>6} {weighted / bits:>6.1%} {saved:>9.2f} {cost:>9.2f}")
        total = [a + b for a, b in zip(total, units[unit])]
    print(f"{'all':<16} {total[0]:>6} {total[1]:>6} {total[2] / total[1]:>6.1%} {total[3]:>9.2f} {total[4]:>9.2f}")
    print(f"expected clock and flop saving {total[3] - total[4]:.2f} mW at TT")


if __name__ == "__main__":
    sys.exit(main())
