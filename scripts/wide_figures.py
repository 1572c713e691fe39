#!/usr/bin/env python3
"""Payload memory figures of one sign-off run and its layout, as plain text tables for a run record."""

import argparse
import collections
import hashlib
import math
import os
import re
import sys

from run_figures import Missing, fail, ps, read_lines, table

ESCAPE = re.compile(r"\\(.)")
BIT = re.compile(r"\[\d+\]")
STANDARD_LEFS = ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
                 "asap7sc7p5t_28_R_1x_220121a.lef")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP")
FLOP = re.compile(r"(DFF|SDF)")

PAYLOAD = {
    "wide": re.compile(r"u_stg\.g_bank\[(\d)\]\.u_ram\.u_macro$"),
    "narrow": re.compile(r"u_stg\.g_bank\[(\d)\]\.g_col\[(\d)\]\.u_ram\.u_macro$"),
}
WRITE_PINS = ("wd_in", "addr_in", "ce_in", "we_in")
READ_PIN = "rd_out"
STA_KINDS = {"call", "cell", "cell_arc", "clock", "derived", "end", "loaded", "macro_pin", "nearest", "origin",
             "port", "reference", "register", "sdc", "sink", "slack", "width", "worst"}

# orientations that keep a macro's size, and where its west edge goes
WEST_EDGE_GOES = {"N": "west", "FS": "west", "FN": "east", "S": "east"}

HOLD_COLUMNS = ["buffer", "master", "area_um2", "stage", "chain", "class", "endpoint", "startpoint", "flow_slack_ps"]
GRT_FINAL_TOTAL = re.compile(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")
BBOX = re.compile(r"^bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\)")
CONGESTION = re.compile(r"\bcongestion:(\d+)\b")


def decimal(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: {text!r} is not a number")


def um(value):
    return f"{value:.2f}"


def read_lef(path, with_pins=False):
    """Size, class and (for macros) signal pin rectangles of every MACRO in one LEF."""
    cells = {}
    cell = None
    pin = None
    for number, line in enumerate(read_lines(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) == 2 and cell is None:
            cell = {"name": words[1], "size": None, "class": None, "pins": {}}
        elif cell is None:
            continue
        elif words[0] == "END" and len(words) == 2 and words[1] == cell["name"]:
            if cell["size"] is None or cell["class"] is None:
                fail(f"{path}: macro {cell['name']} has no SIZE or CLASS")
            cells[cell["name"]] = cell
            cell = None
        elif pin is None and words[0] == "SIZE":
            if len(words) < 4 or words[2] != "BY":
                fail(f"{path}:{number}: SIZE not understood")
            cell["size"] = (decimal(words[1], f"{path}:{number}"), decimal(words[3], f"{path}:{number}"))
        elif pin is None and words[0] == "CLASS":
            cell["class"] = " ".join(words[1:]).rstrip(" ;")
        elif with_pins and words[0] == "PIN" and len(words) == 2:
            pin = {"name": words[1], "use": "SIGNAL", "rects": []}
        elif pin is not None and words[0] == "END" and len(words) == 2 and words[1] == pin["name"]:
            cell["pins"][pin["name"]] = pin
            pin = None
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "RECT":
            if len(words) < 5:
                fail(f"{path}:{number}: RECT not understood")
            pin["rects"].append(tuple(decimal(word, f"{path}:{number}") for word in words[1:5]))
    if cell is not None:
        fail(f"{path}: macro {cell['name']} has no END")
    if not cells:
        fail(f"{path} holds no MACRO")
    return cells


class Library:
    def __init__(self, lef_dir):
        self.lef_dir = lef_dir
        self.cells = {}
        for name in STANDARD_LEFS:
            self.cells.update(read_lef(os.path.join(lef_dir, name)))
        self.macros = {}

    def macro(self, master):
        if master not in self.macros:
            path = os.path.join(self.lef_dir, f"{master}.lef")
            found = read_lef(path, with_pins=True)
            if master not in found or found[master]["class"] != "BLOCK":
                fail(f"{path} holds no BLOCK macro {master}")
            self.macros[master] = found[master]
        return self.macros[master]

    def pin_side(self, master):
        """The edge of an unrotated macro that holds all of its signal pins."""
        cell = self.macro(master)
        width, _ = cell["size"]
        rects = [rect for pin in cell["pins"].values() if pin["use"] == "SIGNAL" for rect in pin["rects"]]
        if not rects:
            fail(f"macro {master} has no signal pin in its LEF")
        if all(abs(rect[0]) < 1e-6 for rect in rects):
            return "west"
        if all(abs(rect[2] - width) < 1e-6 for rect in rects):
            return "east"
        fail(f"macro {master} does not have all of its signal pins on its west or east edge")


class Macro:
    def __init__(self, name, master, placement, library, dbu):
        if placement is None:
            fail(f"macro {name} is not placed")
        _, x, y, orient = placement
        if orient not in WEST_EDGE_GOES:
            fail(f"macro {name} stands in orientation {orient}, which this script does not turn")
        self.name = name
        self.master = master
        self.orient = orient
        width, height = library.macro(master)["size"]
        self.x0, self.y0 = x / dbu, y / dbu
        self.x1, self.y1 = self.x0 + width, self.y0 + height
        side = library.pin_side(master)
        if WEST_EDGE_GOES[orient] == "east":
            side = "east" if side == "west" else "west"
        self.pin_side = side
        self.pin_x = self.x0 if side == "west" else self.x1


class Layout:
    """Placement of the routed DEF, checked against the DEF that sign-off exported."""

    def __init__(self, folder, signoff, plan, library):
        self.folder = folder
        self.path = os.path.join(folder, "6_final.def")
        self.components = {}
        self.regions = {}
        self.dbu = None
        digest = self.read(self.path)
        signed = os.path.join(signoff, "layout", "final.def")
        # the export writes group members in its own order, so only the part up to the components is compared
        if head_digest(signed) != digest:
            fail(f"{self.path} and {signed} differ before END COMPONENTS, so the layout is not the one signed off")

        pattern = PAYLOAD[plan]
        other = PAYLOAD["narrow" if plan == "wide" else "wide"]
        self.payload = {}
        for name, (master, placement) in self.components.items():
            match = pattern.match(name)
            if match:
                key = tuple(int(group) for group in match.groups())
                self.payload[key] = Macro(name, master, placement, library, self.dbu)
            elif other.match(name):
                fail(f"{self.path} holds {name}, a payload memory of the other plan than {plan}")
        expected = 4 if plan == "wide" else 16
        if len(self.payload) != expected:
            fail(f"{self.path} holds {len(self.payload)} payload memories, the {plan} plan has {expected}")

    def read(self, path):
        digest = hashlib.sha256()
        section = None
        pending = ""
        declared = None
        try:
            handle = open(path, "rb")
        except OSError as error:
            fail(f"cannot read {path} ({error.strerror})")
        with handle:
            for number, raw in enumerate(handle, 1):
                digest.update(raw)
                line = raw.decode()
                stripped = line.strip()
                if line.startswith("UNITS DISTANCE MICRONS"):
                    self.dbu = int(line.split()[3])
                elif line.startswith("REGIONS"):
                    section = "regions"
                elif line.startswith("END REGIONS"):
                    section = None
                elif line.startswith("COMPONENTS"):
                    section = "components"
                    declared = int(line.split()[1])
                elif line.startswith("END COMPONENTS"):
                    break
                elif section is not None and stripped:
                    pending = f"{pending} {stripped}" if pending else stripped
                    if pending.endswith(";"):
                        self.statement(section, pending, f"{path}:{number}")
                        pending = ""
            else:
                fail(f"{path} has no END COMPONENTS")
        if self.dbu is None:
            fail(f"{path} has no UNITS DISTANCE MICRONS")
        if declared is None or declared != len(self.components):
            fail(f"{path} declares {declared} components and lists {len(self.components)}")
        return digest.hexdigest()

    def statement(self, section, text, where):
        if not text.startswith("- "):
            fail(f"{where}: {section} statement not understood")
        words = text.split()
        name = ESCAPE.sub(r"\1", words[1])
        if section == "regions":
            boxes = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
            if not boxes:
                fail(f"{where}: region {name} has no rectangle")
            if self.dbu is None:
                fail(f"{where}: region {name} comes before UNITS DISTANCE MICRONS")
            self.regions[name] = [tuple(int(value) / self.dbu for value in box) for box in boxes]
            return
        placement = re.search(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
        if placement:
            placement = (placement.group(1), int(placement.group(2)), int(placement.group(3)), placement.group(4))
        elif "UNPLACED" not in text:
            fail(f"{where}: component {name} has no placement")
        self.components[name] = (words[2], placement)


def head_digest(path):
    digest = hashlib.sha256()
    try:
        handle = open(path, "rb")
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    with handle:
        for raw in handle:
            digest.update(raw)
            if raw.startswith(b"END COMPONENTS"):
                return digest.hexdigest()
    fail(f"{path} has no END COMPONENTS")


class Band:
    def __init__(self, name, x0, y0, x1, y1, macros):
        if x1 <= x0 or y1 <= y0:
            fail(f"{name} has no area ({x0:.3f} to {x1:.3f} by {y0:.3f} to {y1:.3f} um)")
        self.name = name
        self.box = (x0, y0, x1, y1)
        self.macros = macros

    @property
    def area(self):
        x0, y0, x1, y1 = self.box
        return (x1 - x0) * (y1 - y0)

    def holds(self, x, y):
        x0, y0, x1, y1 = self.box
        return x0 <= x < x1 and y0 <= y < y1


def facing(west, east):
    if west.pin_side != "east" or east.pin_side != "west":
        fail(f"{west.name} ({west.orient}) and {east.name} ({east.orient}) do not face each other with their pins")


def bands(layout, plan, halo):
    payload = layout.payload
    found = []
    if plan == "wide":
        for pair, (side, banks) in enumerate((("north", (0, 1)), ("south", (2, 3)))):
            west, east = payload[(banks[0],)], payload[(banks[1],)]
            facing(west, east)
            if abs(west.y0 - east.y0) > 1e-6 or abs(west.y1 - east.y1) > 1e-6:
                fail(f"{west.name} and {east.name} are not level")
            found.append(Band(f"band{pair}, {side} pair (banks {banks[0]}, {banks[1]})",
                              west.x1 + halo, west.y0, east.x0 - halo, west.y1, [west, east]))
        if found[0].box[1] <= found[1].box[1]:
            fail("banks 0 and 1 do not stand north of banks 2 and 3")
        return found
    for side, banks in (("north", (0, 1)), ("south", (2, 3))):
        for pair, columns in enumerate(((0, 1), (2, 3))):
            stack = [payload[(bank, column)] for bank in banks for column in columns]
            west = [payload[(bank, columns[0])] for bank in banks]
            east = [payload[(bank, columns[1])] for bank in banks]
            for west_macro, east_macro in zip(west, east):
                facing(west_macro, east_macro)
            if len({(macro.x0, macro.x1) for macro in west}) != 1 or len({(macro.x0, macro.x1) for macro in east}) != 1:
                fail(f"the {side} columns {columns[0]} and {columns[1]} are not stacked in line")
            found.append(Band(f"{side} channel {pair} (columns {columns[0]}, {columns[1]})",
                              west[0].x1 + halo, min(macro.y0 for macro in stack),
                              east[0].x0 - halo, max(macro.y1 for macro in stack), stack))
    return found


def macro_table(layout, library, out):
    counts = collections.Counter()
    payload = {macro.name for macro in layout.payload.values()}
    for name, (master, _) in layout.components.items():
        if master not in library.cells:
            counts[master, "payload" if name in payload else "engine"] += 1
    if not counts:
        fail(f"{layout.path} holds no macro")
    rows = []
    totals = collections.Counter()
    areas = collections.defaultdict(float)
    for master, use in sorted(counts, key=lambda item: (item[1] != "payload", item[0])):
        width, height = library.macro(master)["size"]
        area = counts[master, use] * width * height
        for key in (use, "all"):
            totals[key] += counts[master, use]
            areas[key] += area
        rows.append([master, use, counts[master, use], f"{width:.3f} x {height:.3f}", f"{area:,.1f}"])
    for key, label in (("payload", "payload memories"), ("all", "all macros")):
        rows.append([label, "", totals[key], "", f"{areas[key]:,.1f}"])
    out.append(table("Macros by master, routed DEF and kit LEF sizes",
                     ["master", "use", "count", "size (um)", "area (um2)"], rows))


def band_table(layout, library, band_list, plan, halo, out):
    counts = collections.Counter()
    flops = collections.Counter()
    areas = collections.defaultdict(float)
    for name, (master, placement) in layout.components.items():
        cell = library.cells.get(master)
        if cell is None or PHYSICAL.match(master) or cell["class"] in PHYSICAL_CLASSES:
            continue
        if placement is None:
            fail(f"standard cell {name} is not placed")
        x, y = placement[1] / layout.dbu, placement[2] / layout.dbu
        for band in band_list:
            if band.holds(x, y):
                counts[band.name] += 1
                flops[band.name] += bool(FLOP.match(master))
                areas[band.name] += cell["size"][0] * cell["size"][1]
    rows = []
    for band in band_list:
        x0, y0, x1, y1 = band.box
        rows.append([band.name, f"{um(x0)}, {um(y0)} to {um(x1)}, {um(y1)}", um(x1 - x0), um(y1 - y0),
                     f"{band.area:,.1f}", counts[band.name], flops[band.name], f"{areas[band.name]:,.1f}",
                     f"{100.0 * areas[band.name] / band.area:.1f}"])
    if plan == "wide":
        title = f"Register bands between the pin edges, less the {halo:g} um halos, routed DEF"
    else:
        title = "Column-pair channels between the pin edges, over both stacked memories, routed DEF"
    out.append(table(title, ["band", "box (um)", "width", "height", "area (um2)", "cells", "flops",
                             "cell area (um2)", "density (%)"], rows))
    notes = ["Cells are counted by their placement origin, and fill, tap and decap cells are left out. "
             "Density is cell area over band area."]
    for index, band in enumerate(band_list):
        region = layout.regions.get(f"band{index}")
        if plan == "wide" and region is not None:
            if len(region) != 1 or any(abs(a - b) > 1e-3 for a, b in zip(region[0], band.box)):
                fail(f"{band.name} differs from region band{index} of {layout.path} ({region})")
            notes.append(f"band{index} equals the DEF's placement region band{index}.")
        elif plan == "wide":
            notes.append(f"The DEF holds no region band{index}, so the band is not checked against one.")
    out.append(" ".join(notes) + "\n")


def read_congestion(path):
    entries = []
    entry = None
    for number, line in enumerate(read_lines(path), 1):
        text = line.strip()
        where = f"{path}:{number}"
        if not text:
            continue
        if text.startswith("violation type:"):
            if entry is not None:
                fail(f"{where}: entry before it has no bbox")
            entry = {"congestion": None}
        elif entry is None:
            fail(f"{where}: line outside an entry")
        elif text.startswith("srcs:"):
            continue
        elif text.startswith("comment:"):
            match = CONGESTION.search(text)
            if not match:
                fail(f"{where}: comment has no congestion value")
            entry["congestion"] = int(match.group(1))
        elif text.startswith("bbox"):
            match = BBOX.match(text)
            if not match or entry["congestion"] is None:
                fail(f"{where}: bbox not understood or entry has no congestion value")
            entry["box"] = tuple(decimal(value, where) for value in match.groups())
            entries.append(entry)
            entry = None
        else:
            fail(f"{where}: line not understood")
    if entry is not None:
        fail(f"{path}: last entry has no bbox, so the report was cut off")
    return entries


def read_grt_log(path):
    lines = read_lines(path)
    final = None
    for index, line in enumerate(lines):
        if "[INFO GRT-0096] Final congestion report" in line:
            final = None
            for row in lines[index + 1:index + 20]:
                match = GRT_FINAL_TOTAL.match(row)
                if match:
                    final = tuple(int(value) for value in match.groups())
                    break
            if final is None:
                fail(f"{path}:{index + 1}: final congestion report has no Total row")
    if final is None:
        fail(f"{path} holds no final congestion report")
    return final


def distance(box, x, y0, y1):
    bx0, by0, bx1, by1 = box
    dx = max(bx0 - x, 0.0, x - bx1)
    dy = max(y0 - by1, 0.0, by0 - y1)
    return math.hypot(dx, dy)


def congestion_table(layout, band_list, reach, out):
    report = os.path.join(layout.folder, "5_1_grt.congestion.rpt")
    log = os.path.join(layout.folder, "5_1_grt.log")
    entries = read_congestion(report)
    horizontal, vertical, final = read_grt_log(log)

    def near(entry, macros):
        return any(distance(entry["box"], macro.pin_x, macro.y0, macro.y1) <= reach for macro in macros)

    groups = [(band.name, band.macros) for band in band_list]
    groups.append(("all payload pin edges", list(layout.payload.values())))
    rows = []
    for name, macros in groups:
        chosen = [entry for entry in entries if near(entry, macros)]
        rows.append([name, len(chosen), sum(entry["congestion"] for entry in chosen)])
    rows.append(["whole die", len(entries), sum(entry["congestion"] for entry in entries)])
    out.append(f"Global route overflow: the final congestion report of {os.path.basename(log)} totals {final} "
               f"(max H {horizontal}, max V {vertical}).\n")
    out.append(table(f"Congestion entries within {reach:g} um of the payload memories' pin edges, "
                     f"{os.path.basename(report)}",
                     ["pin edges", "entries", "congestion sum"], rows))
    total = rows[-1][2]
    note = (f"The report's congestion sum, {total}, equals the log's total." if total == final else
            f"The report's congestion sum, {total}, differs from the log's total of {final}. flow/grt.tcl routes "
            "again incrementally after its setup repair, and that route, which logs no final congestion report, "
            "can rewrite the report.")
    out.append(f"An entry counts where its bbox comes within {reach:g} um of a pin edge, on either side. {note}\n")


def read_slack(path):
    rows = []
    ended = False
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        where = f"{path}:{number}"
        if fields[0] not in STA_KINDS:
            fail(f"{where}: row kind {fields[0]!r} not understood")
        if ended:
            fail(f"{where}: rows after the end row")
        if fields[0] == "end":
            ended = True
        elif fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                fail(f"{where}: slack row not understood")
            rows.append((fields[1], decimal(fields[4], where), fields[5], fields[6]))
    if not ended:
        fail(f"{path} has no end row, so it was cut off")
    if not rows:
        fail(f"{path} holds no slack rows")
    return rows


def memory_paths(signoff, layout, plan, out):
    by_name = {macro.name: key for key, macro in layout.payload.items()}
    if plan == "wide":
        groups = {0: "north pair (banks 0, 1)", 1: "north pair (banks 0, 1)",
                  2: "south pair (banks 2, 3)", 3: "south pair (banks 2, 3)"}
    else:
        groups = {bank: f"bank {bank}" for bank in range(4)}
    found = collections.defaultdict(lambda: {"count": 0, "worst": (math.inf, "")})
    by_pin = collections.defaultdict(lambda: {"count": 0, "worst": (math.inf, "")})

    def payload_pin(pin):
        inst, _, port = pin.rpartition("/")
        if inst not in by_name:
            return None
        return by_name[inst], port.split("[", 1)[0]

    for corner, side in (("SS", "max"), ("FF", "min")):
        path = os.path.join(signoff, "timing", "func", corner, "sta.tsv")
        for check, slack, end, start in read_slack(path):
            if check != side:
                continue
            target = payload_pin(end)
            source = payload_pin(start)
            if target and source:
                fail(f"{path}: path from {start} to {end} runs from memory to memory")
            if target:
                key, port = target
                if port not in WRITE_PINS:
                    fail(f"{path}: endpoint {end} is no write-side pin ({', '.join(WRITE_PINS)})")
                direction = "write"
                by_pin[port, side]["count"] += 1
                by_pin[port, side]["worst"] = min(by_pin[port, side]["worst"], (slack, end))
            elif source:
                key, port = source
                if port != READ_PIN:
                    fail(f"{path}: startpoint {start} is no {READ_PIN} pin")
                if not end.startswith(f"u_stg.g_bank[{key[0]}]."):
                    fail(f"{path}: read path from {start} ends at {end}, outside bank {key[0]}")
                direction = "read"
            else:
                continue
            cell = found[groups[key[0]], direction, side]
            cell["count"] += 1
            cell["worst"] = min(cell["worst"], (slack, end))

    rows = []
    for group in dict.fromkeys(groups.values()):
        for direction in ("write", "read"):
            cells = [group, direction]
            for side in ("max", "min"):
                cell = found.get((group, direction, side))
                if cell is None:
                    fail(f"no func {'setup' if side == 'max' else 'hold'} path on the {direction} side of {group}")
                cells += [cell["count"], ps(cell["worst"][0]), cell["worst"][1]]
            rows.append(cells)
    out.append(table("Payload memory paths, func mode (setup at SS, hold at FF)",
                     ["memories", "side", "setup paths", "setup (ps)", "at", "hold paths", "hold (ps)", "at"], rows))
    rows = []
    for port in WRITE_PINS:
        cells = [port]
        for side in ("max", "min"):
            cell = by_pin.get((port, side))
            if cell is None:
                fail(f"no func {'setup' if side == 'max' else 'hold'} path ends at a payload {port} pin")
            cells += [cell["count"], ps(cell["worst"][0])]
        rows.append(cells)
    out.append(table("Write side by memory pin, all payload memories",
                     ["pin", "setup paths", "setup (ps)", "hold paths", "hold (ps)"], rows))
    out.append(f"Write paths end at {', '.join(WRITE_PINS)}; read paths start at {READ_PIN}, as sta.tsv names "
               "their startpoints, and end at the capture registers of the same bank. sta.tsv holds one path "
               "an endpoint, so the counts are endpoints.\n")


def read_rst_counts(path):
    rows = []
    current = None
    for number, line in enumerate(read_lines(path), 1):
        text = line.strip()
        if not text or text.startswith(".. list-table") or text.startswith(":"):
            continue
        if text.startswith("* - "):
            current = [text[4:].strip()]
            rows.append(current)
        elif text.startswith("- ") and current is not None:
            current.append(text[2:].strip())
        else:
            fail(f"{path}:{number}: line not understood")
    if len(rows) < 2:
        fail(f"{path} holds no table rows")
    header = rows[0]
    if "class" not in header or "buffers" not in header:
        fail(f"{path}: table has no class or buffers column")
    counts = {}
    for row in rows[1:]:
        if len(row) != len(header):
            fail(f"{path}: row {row[0]} has {len(row)} cells, the header {len(header)}")
        counts[row[header.index("class")]] = int(row[header.index("buffers")].replace(",", ""))
    return counts


def hold_table(path, layout, out):
    lines = read_lines(path)
    if not lines or lines[0].split("\t") != HOLD_COLUMNS:
        fail(f"{path}: header is not {' '.join(HOLD_COLUMNS)}")
    buffers = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HOLD_COLUMNS):
            fail(f"{path}:{number}: row with {len(fields)} fields")
        row = dict(zip(HOLD_COLUMNS, fields))
        row["area_um2"] = decimal(row["area_um2"], f"{path}:{number}")
        buffers.append(row)
    if not buffers:
        fail(f"{path} lists no hold buffer")
    absent = [row["buffer"] for row in buffers if row["buffer"] not in layout.components]
    if absent:
        fail(f"{len(absent)} buffers of {path}, such as {absent[0]}, are not in {layout.path}")

    classes = collections.Counter(row["class"] for row in buffers)
    area = collections.defaultdict(float)
    for row in buffers:
        area[row["class"]] += row["area_um2"]
    rst = os.path.splitext(path)[0] + ".rst"
    listed = read_rst_counts(rst)
    listed.pop("all", None)
    listed = {name: count for name, count in listed.items() if count}
    if listed != dict(classes):
        fail(f"class counts of {path} and {rst} differ")

    total = len(buffers)
    rows = [[name, count, f"{100.0 * count / total:.1f}", f"{area[name]:.1f}"]
            for name, count in sorted(classes.items(), key=lambda item: (-item[1], item[0]))]
    rows.append(["all", total, "100.0", f"{sum(area.values()):.1f}"])
    out.append(table(f"Hold buffers by class, {path}", ["class", "buffers", "share (%)", "area (um2)"], rows))

    largest = rows[0][0]
    groups = collections.defaultdict(lambda: {"buffers": 0, "chains": set()})
    for row in buffers:
        if row["class"] == largest:
            key = (BIT.sub("[*]", row["startpoint"]), BIT.sub("[*]", row["endpoint"]))
            groups[key]["buffers"] += 1
            groups[key]["chains"].add(row["chain"])
    top = sorted(groups.items(), key=lambda item: (-item[1]["buffers"], item[0]))[:5]
    out.append(table(f"Five largest start-to-end groups of class {largest}, bit indices folded",
                     ["start", "end", "buffers", "chains"],
                     [[start, end, group["buffers"], len(group["chains"])] for (start, end), group in top]))
    out.append(f"The class counts equal {os.path.basename(rst)}, and every buffer is in the routed DEF.\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="sign-off folder, such as build/signoff/wide-r20")
    parser.add_argument("layout", help="layout folder, such as build/fcib_tx_wide")
    parser.add_argument("--plan", required=True, choices=sorted(PAYLOAD), help="payload_plan of the settings")
    parser.add_argument("--halo", type=float, default=2.0,
                        help="macro_row_halo (um), taken off both sides of a register band (wide plan only)")
    parser.add_argument("--reach", type=float, default=10.0, help="distance (um) from a pin edge for congestion")
    parser.add_argument("--hold", help="hold_buffers.tsv of the layout, with its .rst beside it")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                        help="flow home with platforms/asap7/lef (default $FLOW_HOME or /opt/orfs/flow)")
    args = parser.parse_args()
    halo = args.halo if args.plan == "wide" else 0.0
    command = [f"scripts/wide_figures.py {args.signoff} {args.layout} --plan {args.plan}"]
    if args.plan == "wide":
        command.append(f"--halo {args.halo:g}")
    command.append(f"--reach {args.reach:g}")
    if args.hold:
        command.append(f"--hold {args.hold}")
    out = []
    try:
        library = Library(os.path.join(args.flow_home, "platforms", "asap7", "lef"))
        layout = Layout(args.layout, args.signoff, args.plan, library)
        out.append(f"Generated by {' '.join(command)} (LEFs of {library.lef_dir}).\n")
        band_list = bands(layout, args.plan, halo)
        macro_table(layout, library, out)
        band_table(layout, library, band_list, args.plan, halo, out)
        congestion_table(layout, band_list, args.reach, out)
        memory_paths(args.signoff, layout, args.plan, out)
        if args.hold:
            hold_table(args.hold, layout, out)
        else:
            out.append("Hold buffers: no table, since no --hold table was given.\n")
    except Missing as error:
        print(f"wide_figures: FAIL {error}", file=sys.stderr)
        return 1
    print("\n".join(out), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
