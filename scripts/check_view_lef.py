#!/usr/bin/env python3
"""Compares the LEF abstract's outline and pins with the routed DEF, and checks that the notch is open up to the ib_ pins."""

import argparse
import re
import sys

# the parent's router reaches a pin up to this far inside the notch edge
PIN_DEPTH_UM = 1.0

# the abstract's obstructions stop this far inside the die's edges
EDGE_BAND_UM = 1.5

# layers that the parent routes on; implant layers block nothing
ROUTING = re.compile(r"M\d+|V\d+")


class Failures:
    def __init__(self):
        self.items = []

    def add(self, text):
        if len(self.items) < 20:
            print("FAIL  " + text)
        elif len(self.items) == 20:
            print("FAIL  and more, counted at the end")
        self.items.append(text)


def rounded(values):
    return tuple(round(value, 3) for value in values)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def read_lef(path, failures):
    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": []}
    pin = None
    layer = None
    in_obstruction = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        failures.add(f"cannot read {path} ({error.strerror})")
        return None
    for number, line in enumerate(lines, 1):
        fields = line.replace(";", " ").split()
        if not fields or fields[0].startswith("#"):
            continue
        keyword = fields[0]
        if keyword == "SIZE":
            macro["size"] = (float(fields[1]), float(fields[3]))
        elif keyword == "ORIGIN":
            macro["origin"] = (float(fields[1]), float(fields[2]))
        elif keyword == "PIN":
            pin = {"name": fields[1], "direction": None, "shapes": set()}
            macro["pins"][fields[1]] = pin
        elif keyword == "DIRECTION" and pin:
            pin["direction"] = fields[1]
        elif keyword == "OBS":
            in_obstruction = True
            pin = None
        elif keyword == "LAYER":
            layer = fields[1]
        elif keyword == "RECT":
            try:
                rect = rounded(float(value) for value in fields[1:5])
            except (ValueError, IndexError):
                failures.add(f"{path}:{number} not understood: {line}")
                continue
            if in_obstruction:
                macro["obstructions"].append((layer, rect))
            elif pin:
                pin["shapes"].add((layer, rect))
            else:
                failures.add(f"{path}:{number}: a rectangle outside a pin or the obstructions")
        elif keyword == "END" and len(fields) > 1 and pin and fields[1] == pin["name"]:
            pin = None
        elif keyword == "END" and len(fields) == 1 and in_obstruction and layer is not None and not pin:
            in_obstruction = False
    if macro["size"] is None:
        failures.add(f"{path} has no SIZE")
        return None
    return macro


ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def(path, failures):
    units = None
    die = None
    pins = {}
    statement = []
    in_pins = False
    try:
        handle = open(path)
    except OSError as error:
        failures.add(f"cannot read {path} ({error.strerror})")
        return None
    with handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = list(zip(numbers[0::2], numbers[1::2]))
            elif line.startswith("PINS "):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                statement += line.split()
                if statement and statement[-1] == ";":
                    parse_pin(statement, pins)
                    statement = []
    if units is None or die is None or not pins:
        failures.add(f"{path}: no units, die area or pins before END PINS")
        return None
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    scale = 1.0 / units
    outline = [(x * scale, y * scale) for x, y in die]
    for pin in pins.values():
        pin["shapes"] = {(layer, rounded(value * scale for value in rect)) for layer, rect in pin["shapes"]}
    return {"outline": outline, "pins": pins}


def parse_pin(tokens, pins):
    name = tokens[1]
    pin = {"name": name, "direction": None, "shapes": set()}
    layers = []
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "DIRECTION":
            pin["direction"] = tokens[index + 1]
        elif token == "LAYER":
            x0, y0, x1, y1 = (int(value) for value in (tokens[index + 3], tokens[index + 4], tokens[index + 7], tokens[index + 8]))
            layers.append((tokens[index + 1], (x0, y0, x1, y1)))
        elif token in ("PLACED", "FIXED", "COVER"):
            x, y, orient = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
            for layer, (x0, y0, x1, y1) in layers:
                corners = [ORIENT[orient](px, py) for px, py in ((x0, y0), (x1, y1))]
                xs = sorted(cx + x for cx, _ in corners)
                ys = sorted(cy + y for _, cy in corners)
                pin["shapes"].add((layer, (xs[0], ys[0], xs[1], ys[1])))
            layers = []
        index += 1
    pins[name] = pin


def notch_of(outline, failures):
    xs = sorted({x for x, _ in outline})
    ys = sorted({y for _, y in outline})
    box = (xs[0], ys[0], xs[-1], ys[-1])
    inner = [(x, y) for x, y in outline if x not in (box[0], box[2]) and y not in (box[1], box[3])]
    missing = [(x, y) for x in (box[0], box[2]) for y in (box[1], box[3]) if (x, y) not in outline]
    if len(outline) != 6 or len(inner) != 1 or len(missing) != 1:
        failures.add(f"the die is not an L with one notch: {outline}")
        return box, None
    (inner_x, inner_y), (corner_x, corner_y) = inner[0], missing[0]
    notch = (min(inner_x, corner_x), min(inner_y, corner_y), max(inner_x, corner_x), max(inner_y, corner_y))
    return box, notch


def compare_reference(args, lef, box, notch, failures):
    """The notch keeps its size, and each notch pin its place from the die's northeast corner."""
    reference = read_lef(args.reference, failures)
    if reference is None:
        return
    width, height = reference["size"]
    origin = reference["origin"]
    outline = []
    for name, pin in reference["pins"].items():
        if name.startswith(args.pins):
            outline.append(name)
    # the reference's notch from its obstruction-free corner: its pins' inner edges
    ref_box = (-origin[0], -origin[1], width - origin[0], height - origin[1])
    if not outline:
        failures.add(f"no {args.pins} pin in {args.reference}")
        return
    shift = (box[2] - ref_box[2], box[3] - ref_box[3])
    moved = 0
    for name in outline:
        if name not in lef["pins"]:
            failures.add(f"notch pin {name} of {args.reference} is not in the LEF")
            continue
        expected = {(layer, rounded((x0 + shift[0], y0 + shift[1], x1 + shift[0], y1 + shift[1])))
                    for layer, (x0, y0, x1, y1) in reference["pins"][name]["shapes"]}
        if expected != lef["pins"][name]["shapes"]:
            failures.add(f"pin {name}: {sorted(lef['pins'][name]['shapes'])[:1]} against {sorted(expected)[:1]} "
                         f"from the northeast corner of {args.reference}")
        else:
            moved += 1
    # both notches as their abstracts' obstructions leave them, so that the
    # band kept free along the edges counts the same in both
    notch_size = notch_from_obstructions(lef, box)
    reference_notch = notch_from_obstructions(reference, ref_box)
    if notch_size is None or reference_notch is None or notch_size != reference_notch:
        failures.add(f"notch {notch_size} um, {reference_notch} um in {args.reference}")
        return
    print(f"reference: notch corner free of obstructions {notch_size[0]:.3f} by {notch_size[1]:.3f} um as in {args.reference}, "
          f"{moved} of {len(outline)} {args.pins} pins in place from the northeast corner")


def compare_pins(path, lef, failures):
    earlier = read_lef(path, failures)
    if earlier is None:
        return
    if rounded(earlier["size"]) != rounded(lef["size"]) or rounded(earlier["origin"]) != rounded(lef["origin"]):
        failures.add(f"size {lef['size']} at {lef['origin']}, {earlier['size']} at {earlier['origin']} in {path}")
    same = 0
    for name in sorted(set(earlier["pins"]) | set(lef["pins"])):
        old, new = earlier["pins"].get(name), lef["pins"].get(name)
        if old is None or new is None:
            failures.add(f"pin {name} is only in {path if new is None else 'this LEF'}")
        elif old["direction"] != new["direction"] or old["shapes"] != new["shapes"]:
            failures.add(f"pin {name}: {new['direction']} {sorted(new['shapes'])[:1]}, "
                         f"{old['direction']} {sorted(old['shapes'])[:1]} in {path}")
        else:
            same += 1
    print(f"same pins: {same} of {len(earlier['pins'])} pins of {path} equal in direction, layer and shape")


def notch_from_obstructions(macro, box):
    """Northeast corner that an abstract's routing obstructions leave free, in um."""
    routing = [rect for layer, rect in macro["obstructions"] if ROUTING.fullmatch(layer)]
    right, top = box[2], box[3]
    # the notch's west edge is the east end of the obstructions that reach the top edge,
    # its south edge the north end of those that reach the east edge
    west = max((rect[2] for rect in routing if rect[3] >= top - EDGE_BAND_UM), default=None)
    south = max((rect[3] for rect in routing if rect[2] >= right - EDGE_BAND_UM), default=None)
    if west is None or south is None:
        return None
    return (round(right - west, 3), round(top - south, 3))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--pins", default="ib_", help="prefix of the pins that face the notch")
    parser.add_argument("--reference", help="LEF of an earlier release, whose notch size and notch pins this one keeps")
    parser.add_argument("--same-pins", help="LEF of an earlier release whose size and every pin this one keeps exactly")
    args = parser.parse_args()

    failures = Failures()
    lef = read_lef(args.lef, failures)
    layout = read_def(args.layout, failures)
    if lef is None or layout is None:
        print(f"check_view_lef: {len(failures.items)} failed")
        return 1

    # outline
    box, notch = notch_of(layout["outline"], failures)
    size = (box[2] - box[0], box[3] - box[1])
    if rounded(lef["size"]) != rounded(size) or rounded(lef["origin"]) != rounded((-box[0], -box[1])):
        failures.add(f"LEF size {lef['size']} at origin {lef['origin']}, DEF die {size} from {box[:2]}")
    else:
        print(f"outline: {size[0]:.3f} by {size[1]:.3f} um in both")

    # pins
    lef_names = set(lef["pins"])
    def_names = set(layout["pins"])
    for name in sorted(lef_names - def_names):
        failures.add(f"pin {name} is in the LEF only")
    for name in sorted(def_names - lef_names):
        failures.add(f"pin {name} is in the DEF only")
    matched = 0
    for name in sorted(lef_names & def_names):
        lef_pin, def_pin = lef["pins"][name], layout["pins"][name]
        if lef_pin["direction"] != def_pin["direction"]:
            failures.add(f"pin {name}: direction {lef_pin['direction']} in the LEF, {def_pin['direction']} in the DEF")
        elif lef_pin["shapes"] != def_pin["shapes"]:
            failures.add(f"pin {name}: LEF shapes {sorted(lef_pin['shapes'])[:2]}, DEF shapes {sorted(def_pin['shapes'])[:2]}")
        else:
            matched += 1
    print(f"pins: {matched} of {len(def_names)} equal in name, direction, layer and position")

    # notch
    if notch is None:
        print(f"check_view_lef: {len(failures.items)} failed")
        return 1
    blocked = [(layer, rect) for layer, rect in lef["obstructions"] if overlaps(rect, notch)]
    for layer, rect in blocked[:5]:
        failures.add(f"obstruction on {layer} at {rect} lies in the notch {notch}")
    facing = 0
    for name in sorted(name for name in lef_names if name.startswith(args.pins)):
        for layer, (x0, y0, x1, y1) in lef["pins"][name]["shapes"]:
            # The way from the pin's outer edge to the notch is free on every
            # routing layer. The pin itself lies in the edge band, whose metal
            # the abstract shows as obstruction, the pins' own included.
            if x0 >= notch[0] and notch[1] - PIN_DEPTH_UM <= y1 <= notch[1]:
                way = (x0, y1, x1, notch[1])
            elif y0 >= notch[1] and notch[0] - PIN_DEPTH_UM <= x1 <= notch[0]:
                way = (x1, y0, notch[0], y1)
            else:
                failures.add(f"pin {name} on {layer} at {(x0, y0, x1, y1)} is not on a notch edge")
                continue
            closing = [(other, rect) for other, rect in lef["obstructions"] if ROUTING.fullmatch(other) and overlaps(rect, way)]
            if closing:
                failures.add(f"pin {name}: obstruction on {closing[0][0]} at {closing[0][1]} between the pin and the notch")
            else:
                facing += 1
    if not facing:
        failures.add(f"no {args.pins} pin faces the notch")
    print(f"notch: {rounded(notch)} free of {len(lef['obstructions'])} obstruction rectangles, open to {facing} {args.pins} pin shapes")

    if args.reference:
        compare_reference(args, lef, box, notch, failures)
    if args.same_pins:
        compare_pins(args.same_pins, lef, failures)

    if failures.items:
        print(f"check_view_lef: {len(failures.items)} failed")
        return 1
    print("check_view_lef: the LEF matches the routed DEF, and the notch is open up to the pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
