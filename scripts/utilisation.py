#!/usr/bin/env python3
"""Utilisation of the L-shaped core in a routed DEF, against the target in the flow settings."""

import argparse
import collections
import os
import re
import subprocess
import sys

# the classes of a LEF macro that count, and those that do not
COUNTED = {"CORE": "standard cells", "CORE TIEHIGH": "standard cells", "CORE TIELOW": "standard cells",
           "CORE WELLTAP": "taps", "BLOCK": "macros"}
LEFT_OUT = {"CORE SPACER": "fillers and decaps"}


def read_settings(path, names):
    # tclsh reads the settings as the flow does
    script = f"source {path}\n" + "".join(f"puts [list {name} ${name}]\n" for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        raise SystemExit(f"utilisation: cannot read {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(" ")
        settings[name] = value.strip("{}")
    return settings


def read_lefs(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1\b", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([A-Z ]+?)\s*;", body, re.M)
            if not size or not kind:
                raise SystemExit(f"utilisation: {path}: macro {name} lacks SIZE or CLASS")
            masters[name] = (float(size.group(1)) * float(size.group(2)), kind.group(1))
    return masters


def read_def(path, spare_prefix):
    units = None
    die = None
    counts = collections.Counter()
    spares = collections.Counter()
    inside = False
    try:
        handle = open(path)
    except OSError as error:
        raise SystemExit(f"FAIL  cannot read {path} ({error.strerror})")
    with handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                die = [(int(x) / units, int(y) / units) for x, y in points]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    counts[match.group(2)] += 1
                    if match.group(1).startswith(spare_prefix):
                        spares[match.group(2)] += 1
    if units is None or die is None or not inside:
        raise SystemExit(f"utilisation: {path} lacks UNITS, DIEAREA or COMPONENTS")
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return die, counts, spares


def polygon_area(points):
    total = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))
    return total / 2


def core_area(die, margin):
    # The core is the outline moved in by the margin. Each convex corner of
    # a rectilinear outline then gives back margin squared, and each concave
    # one takes it.
    area = polygon_area(die)
    orientation = 1 if area > 0 else -1
    perimeter = 0.0
    convex = concave = 0
    count = len(die)
    for index in range(count):
        (x0, y0), (x1, y1), (x2, y2) = die[index - 1], die[index], die[(index + 1) % count]
        perimeter += abs(x2 - x1) + abs(y2 - y1)
        turn = (x1 - x0) * (y2 - y1) - (y1 - y0) * (x2 - x1)
        if turn * orientation > 0:
            convex += 1
        elif turn * orientation < 0:
            concave += 1
    return abs(area), perimeter, convex, concave, abs(area) - margin * perimeter + margin * margin * (convex - concave)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--target", type=float, help="share of the core, in place of the settings' utilisation_target")
    args = parser.parse_args()

    settings = read_settings(args.settings, ["platform_dir", "cell_lefs", "macro_masters", "core_margin",
                                             "utilisation_target", "utilisation_tolerance", "spare_prefix"])
    lef_dir = os.path.join(settings["platform_dir"], "lef")
    lefs = [os.path.join(lef_dir, name) for name in settings["cell_lefs"].split()]
    lefs += [os.path.join(lef_dir, name + ".lef") for name in settings["macro_masters"].split()]
    masters = read_lefs(lefs)
    die, counts, spares = read_def(args.def_file, settings["spare_prefix"])

    areas = collections.Counter()
    numbers = collections.Counter()
    unknown = sorted(master for master in counts if master not in masters)
    for master, count in counts.items():
        if master not in masters:
            continue
        area, kind = masters[master]
        label = COUNTED.get(kind) or LEFT_OUT.get(kind)
        if label is None:
            unknown.append(f"{master} (class {kind})")
            continue
        areas[label] += area * count
        numbers[label] += count
    if unknown:
        print(f"FAIL  {len(unknown)} masters without a known LEF class or size: {', '.join(unknown[:5])}")
        return 1

    margin = float(settings["core_margin"])
    outline, perimeter, convex, concave, core = core_area(die, margin)
    used = sum(areas[label] for label in set(COUNTED.values()))
    share = used / core
    target = args.target if args.target is not None else float(settings["utilisation_target"])
    tolerance = float(settings["utilisation_tolerance"])

    print(f"outline {outline:.1f} um2, {len(die)} corners ({convex} convex, {concave} concave), perimeter {perimeter:.2f} um")
    print(f"core    {core:.1f} um2 inside a margin of {margin:g} um")
    for label in dict.fromkeys(list(COUNTED.values()) + list(LEFT_OUT.values())):
        state = "counted" if label in COUNTED.values() else "left out"
        print(f"{label:19} {numbers[label]:8d} {areas[label]:10.1f} um2  {state}")
        if label == "standard cells":
            spare_area = sum(masters[master][0] * count for master, count in spares.items())
            print(f"{'  of which spares':19} {sum(spares.values()):8d} {spare_area:10.1f} um2  counted")
    verdict = "pass" if abs(share - target) <= tolerance else "FAIL"
    print(f"{verdict}  utilisation of the L {share:.1%} ({used:.1f} of {core:.1f} um2), target {target:.0%} within {tolerance:.0%}")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
