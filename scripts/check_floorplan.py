#!/usr/bin/env python3
"""Hold a placed fcib_tx DEF and the flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import math
import os
import re
import subprocess
import sys

MAX_SIGNAL_LAYER = 7
EDGE_TOLERANCE = 0.01
# a pin's centre lies half its depth inside the die edge, and a notch pin
# 0.1 um further in
PIN_TOLERANCE = 0.5
# stacked memories stand apart by less than this, so that their edge pins
# keep clear of each other
STACK_GAP = 1.0
# no logic farther than this from a spare island (plan, Spare cells)
SPARE_REACH = 25.0
PIN_GROUPS = {
    "west": ["fc_*"],
    "notch": ["ib_*"],
    "south": ["dsc_*", "ring_*", "scan_*", "test_mode", "clk_f", "clk_ring", "rst_n", "rst_ring_n"],
}


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, text):
        print(("pass  " if condition else "FAIL  ") + text)
        if not condition:
            self.items.append(text)


def read_settings(path):
    # tclsh reads the settings as the flow does; each variable comes back as
    # its value and as its list elements
    script = (
        "source " + path + "\n"
        "foreach name [lsort [info globals]] {\n"
        "  if {[array exists ::$name] || [catch {llength [set ::$name]}]} continue\n"
        "  puts -nonewline \"$name\\0[set ::$name]\\0[join [set ::$name] \\1]\\0\"\n"
        "}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    fields = result.stdout.split("\0")
    settings, lists = {}, {}
    for index in range(0, len(fields) - 2, 3):
        settings[fields[index]] = fields[index + 1]
        lists[fields[index]] = fields[index + 2].split("\1") if fields[index + 2] else []
    return settings, lists


def read_lef_sizes(paths):
    sizes = {}
    pins = {}
    for path in paths:
        text = open(path).read()
        for macro, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            sizes[macro] = (float(size.group(1)), float(size.group(2)))
            for pin, direction in re.findall(r"PIN (\S+)\s+DIRECTION (\w+)", body):
                pins[(macro, pin)] = direction
    return sizes, pins


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    points = re.search(r"DIEAREA(.*?);", text, re.S).group(1)
    die = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", points)]
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            location = (int(x) / units, int(y) / units) if x is not None else None
            components[unescape(name)] = {"master": master, "status": status, "location": location, "orient": orient}

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name:
            continue
        layer = re.search(r"LAYER (\S+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        place = re.search(r"(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        pins[unescape(name.group(1))] = {
            "layer": layer.group(1) if layer else None,
            "location": (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
            "supply": bool(use and use.group(1) in ("POWER", "GROUND")),
        }

    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for entry in section.split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        nets[unescape(name.group(1))] = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])]
        routed = re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry)
        if routed:
            nets[unescape(name.group(1))].append(("__layers__", routed))

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+)", text, re.M)
    rows = [(int(x) / units, int(y) / units) for x, y in rows]
    return {"die": die, "components": components, "pins": pins, "nets": nets, "rows": rows, "units": units}


def polygon_area(points):
    total = 0.0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        total += x0 * y1 - x1 * y0
    return abs(total) / 2


def notch_of(die):
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    if len(die) != 6 or len(xs) != 3 or len(ys) != 3:
        return None
    width, height = xs[-1] - xs[0], ys[-1] - ys[0]
    notch_x, notch_y = xs[1], ys[1]
    if (xs[-1], ys[-1]) in die or (notch_x, notch_y) not in die:
        return None
    return {"width": width, "height": height, "x": notch_x, "y": notch_y}


def inside_notch(box, notch):
    x0, y0, x1, y1 = box
    return x1 > notch["x"] + EDGE_TOLERANCE and y1 > notch["y"] + EDGE_TOLERANCE


def placed_box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def pin_side(location, die, notch):
    x, y = location
    if abs(x) < PIN_TOLERANCE:
        return "west"
    if abs(y) < PIN_TOLERANCE:
        return "south"
    if abs(x - notch["x"]) < PIN_TOLERANCE and y >= notch["y"] - PIN_TOLERANCE:
        return "notch"
    if abs(y - notch["y"]) < PIN_TOLERANCE and x >= notch["x"] - PIN_TOLERANCE:
        return "notch"
    if abs(x - notch["width"]) < PIN_TOLERANCE:
        return "east"
    if abs(y - notch["height"]) < PIN_TOLERANCE:
        return "north"
    return "inside"


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else 0


def check_outline(design, settings, failures):
    die = design["die"]
    notch = notch_of(die)
    failures.check(notch is not None, "the die is an L with its notch at the northeast")
    if notch is None:
        return None
    notch_width = notch["width"] - notch["x"]
    notch_height = notch["height"] - notch["y"]
    failures.check(abs(notch_width - float(settings["notch_width"])) < 0.06
                   and abs(notch_height - float(settings["notch_height"])) < 0.28,
                   f"notch {notch_width:.3f} by {notch_height:.2f} um, {notch_width / notch['width']:.1%} of the width "
                   f"by {notch_height / notch['height']:.1%} of the height")
    failures.check(abs(notch["width"] - float(settings["die_width"])) < 1.0
                   and abs(notch["height"] - float(settings["die_height"])) < 1.0,
                   f"outline {notch['width']:.2f} by {notch['height']:.2f} um")
    return notch


def check_keepout(design, sizes, notch, failures):
    inside = [name for name, component in design["components"].items()
              if component["location"] and inside_notch(placed_box(component, sizes), notch)]
    failures.check(not inside, f"no cell in the notch ({len(inside)} found{': ' + inside[0] if inside else ''})")
    rows = [row for row in design["rows"] if row[0] >= notch["x"] - EDGE_TOLERANCE and row[1] >= notch["y"] - EDGE_TOLERANCE]
    failures.check(not rows, f"no row in the notch ({len(rows)} found)")


def check_utilisation(design, sizes, settings, failures):
    margin = float(settings["core_margin"])
    notch = notch_of(design["die"])
    core = polygon_area(design["die"]) - margin * 2 * (notch["width"] + notch["height"]) + 4 * margin * margin
    unplaced = [name for name, component in design["components"].items() if component["location"] is None]
    failures.check(not unplaced, f"every instance is placed ({len(unplaced)} not)")
    area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in design["components"].values())
    target = float(settings["utilisation_target"])
    tolerance = float(settings["utilisation_tolerance"])
    share = area / core
    failures.check(abs(share - target) <= tolerance,
                   f"utilisation of the L {share:.1%} (cells, taps and macros over {core:.0f} um2 of core), "
                   f"target {target:.0%} within {tolerance:.0%}")


def check_pins(design, notch, failures):
    for name, pin in sorted(design["pins"].items()):
        if pin["supply"]:
            failures.check(pin["layer"] in ("M8", "M9"), f"supply pin {name} on the M8 and M9 straps, found on {pin['layer']}")
            continue
        if pin["location"] is None:
            failures.check(False, f"pin {name} is placed")
            continue
        side = pin_side(pin["location"], design["die"], notch)
        wanted = [group for group, patterns in PIN_GROUPS.items()
                  if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if not wanted:
            failures.check(False, f"pin {name} belongs to a pin group")
        elif side != wanted[0]:
            failures.check(False, f"pin {name} on the {wanted[0]} edge, found on the {side} edge")
        if layer_number(pin["layer"]) > MAX_SIGNAL_LAYER:
            failures.check(False, f"pin {name} on M1 to M{MAX_SIGNAL_LAYER}, found on {pin['layer']}")
    failures.check(True, f"{len(design['pins'])} pins checked for their edge and layer")


def check_macros(design, sizes, lists, settings, failures):
    margin = float(settings["core_margin"])
    channel = float(settings["macro_channel"])
    notch = notch_of(design["die"])
    macros = {name: c for name, c in design["components"].items() if c["master"] in lists["macro_masters"]}
    expected = int(settings.get("macro_count", "22"))
    failures.check(len(macros) == expected, f"{expected} macros ({len(macros)} found)")
    boxes = {name: placed_box(c, sizes) for name, c in macros.items()}
    clear = lists.get("pin_clear_masters", [])
    check_pins_clear(design, {n: b for n, b in boxes.items() if macros[n]["master"] in clear}, notch,
                     float(settings["macro_row_halo"]), margin, failures, " of " + (", ".join(clear) or "no listed master"))
    # the other macros' covered pins are shown, not judged
    others = {n: b for n, b in boxes.items() if macros[n]["master"] not in clear}
    check_pins_clear(design, others, notch, float(settings["macro_row_halo"]), margin, None, " of the other macros")
    for name, component in sorted(macros.items()):
        failures.check(component["orient"] in ("N", "FN"), f"{name} upright, found {component['orient']}")
        failures.check(component["status"] == "FIXED", f"{name} fixed")
        x0, y0, x1, y1 = boxes[name]
        # the pins face the channel: west in N, east when mirrored
        pin_x = x0 if component["orient"] == "N" else x1
        facing = [other for other, box in boxes.items() if other != name and box[1] < y1 and box[3] > y0
                  and (box[2] > pin_x - channel + EDGE_TOLERANCE if component["orient"] == "N" else box[0] < pin_x + channel - EDGE_TOLERANCE)
                  and (box[0] < pin_x if component["orient"] == "N" else box[2] > pin_x)]
        failures.check(not facing, f"{name} has a {channel:g} um channel in front of its pins")
    # each column of macros stands on a core edge
    edge_touching = set()
    for name, (x0, y0, x1, y1) in boxes.items():
        if (abs(y0 - margin) < EDGE_TOLERANCE or abs(y1 - (notch["height"] - margin)) < EDGE_TOLERANCE
                or abs(x1 - (notch["width"] - margin)) < 0.1 or abs(x0 - margin) < EDGE_TOLERANCE):
            edge_touching.add(name)
    changed = True
    while changed:
        changed = False
        for name, box in boxes.items():
            if name in edge_touching:
                continue
            for other in list(edge_touching):
                near = boxes[other]
                if box[0] < near[2] and box[2] > near[0] and (-EDGE_TOLERANCE < box[1] - near[3] < STACK_GAP or -EDGE_TOLERANCE < near[1] - box[3] < STACK_GAP):
                    edge_touching.add(name)
                    changed = True
                    break
    loose = sorted(set(boxes) - edge_touching)
    failures.check(not loose, f"every macro is flush with the core edge or stacked on one that is ({len(loose)} not{': ' + loose[0] if loose else ''})")


def check_pins_clear(design, boxes, notch, halo, margin, failures, which):
    # A pin lies inside a macro's footprint or halo when its place along its
    # edge falls within the macro's extent with the halo, and the macro with
    # its halo reaches the core margin of that edge, so that no register can
    # stand between the pin and the macro (DR-25).
    if notch is None:
        return
    edges = {
        "west": lambda box: (box[0], (box[1], box[3]), 1),
        "south": lambda box: (box[1], (box[0], box[2]), 0),
        "east": lambda box: (notch["width"] - box[2], (box[1], box[3]), 1),
        "north": lambda box: (notch["height"] - box[3], (box[0], box[2]), 0),
    }
    covered = []
    for name, pin in sorted(design["pins"].items()):
        if pin["supply"] or pin["location"] is None:
            continue
        side = pin_side(pin["location"], design["die"], notch)
        if side == "notch":
            x, y = pin["location"]
            if abs(x - notch["x"]) < PIN_TOLERANCE:
                reach = lambda box: (notch["x"] - box[2], (box[1], box[3]), 1)
            else:
                reach = lambda box: (notch["y"] - box[3], (box[0], box[2]), 0)
        elif side in edges:
            reach = edges[side]
        else:
            continue
        for macro, box in sorted(boxes.items()):
            distance, (low, high), axis = reach(box)
            along = pin["location"][axis]
            if distance - halo <= margin + EDGE_TOLERANCE and low - halo < along < high + halo:
                covered.append(f"{name} under {macro}")
                break
    text = (f"no pin inside the footprint or {halo:g} um halo{which} ({len(boxes)} macros, {len(covered)} pins found"
            f"{': ' + ', '.join(covered[:4]) if covered else ''})")
    if failures is None:
        print("note  " + text)
    else:
        failures.check(not covered, text)


def check_layers(design, settings, failures):
    top = settings["routing_layer_max"]
    failures.check(layer_number(top) <= MAX_SIGNAL_LAYER and layer_number(settings["routing_layer_min"]) >= 1,
                   f"signal routing layers {settings['routing_layer_min']} to {top} within M1 to M{MAX_SIGNAL_LAYER}")
    high = [name for name, connections in design["nets"].items() for key, layers in connections
            if key == "__layers__" and any(layer_number(layer) > MAX_SIGNAL_LAYER for layer in layers)]
    failures.check(not high, f"no signal wire above M{MAX_SIGNAL_LAYER} ({len(high)} nets)")


def check_scan(design, lists, directions, spare_prefix, failures):
    components = design["components"]
    net_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance != "__layers__":
                net_of[(instance, pin)] = net
    connections = {net: [(i, p) for i, p in pins if i != "__layers__"] for net, pins in design["nets"].items()}

    def master(instance):
        return components.get(instance, {}).get("master", "")

    def passes(instance):
        return re.match(r"(BUF|INV|HB|CKINV)", master(instance)) is not None

    def driver(net):
        for instance, pin in connections.get(net, []):
            if instance == "PIN":
                return ("PIN", pin)
            if directions.get((master(instance), pin)) == "OUTPUT":
                return (instance, pin)
        return None

    def clock_root(instance):
        net = net_of.get((instance, "CLK"))
        for _ in range(64):
            source = driver(net)
            if source is None or source[0] == "PIN":
                return net
            cell = source[0]
            if master(cell).startswith("ICG"):
                net = net_of.get((cell, "CLK"))
            elif passes(cell):
                net = net_of.get((cell, "A"))
            else:
                return cell
        return None

    def successors(net):
        # scan inputs, lockup latches and scan outputs behind the net, through buffers and inverters
        found, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in connections.get(current, []):
                if instance == "PIN" and pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                elif master(instance).startswith("SDFH") and pin == "SI":
                    found.append((instance, "QN"))
                elif master(instance).startswith("DLL") and pin == "D":
                    found.append((instance, "Q"))
                elif passes(instance) and pin == "A":
                    queue.append(net_of.get((instance, "Y")))
        return found

    count = int(lists["scan_chain_count"][0])
    lengths = []
    chained = set()
    for chain in range(count):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        flops, end, last_flop, latched, unlatched = 0, None, None, False, []
        for _ in range(200000):
            following = successors(net) if net else []
            if len(following) != 1:
                break
            instance, out = following[0]
            if instance == "PIN":
                end = out
                break
            if master(instance).startswith("SDFH"):
                if last_flop and not latched and clock_root(last_flop) != clock_root(instance):
                    unlatched.append(instance)
                flops += 1
                chained.add(instance)
                last_flop, latched = instance, False
            else:
                latched = True
            net = net_of.get((instance, out))
        failures.check(end == f"scan_out[{chain}]", f"chain {chain} runs from scan_in[{chain}] to scan_out[{chain}] ({flops} flops)")
        failures.check(not unlatched, f"chain {chain} has a lockup latch wherever it changes clock tree ({len(unlatched)} missing)")
        if last_flop:
            failures.check(not re.search(r"_sync\.stage\[0\]", last_flop), f"chain {chain} does not end on a first synchroniser stage")
        lengths.append(flops)
    scan_flops = [n for n, c in components.items() if c["master"].startswith("SDFH")]
    failures.check(len(chained) == len(scan_flops), f"every scan flop is on a chain ({len(chained)} of {len(scan_flops)})")
    if lengths and min(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / (sum(lengths) / len(lengths))
        failures.check(spread <= 0.05, f"{count} chains balanced within 5% ({min(lengths)} to {max(lengths)} flops)")
    patterns = [p.replace("\\[", "[[]").replace("\\]", "[]]") for p in lists["scan_skip"]]
    plain = [n for n, c in components.items() if c["master"].startswith("DFF") and not n.startswith(spare_prefix)]
    unlisted = [n for n in plain if not any(fnmatch.fnmatchcase(n, p) for p in patterns)]
    failures.check(not unlisted, f"flops without scan are those the settings exempt ({len(plain)} plain, "
                   f"{len(unlisted)} not exempt{': ' + unlisted[0] if unlisted else ''})")


def check_spares(design, sizes, directions, settings, lists, failures):
    prefix = settings["spare_prefix"]
    components = design["components"]
    spares = {name: c for name, c in components.items() if name.startswith(prefix)}
    mix = lists["spare_mix"]
    wanted = {"tie": settings["spare_tie"]}
    for kind, master, count in zip(mix[0::3], mix[1::3], mix[2::3]):
        for index in range(int(count)):
            wanted[f"{kind}{index}"] = master
    islands = {}
    for name, component in spares.items():
        match = re.fullmatch(re.escape(prefix) + r"(c\d+r\d+)_(\w+)", name)
        if not match:
            failures.check(False, f"spare {name} is named by its island and kind")
            continue
        islands.setdefault(match.group(1), {})[match.group(2)] = component
    failures.check(len(islands) > 0, f"{len(islands)} spare islands")

    # grid squares over the core's bounding box, as the flow draws them
    margin = float(settings["core_margin"])
    pitch = float(settings["spare_pitch"])
    xs = [x for x, _ in design["die"]]
    ys = [y for _, y in design["die"]]
    core_x, core_y = min(xs) + margin, min(ys) + margin
    width, height = max(xs) - min(xs) - 2 * margin, max(ys) - min(ys) - 2 * margin
    x_pitch = width / math.ceil(width / pitch)
    y_pitch = height / math.ceil(height / pitch)

    incomplete, loose, off_grid, wrong_ties, driving = [], [], [], [], []
    anchors = []
    connections = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            if instance != "__layers__":
                connections[(instance, pin)] = net
    for island, cells in sorted(islands.items()):
        masters = {kind: c["master"] for kind, c in cells.items()}
        if masters != wanted:
            incomplete.append(island)
        if any(c["status"] != "FIXED" for c in cells.values()):
            loose.append(island)
        column, line = map(int, re.fullmatch(r"c(\d+)r(\d+)", island).groups())
        x = min(c["location"][0] for c in cells.values())
        y = min(c["location"][1] for c in cells.values())
        anchors.append((x, y))
        x0, y0 = core_x + column * x_pitch, core_y + line * y_pitch
        if not (x0 - EDGE_TOLERANCE <= x < x0 + x_pitch and y0 - EDGE_TOLERANCE <= y < y0 + y_pitch):
            off_grid.append(island)
        tie_net = connections.get((f"{prefix}{island}_tie", "L"))
        for kind, component in cells.items():
            name = f"{prefix}{island}_{kind}"
            for (macro, pin), direction in directions.items():
                if macro != component["master"] or pin in ("VDD", "VSS"):
                    continue
                net = connections.get((name, pin))
                if kind == "tie" or direction == "OUTPUT":
                    if kind != "tie" and net is not None:
                        driving.append(f"{name}/{pin}")
                elif net is None or net != tie_net:
                    wrong_ties.append(f"{name}/{pin}")
        if tie_net is not None:
            others = [i for i, _ in design["nets"][tie_net] if i != "__layers__" and not i.startswith(f"{prefix}{island}_")]
            wrong_ties.extend(f"{tie_net} also reaches {i}" for i in others)
    failures.check(not incomplete, f"every island holds the mix of the settings ({len(incomplete)} do not"
                   f"{': ' + incomplete[0] if incomplete else ''})")
    failures.check(not loose, f"every spare is fixed ({len(loose)} islands are not)")
    failures.check(not off_grid, f"every island stands in its grid square of {x_pitch:.2f} by {y_pitch:.2f} um ({len(off_grid)} do not"
                   f"{': ' + off_grid[0] if off_grid else ''})")
    failures.check(not wrong_ties, f"every spare input is tied to its own island's tie cell ({len(wrong_ties)} are not"
                   f"{': ' + wrong_ties[0] if wrong_ties else ''})")
    failures.check(not driving, f"no spare output drives a net ({len(driving)} do{': ' + driving[0] if driving else ''})")

    logic = [c for name, c in components.items() if not name.startswith(prefix) and c["location"]
             and c["master"] not in lists["macro_masters"] and not c["master"].startswith(("TAPCELL", "FILLER", "DECAP"))]
    share = len(spares) / (len(spares) + len(logic))
    failures.check(0.0075 <= share <= 0.015, f"spares are {share:.2%} of the placed cells ({len(spares)} of "
                   f"{len(spares) + len(logic)}), target about 1%")
    farthest, where = 0.0, None
    for component in logic:
        x, y = component["location"]
        w, h = sizes[component["master"]]
        x, y = x + w / 2, y + h / 2
        distance = min(((x - ax) ** 2 + (y - ay) ** 2) ** 0.5 for ax, ay in anchors) if anchors else float("inf")
        if distance > farthest:
            farthest, where = distance, (round(x, 1), round(y, 1))
    failures.check(farthest <= SPARE_REACH, f"every cell within {SPARE_REACH} um of a spare island "
                   f"(farthest {farthest:.1f} um, at {where})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()

    settings, lists = read_settings(args.settings)
    lef_dir = os.path.join(settings["platform_dir"], "lef")
    lefs = [os.path.join(lef_dir, name) for name in lists["cell_lefs"]]
    lefs += [os.path.join(lef_dir, name + ".lef") for name in lists["macro_masters"]]
    sizes, directions = read_lef_sizes(lefs)
    design = read_def(args.def_file)

    failures = Failures()
    notch = check_outline(design, settings, failures)
    if notch is not None:
        check_keepout(design, sizes, notch, failures)
        check_utilisation(design, sizes, settings, failures)
        check_pins(design, notch, failures)
        check_macros(design, sizes, lists, settings, failures)
    check_layers(design, settings, failures)
    check_scan(design, lists, directions, settings["spare_prefix"], failures)
    check_spares(design, sizes, directions, settings, lists, failures)

    if failures.items:
        print(f"check_floorplan: {len(failures.items)} failed")
        return 1
    print("check_floorplan: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
