#!/usr/bin/env python3
"""Figures of one sign-off run and its layout, as plain text tables for a run record."""

import argparse
import collections
import hashlib
import json
import math
import os
import re
import sys

MODES = ("func", "shift")
INTERFACES = {"fc_": "clk_h_fwd", "ib_": "clk_f", "dsc_": "clk_q_fwd", "ring_": "clk_ring", "scan_": "clk_f"}
RESET_PORT = re.compile(r"rst_")
RING_CLOCKS = ("clk_ring", "clk_ring_pin")
BASE_CLOCK = "clk_f"
ESCAPE = re.compile(r"\\(.)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

POWER_FIGURES = ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "cell_power_mw")
CELL_FIGURES = ("synth_cells", "placed_cells", "cell_area_um2", "utilisation_pct", "ir_drop_pct", "clock_slew_ps")

FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"fake(ram|regfile)")
FLOP = re.compile(r"(DFF|SDF|DLL|DHL)")
CLOCK_GATE = re.compile(r"ICG")
BUFFER = re.compile(r"(BUF|HB|INV|CKINV)")
CLOCK_NAME = re.compile(r"(^clkbuf_|_delay|_chain|^divider_clock|^scan_lockup_)")
HOLD_BUFFER = re.compile(r"hold\d+$")
CLOCK_MUX = re.compile(r"^(u_clkrst\.u_clk_\w+_mux|u_ring_clk_mux)\.")
KINDS = ("clock network", "hold buffers", "spares", "flops", "other logic")

REPAIR_STAGES = ("3_3_repair", "4_1_cts", "4_2_timing", "4_3_shift", "5_1_grt", "5_2_route", "5_3_shift")
LOG_COUNTS = {
    "hold": re.compile(r"\[INFO RSZ-0032\] Inserted (\d+) hold buffers"),
    "setup": re.compile(r"\[INFO RSZ-0040\] Inserted (\d+) buffers"),
    "design": re.compile(r"\[INFO RSZ-0038\] Inserted (\d+) buffers in"),
    "ports": re.compile(r"\[INFO RSZ-002[78]\] Inserted (\d+) \S+ (?:in|out)put buffers"),
    "tree": re.compile(r"Total number of Buffers Inserted: (\d+)"),
    "removed": re.compile(r"\[INFO RSZ-0059\] Removed (\d+) buffers"),
}


class Missing(Exception):
    pass


def fail(message):
    raise Missing(message)


def decimal(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: {text!r} is not a number")


def ps(value_ns):
    return f"{1000.0 * value_ns:+.1f}"


def table(title, header, rows):
    lines = [title]
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    for index, row in enumerate(cells):
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines) + "\n"


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")


class Timing:
    """One mode and corner of sta.tsv."""

    def __init__(self, path):
        self.path = path
        self.paths = []
        self.sinks = {}
        self.clocks = {}
        self.ports = {}
        self.port_clock = {}
        self.exceptions = []
        self.worst = {}
        ended = False
        for number, line in enumerate(read_lines(path), 1):
            fields = line.split("\t")
            kind = fields[0]
            where = f"{path}:{number}"
            if ended:
                fail(f"{where}: rows after the end row")
            if kind == "end":
                ended = True
            elif kind == "slack":
                if len(fields) != 7:
                    fail(f"{where}: slack row with {len(fields)} fields")
                _, side, check, _, value, end, start = fields
                if side not in ("max", "min"):
                    fail(f"{where}: slack row of side {side}")
                self.paths.append((side, check, decimal(value, where), end, start))
            elif kind == "sink":
                if len(fields) != 4:
                    fail(f"{where}: sink row with {len(fields)} fields")
                self.sinks[fields[2]] = fields[1]
            elif kind == "clock":
                if len(fields) != 5:
                    fail(f"{where}: clock row with {len(fields)} fields")
                self.clocks[fields[1]] = (decimal(fields[2], where), fields[4])
            elif kind == "port":
                if len(fields) < 6 or fields[2] not in ("input", "output"):
                    fail(f"{where}: port row not understood")
                self.ports[fields[1]] = fields[2]
            elif kind == "worst":
                self.worst[fields[1]] = decimal(fields[2], where)
            elif kind == "sdc":
                self.constraint(fields[1:], where)
        if not ended:
            fail(f"{path} has no end row, so it was cut off")
        for needed, found in (("slack", self.paths), ("sink", self.sinks), ("clock", self.clocks), ("port", self.ports)):
            if not found:
                fail(f"{path} holds no {needed} rows")
        if BASE_CLOCK not in self.clocks:
            fail(f"{path} defines no {BASE_CLOCK}")
        self.internal = sorted(name for name, (_, source) in self.clocks.items()
                               if self.ports.get(source) != "output")

    def constraint(self, fields, where):
        command = fields[0]
        if command in ("set_input_delay", "set_output_delay"):
            clock = fields[fields.index("-clock") + 1].removeprefix("clocks:")
            for target in fields[-1].split():
                if not target.startswith("ports:"):
                    fail(f"{where}: {command} on {target}")
                self.port_clock.setdefault(target.removeprefix("ports:"), set()).add(clock)
        elif command == "set_multicycle_path" or (command == "set_false_path" and "-hold" not in fields):
            fail(f"{where}: {command} changes the setup budget, which the period estimate does not model")
        elif command == "set_max_delay":
            if "-through" in fields:
                fail(f"{where}: set_max_delay -through is not matched here")
            exception = {"from": set(), "to": set()}
            for side in ("from", "to"):
                if f"-{side}" in fields:
                    exception[side] = set(fields[fields.index(f"-{side}") + 1].split())
            self.exceptions.append(exception)

    def period(self, clock):
        if clock not in self.clocks:
            fail(f"{self.path}: clock {clock} is not defined")
        return self.clocks[clock][0]

    def excepted(self, start, end, launch, capture):
        def matches(objects, pin, clock):
            if not objects:
                return True
            return any(item in (f"clocks:{clock}", f"ports:{pin}", f"pins:{pin}", f"cells:{pin.rsplit('/', 1)[0]}")
                       for item in objects)

        return any(matches(exception["from"], start, launch) and matches(exception["to"], end, capture)
                   for exception in self.exceptions)


class Layout:
    """Macro clocks from the layout's measure and clock gates traced through the routed DEF."""

    def __init__(self, folder, signed_def):
        self.folder = folder
        self.signed_def = signed_def
        self.macro_clock = {}
        self.register_clock = {}
        path = os.path.join(folder, "measure", "clock_pins.SS.txt")
        for number, line in enumerate(read_lines(path), 1):
            fields = line.split()
            if len(fields) != 5 or fields[0] != "pin":
                fail(f"{path}:{number}: not understood")
            _, clock, kind, pin, _ = fields
            if kind == "macro":
                self.macro_clock.setdefault(pin.rsplit("/", 1)[0], set()).add(clock)
            else:
                self.register_clock[pin] = clock
        if not self.macro_clock:
            fail(f"{path} lists no macro clock pin")
        self.masters = None
        self.nets = None
        self.gates = {}

    def read_def(self):
        if self.masters is not None:
            return
        self.masters, self.nets = read_def(self.signed_def, with_nets=True)

    def gate_clocks(self, gate, sinks):
        if gate in self.gates:
            return self.gates[gate]
        self.read_def()
        if gate not in self.masters or not CLOCK_GATE.search(self.masters[gate]):
            fail(f"{gate} is not a clock gate of {self.signed_def}")
        found = set()
        todo = [(gate, "GCLK")]
        seen = set()
        while todo:
            inst, pin = todo.pop()
            if (inst, pin) in seen:
                continue
            seen.add((inst, pin))
            net = self.nets["pin"].get((inst, pin))
            if net is None:
                fail(f"{inst}/{pin} is on no net of the DEF")
            for load, load_pin in self.nets["net"][net]:
                if (load, load_pin) == (inst, pin):
                    continue
                clock_pin = f"{load}/{load_pin}"
                master = self.masters.get(load, "")
                if clock_pin in sinks:
                    found.add(sinks[clock_pin])
                elif load in self.macro_clock:
                    found |= self.macro_clock[load]
                elif CLOCK_GATE.search(master) and load_pin == "CLK":
                    todo.append((load, "GCLK"))
                elif BUFFER.match(master) and load_pin == "A":
                    todo.append((load, "Y"))
        if len(found) != 1:
            fail(f"clock gate {gate} reaches clocks {sorted(found) or 'none'}")
        self.gates[gate] = found.pop()
        return self.gates[gate]


def read_def(path, with_nets=False):
    masters = {}
    nets = {"pin": {}, "net": {}}
    section = None
    pending = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    with handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("END COMPONENTS"):
                section = None
                if not with_nets:
                    break
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END NETS"):
                break
            elif section == "components":
                fields = line.split()
                if len(fields) >= 3 and fields[0] == "-":
                    masters[ESCAPE.sub(r"\1", fields[1])] = fields[2]
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    pending = [ESCAPE.sub(r"\1", stripped.split()[1]), stripped[2:]]
                elif pending is not None:
                    pending[1] += " " + stripped
                if pending is not None and ("+" in pending[1] or pending[1].endswith(";")):
                    name, text = pending
                    text = text.split("+", 1)[0]
                    members = [(ESCAPE.sub(r"\1", inst), pin) for inst, pin in CONNECTION.findall(text)]
                    nets["net"][name] = members
                    for member in members:
                        nets["pin"][member] = name
                    pending = None
    if not masters:
        fail(f"{path} holds no COMPONENTS")
    if with_nets and not nets["net"]:
        fail(f"{path} holds no NETS")
    return masters, nets


class Run:
    def __init__(self, signoff, layout):
        self.signoff = signoff
        self.layout = Layout(layout, os.path.join(signoff, "layout", "final.def"))
        path = os.path.join(signoff, "report.json")
        try:
            with open(path) as handle:
                self.report = json.load(handle)
        except OSError as error:
            fail(f"cannot read {path} ({error.strerror})")
        except json.JSONDecodeError as error:
            fail(f"{path} is not JSON ({error})")
        self.figures = self.report.get("figures")
        if not isinstance(self.figures, dict):
            fail(f"{path} has no figures")
        self.timing = {}
        self.classified = {}

    def figure(self, name):
        if name not in self.figures or not isinstance(self.figures[name], (int, float)):
            fail(f"report.json has no figure {name}")
        return self.figures[name]

    def sta(self, mode, corner):
        if (mode, corner) not in self.timing:
            self.timing[mode, corner] = Timing(os.path.join(self.signoff, "timing", mode, corner, "sta.tsv"))
        return self.timing[mode, corner]

    def check_layout(self):
        top = self.report.get("top")
        inputs = self.report.get("inputs", {})
        signed = [(name, digest) for name, digest in inputs.items() if name.endswith("/6_final.def")]
        if len(signed) != 1:
            fail("report.json names no single routed DEF among its inputs")
        path = os.path.join(self.layout.folder, "6_final.def")
        digest = hashlib.sha256()
        try:
            with open(path, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 22), b""):
                    digest.update(block)
        except OSError as error:
            fail(f"cannot read {path} ({error.strerror})")
        if digest.hexdigest() != signed[0][1]:
            fail(f"{path} is not the DEF that {self.signoff} signed off ({signed[0][0]})")

        # the run records the digest when it ends, so a layout rebuilt meanwhile can match it
        self.layout.read_def()
        masters, _ = read_def(path)
        if masters != self.layout.masters:
            changed = len(masters.items() ^ self.layout.masters.items())
            fail(f"{path} and {self.layout.signed_def} differ in {changed} components")
        return top

    def clock_of(self, timing, pin):
        if pin in timing.ports:
            clocks = timing.port_clock.get(pin)
            if not clocks:
                return None
            if len(clocks) != 1:
                fail(f"{timing.path}: port {pin} is timed against {sorted(clocks)}")
            return next(iter(clocks))
        inst = pin.rsplit("/", 1)[0]
        if f"{inst}/CLK" in timing.sinks:
            return timing.sinks[f"{inst}/CLK"]
        self.layout.read_def()
        master = self.layout.masters.get(inst, "")
        macro = MACRO.match(master)
        if not macro and not (CLOCK_GATE.match(master) and pin.endswith("/ENA")):
            return None
        if len(timing.internal) == 1:
            return timing.internal[0]
        if macro:
            clocks = self.layout.macro_clock.get(inst, set())
            if len(clocks) != 1:
                fail(f"macro {inst} has clocks {sorted(clocks) or 'none'} in the layout's measure")
            return next(iter(clocks))
        return self.layout.gate_clocks(inst, timing.sinks)

    def classify(self, timing):
        """Launch and capture clock of every path of one sta.tsv."""
        if timing.path in self.classified:
            return self.classified[timing.path]
        for pin, clock in self.layout.register_clock.items():
            if pin in timing.sinks and timing.sinks[pin] != clock and len(timing.internal) > 1:
                fail(f"{pin} is on {timing.sinks[pin]} in {timing.path} but on {clock} in the layout's measure")
        rows = []
        for side, check, slack, end, start in timing.paths:
            capture = self.clock_of(timing, end)
            launch = self.clock_of(timing, start)
            excepted = timing.excepted(start, end, launch, capture)
            if launch is None and not excepted:
                fail(f"{timing.path}: no launch clock for {start}")
            if capture is None and not excepted:
                fail(f"{timing.path}: no capture clock for {end}")
            rows.append({"side": side, "check": check, "slack": slack, "end": end, "start": start,
                         "launch": launch, "capture": capture, "excepted": excepted})
        self.classified[timing.path] = rows
        return rows


def unit(pin, ports):
    if pin in ports:
        return "port"
    inst = pin.rsplit("/", 1)[0]
    return inst.split(".", 1)[0] if "." in inst else "top"


def interface(port):
    for prefix in INTERFACES:
        if port.startswith(prefix):
            return prefix
    return None


def setup_by_clock(run, out):
    for mode in MODES:
        timing = run.sta(mode, "SS")
        rows = run.classify(timing)
        worst = collections.defaultdict(lambda: [math.inf, 0])
        for row in rows:
            if row["side"] != "max":
                continue
            key = row["capture"] or "no clock (set_max_delay)"
            worst[key][0] = min(worst[key][0], row["slack"])
            worst[key][1] += 1
        if not worst:
            fail(f"{timing.path} holds no setup path")
        overall = min(value for value, _ in worst.values())
        expected = run.figure(f"setup_slack_{mode}_SS_ns")
        if abs(overall - expected) > 5e-7 or abs(overall - timing.worst.get("max", math.nan)) > 5e-7:
            fail(f"worst {mode} SS setup slack {overall} differs from report.json ({expected}) or the worst row")
        out.append(table(f"Worst setup slack by capture clock, {mode} mode, SS",
                         ["capture clock", "worst slack (ps)", "ends"],
                         [[clock, ps(value), count] for clock, (value, count) in sorted(worst.items())]))
        out.append(f"{mode} SS worst {ps(overall)} ps equals report.json setup_slack_{mode}_SS_ns.\n")



def slack_by_clock(run, out):
    for corner in ("SS", "FF"):
        timing = run.sta("func", corner)
        worst = collections.defaultdict(lambda: {"max": [math.inf, 0], "min": [math.inf, 0]})
        for row in run.classify(timing):
            key = row["capture"] or "no clock (set_max_delay)"
            entry = worst[key][row["side"]]
            entry[0] = min(entry[0], row["slack"])
            entry[1] += 1
        if not worst:
            fail(f"{timing.path} holds no path")
        rows = []
        for clock, sides in sorted(worst.items()):
            rows.append([clock] + [ps(sides[side][0]) if sides[side][1] else "none" for side in ("max", "min")]
                        + [sides["max"][1], sides["min"][1]])
        out.append(table(f"Worst setup and hold slack by capture clock, func mode, {corner}",
                         ["capture clock", "setup (ps)", "hold (ps)", "setup ends", "hold ends"], rows))


def period_estimate(run, out):
    timing = run.sta("func", "SS")
    rows = [row for row in run.classify(timing) if row["side"] == "max"]
    base = timing.period(BASE_CLOCK)
    left_out = collections.Counter()
    left_worst = {}
    limits = []
    for row in rows:
        start, end = row["start"], row["end"]
        if RESET_PORT.match(start) or RESET_PORT.match(end):
            reason = "reset ports (rst_*)"
        elif row["launch"] in RING_CLOCKS or row["capture"] in RING_CLOCKS:
            reason = "launched or captured by clk_ring"
        elif row["excepted"]:
            reason = "other set_max_delay ends"
        elif row["check"] == "latch setup":
            reason = "lockup latch ends (half-cycle budget)"
        else:
            reason = None
        if reason:
            left_out[reason] += 1
            left_worst[reason] = min(left_worst.get(reason, math.inf), row["slack"])
            continue
        fastest = min(timing.period(row["launch"]), timing.period(row["capture"]))
        cycles = fastest / base
        if abs(cycles - round(cycles)) > 1e-3 or round(cycles) < 1:
            fail(f"{start} to {end}: budget {fastest} ns is not a whole number of {BASE_CLOCK} periods")
        cycles = round(cycles)
        limits.append((base - row["slack"] / cycles, cycles, row))
    if not limits:
        fail("no synchronous func SS setup path is left for the period estimate")
    limits.sort(key=lambda item: -item[0])
    limit, cycles, row = limits[0]
    out.append(f"Zero-slack {BASE_CLOCK} period at SS, func mode\n"
               f"{BASE_CLOCK} period now {1000.0 * base:.3f} ps; worst synchronous path reaches zero slack at "
               f"{1000.0 * limit:.3f} ps ({1e3 / limit:.2f} MHz), with slack scaled as slack - k * (P - P').\n"
               f"Setting path: {row['start']} ({row['launch']}) to {row['end']} ({row['capture']}), "
               f"slack {ps(row['slack'])} ps, k = {cycles}.\n")
    out.append(table("Five highest zero-slack periods by path", ["period (ps)", "k", "slack (ps)", "end", "clocks"],
                     [[f"{1000.0 * value:.3f}", k, ps(path["slack"]), path["end"],
                       f"{path['launch']} to {path['capture']}"] for value, k, path in limits[:5]]))
    reasons = ("reset ports (rst_*)", "launched or captured by clk_ring", "other set_max_delay ends",
               "lockup latch ends (half-cycle budget)")
    out.append(table("Paths left out of the estimate", ["reason", "ends", "worst slack (ps)"],
                     [[reason, left_out[reason], ps(left_worst[reason]) if reason in left_worst else "none"]
                      for reason in reasons]))


def worst_ends(run, out):
    timing = run.sta("func", "SS")
    rows = sorted((row for row in run.classify(timing) if row["side"] == "max"), key=lambda row: row["slack"])
    if len(rows) < 10:
        fail(f"{timing.path} holds fewer than ten setup ends")
    out.append(table("Ten worst setup ends, func mode, SS",
                     ["slack (ps)", "unit", "end", "start", "clocks"],
                     [[ps(row["slack"]), unit(row["end"], timing.ports), row["end"], row["start"],
                       f"{row['launch'] or '-'} to {row['capture'] or '-'}"] for row in rows[:10]]))


def port_paths(run, out):
    worst = {}
    others = collections.Counter()
    for corner, side in (("SS", "max"), ("FF", "min")):
        timing = run.sta("func", corner)
        for row in run.classify(timing):
            if row["side"] != side:
                continue
            for pin, direction in ((row["start"], "input"), (row["end"], "output")):
                if timing.ports.get(pin) != direction:
                    continue
                prefix = interface(pin)
                if prefix is None:
                    others[pin.split("[", 1)[0]] += 1
                    continue
                clock = row["launch"] if direction == "input" else row["capture"]
                if clock != INTERFACES[prefix]:
                    fail(f"{timing.path}: port {pin} is timed against {clock}, not {INTERFACES[prefix]}")
                key = (prefix, direction, side)
                worst[key] = min(worst.get(key, (math.inf, "")), (row["slack"], pin))
    hold = min(row["slack"] for row in run.classify(run.sta("func", "FF")) if row["side"] == "min")
    if abs(hold - run.figure("hold_slack_func_FF_ns")) > 5e-7:
        fail(f"worst func FF hold slack {hold} differs from report.json")
    rows = []
    for prefix, clock in INTERFACES.items():
        for direction in ("input", "output"):
            cells = [prefix, direction, clock]
            for side in ("max", "min"):
                if (prefix, direction, side) not in worst:
                    # no path of this side is timed, such as hold from scan_in into clk_ring flops
                    cells += ["none", "-"]
                    continue
                slack, pin = worst[prefix, direction, side]
                cells += [ps(slack), pin]
            if cells[3] == "none" and cells[5] == "none":
                fail(f"no func path at the {prefix} {direction}s")
            rows.append(cells)
    out.append(table("Port paths by interface, func mode (setup at SS, hold at FF)",
                     ["interface", "direction", "clock", "setup (ps)", "at", "hold (ps)", "at"], rows))
    other_text = ", ".join(f"{name} ({count})" for name, count in sorted(others.items())) or "none"
    out.append(f"Port paths of other ports, not in the table: {other_text}. "
               f"The worst func FF hold slack, {ps(hold)} ps, equals report.json hold_slack_func_FF_ns.\n")


def report_figures(run, out):
    rows = [[name, f"{run.figure(name):,.3f}" if isinstance(run.figure(name), float) else f"{run.figure(name):,}"]
            for name in CELL_FIGURES + POWER_FIGURES]
    out.append(table(f"Figures of report.json (verdict {run.report.get('verdict', 'missing')})",
                     ["figure", "value"], rows))
    slack_rows = []
    for mode in MODES:
        for corner in ("SS", "TT", "FF"):
            slack_rows.append([mode, corner, ps(run.figure(f"setup_slack_{mode}_{corner}_ns")),
                               ps(run.figure(f"hold_slack_{mode}_{corner}_ns"))])
    out.append(table("Slack figures of report.json", ["mode", "corner", "setup (ps)", "hold (ps)"], slack_rows))


def power_by_unit(run, out):
    path = os.path.join(run.signoff, "power", "instances.tsv")
    lines = read_lines(path)
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        raise Missing(f"{path} has no instance table")
    header = lines[0].split("\t")
    columns = [header.index(name) for name in ("internal_w", "switching_w", "leakage_w", "total_w")]
    units = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Missing(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
        name, master = fields[0], fields[1]
        if MACRO.match(master) or PHYSICAL.match(master):
            continue
        leaf = name.rsplit(".", 1)[-1]
        if leaf.startswith("spare_"):
            key = "spares"
        elif HOLD_BUFFER.match(leaf):
            key = "hold buffers"
        elif CLOCK_NAME.search(leaf) or CLOCK_GATE.match(master):
            key = "clock network"
        else:
            key = name.split(".", 1)[0] if "." in name else "logic without a unit in its name"
        entry = units[key]
        for index, column in enumerate(columns):
            entry[index] += decimal(fields[column], f"{path}:{number}") * 1e3
        entry[4] += 1
    rows = [[key, f"{entry[4]:,}", f"{entry[0]:.3f}", f"{entry[1]:.3f}", f"{entry[2]:.3f}", f"{entry[3]:.3f}"]
            for key, entry in sorted(units.items(), key=lambda item: -item[1][3]) if entry[3] > 0 or entry[4] > 0]
    total = [sum(entry[index] for entry in units.values()) for index in range(4)]
    rows.append(["all standard cells", f"{sum(entry[4] for entry in units.values()):,}"] + [f"{value:.3f}" for value in total])
    out.append(table("Standard-cell power on the workload by unit, sign-off's power/instances.tsv (mW; clock network, "
                     "hold buffers and spares apart)", ["unit", "cells", "internal", "switching", "leakage", "total"], rows))


def cell_kind(name, master):
    leaf = name.rsplit(".", 1)[-1]
    if leaf.startswith("spare_"):
        return "spares"
    if HOLD_BUFFER.match(leaf):
        return "hold buffers"
    if CLOCK_NAME.search(leaf) or CLOCK_GATE.match(master) or CLOCK_MUX.match(name):
        return "clock network"
    if FLOP.match(master):
        return "flops"
    return "other logic"


def vt_mix(run, out):
    run.layout.read_def()
    counts = collections.defaultdict(collections.Counter)
    physical = 0
    for name, master in run.layout.masters.items():
        if MACRO.match(master):
            continue
        if PHYSICAL.match(master):
            physical += 1
            continue
        flavour = master.rsplit("_ASAP7_75t_", 1)
        if len(flavour) != 2 or flavour[1] not in FLAVOURS:
            fail(f"cell {name} ({master}) has no known threshold flavour")
        counts[cell_kind(name, master)][flavour[1]] += 1
    total = collections.Counter()
    rows = []
    for kind in KINDS:
        mix = counts[kind]
        total.update(mix)
        cells = sum(mix.values())
        rows.append([kind, cells] + [mix[flavour] for flavour in FLAVOURS]
                    + [f"{100.0 * mix['SL'] / cells:.1f}" if cells else "no cells"])
    cells = sum(total.values())
    placed = run.figure("placed_cells")
    if cells != placed:
        fail(f"the DEF holds {cells} standard cells besides taps and fill, report.json placed_cells {placed}")
    rows.append(["all", cells] + [total[flavour] for flavour in FLAVOURS] + [f"{100.0 * total['SL'] / cells:.1f}"])
    out.append(table("Threshold flavours by kind of cell, routed DEF",
                     ["kind", "cells"] + list(FLAVOURS.values()) + ["SLVT share (%)"], rows))
    out.append(f"The {cells} cells equal report.json placed_cells; {physical} tap and fill cells and the macros "
               "are not counted.\n")


def buffer_family(name):
    if name.startswith("clkbuf_"):
        return "clkbuf"
    leaf = name.rsplit(".", 1)[-1]
    match = re.match(r"([A-Za-z_]*[A-Za-z])_?\d+$", leaf)
    return match.group(1) if match else "other"


def repair_buffers(run, out):
    folder = run.layout.folder
    stages = sorted(name[:-4] for name in os.listdir(folder) if re.match(r"\d_\d_\w+\.def$", name))
    for stage in REPAIR_STAGES:
        if stage not in stages:
            fail(f"{folder} has no {stage}.def")
    first = stages.index(REPAIR_STAGES[0])
    if first == 0:
        fail(f"{folder} has no stage DEF before {REPAIR_STAGES[0]}")
    stages = stages[first - 1:]
    previous = None
    rows = []
    notes = []
    logged_hold = 0
    for stage in stages:
        masters, _ = read_def(os.path.join(folder, f"{stage}.def"))
        buffers = {name: master for name, master in masters.items() if BUFFER.match(master)}
        if previous is not None and stage in REPAIR_STAGES:
            added = collections.Counter(buffer_family(name) for name in buffers.keys() - previous.keys())
            removed = len(previous.keys() - buffers.keys())
            log = {key: 0 for key in LOG_COUNTS}
            text = "\n".join(read_lines(os.path.join(folder, f"{stage}.log")))
            for key, pattern in LOG_COUNTS.items():
                log[key] = sum(int(value) for value in pattern.findall(text))
            logged_hold += log["hold"]
            logged = log["hold"] + log["setup"] + log["design"] + log["ports"] + log["tree"]
            agrees = logged == sum(added.values()) and log["removed"] == removed and log["hold"] == added["hold"]
            rows.append([stage, log["hold"], added["hold"], logged - log["hold"],
                         sum(added.values()) - added["hold"], log["removed"], removed,
                         "agree" if agrees else "differ"])
            if not agrees:
                notes.append(f"{stage}: the log's lines do not account for the DEF's change "
                             f"(new buffers by name: {', '.join(f'{k} {v}' for k, v in sorted(added.items())) or 'none'}), "
                             "so its logged counts are not a reliable count of what the stage left.")
        previous = buffers
    out.append(table("Buffers by stage: inserted as logged against new and removed buffer cells between stage DEFs",
                     ["stage", "hold logged", "hold in DEF", "other logged", "other in DEF",
                      "removed logged", "removed in DEF", "log and DEF"], rows))
    if notes:
        out.append("\n".join(notes) + "\n")
    final_hold = sum(1 for name in run.layout.masters if HOLD_BUFFER.match(name.rsplit(".", 1)[-1]))
    out.append(f"The stages' logged hold buffers add up to {logged_hold}; the routed DEF holds {final_hold} "
               "hold buffers (names hold*).\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="sign-off folder, such as build/signoff/fcib_tx")
    parser.add_argument("layout", help="layout folder, such as build/fcib_tx")
    args = parser.parse_args()
    out = []
    try:
        run = Run(args.signoff, args.layout)
        top = run.check_layout()
        out.append(f"Generated by scripts/run_figures.py {args.signoff} {args.layout} "
                   f"(sign-off of level {run.report.get('name')}, top {top}).\n")
        setup_by_clock(run, out)
        slack_by_clock(run, out)
        period_estimate(run, out)
        worst_ends(run, out)
        port_paths(run, out)
        report_figures(run, out)
        power_by_unit(run, out)
        vt_mix(run, out)
        repair_buffers(run, out)
    except Missing as error:
        print(f"run_figures: FAIL {error}", file=sys.stderr)
        return 1
    print("\n".join(out), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
