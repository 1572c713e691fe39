#!/usr/bin/env python3
"""Predict which windows a sign-off DRC seed draws, and pick seeds for the windows not yet judged.

This is a prediction, not sign-off's own code. The rule was read in sign-off's
source (asap7.py, _windows): each square of the window grid holds the signal
wiring whose shapes have their lower left corner in it, the draw ranks the
squares by -log(u) / (wires + max wires / 100 + 1) with u from a SHA-256 of
"TOP SEED (column, line)", takes the first fifth (at least 36) and writes them
as window0.gds onwards, most wires first. Here the wiring is read from the
routed DEF by this script's own parse, with the vias of the technology LEF.
Compare a prediction with the clips that scripts/drc_windows.py places before
trusting it.
"""

import argparse
import hashlib
import json
import math
import re
import sys

import numpy as np

import drc_windows

WINDOWS_AT_LEAST = 36


def fail(message):
    raise SystemExit(f"FAIL  {message}")


def read_lef(path):
    """Layer widths, directions and via boxes, in microns."""
    widths, wrong_way, directions, vias, routing = {}, {}, {}, {}, set()
    block, name, layer = None, None, None
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            if block is None and words[0] in ("LAYER", "VIA") and len(words) in (2, 3) and words[-1] != ";":
                block, name = words[0], words[1]
                if block == "VIA":
                    vias[name] = []
                continue
            if block is not None and words[0] == "END" and len(words) >= 2 and words[1] == name:
                block = None
                continue
            if block == "LAYER":
                if words[0] == "WIDTH" and len(words) == 3 and words[2] == ";" and name not in widths:
                    widths[name] = float(words[1])
                elif words[0] == "WRONGWAYWIDTH":
                    wrong_way[name] = float(words[1])
                elif words[0] == "DIRECTION":
                    directions[name] = words[1]
                elif words[:2] == ["TYPE", "ROUTING"]:
                    routing.add(name)
            elif block == "VIA":
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    vias[name].append((layer, *map(float, words[1:5])))
                elif words[0] == "POLYGON":
                    fail(f"{path}: via {name} has a polygon, which this script does not read")
    return {layer: width for layer, width in widths.items() if layer in routing}, wrong_way, directions, vias


def def_sections(path):
    sections, current, lines = {}, None, []
    with open(path) as handle:
        for line in handle:
            head = line.split(None, 1)[0] if line.strip() else ""
            if current is None:
                if head in ("UNITS", "DIEAREA"):
                    sections[head] = line
                elif head in ("VIAS", "NONDEFAULTRULES", "SPECIALNETS", "NETS", "FILLS"):
                    current, lines = head, []
            elif line.startswith("END " + current):
                sections[current] = "".join(lines)
                current = None
            else:
                lines.append(line)
    if current is not None:
        fail(f"{path}: section {current} has no end")
    return sections


def entries(text):
    return [entry.strip() for entry in re.split(r";\s*\n", text or "") if entry.strip()]


class Wiring:
    """Lower left corners of the signal shapes of a routed DEF, in microns."""

    def __init__(self, def_path, lef_path):
        sections = def_sections(def_path)
        if "NETS" not in sections:
            fail(f"{def_path}: no NETS section")
        self.units = int(sections["UNITS"].split()[3])
        self.corners = []
        widths, wrong_way, directions, lef_vias = read_lef(lef_path)
        self.width = {}
        for layer, width in widths.items():
            across = max(width, wrong_way.get(layer, width))
            along = self.dbu(width)
            self.width[layer] = (along, self.dbu(across)) if directions.get(layer) == "HORIZONTAL" else (self.dbu(across), along)
        self.vias = {name: [(layer, *map(self.dbu, box)) for layer, *box in boxes] for name, boxes in lef_vias.items()}
        self.read_vias(sections.get("VIAS"))
        self.rules = self.read_rules(sections.get("NONDEFAULTRULES"))
        self.check_special(sections.get("SPECIALNETS"))
        for entry in entries(sections["NETS"]):
            self.read_net(entry)
        for entry in entries(sections.get("FILLS")):
            for corners in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
                x0, y0, x1, y1 = map(int, corners)
                self.corners.append((min(x0, x1), min(y0, y1)))
        self.corners = np.array(self.corners, dtype=float).reshape(-1, 2) / self.units

    def dbu(self, microns):
        return int(round(microns * self.units))

    def read_vias(self, text):
        for entry in entries(text):
            name = entry.split()[1]
            if "VIARULE" in entry:
                self.vias[name] = None
                continue
            self.vias[name] = [(layer, min(int(a), int(c)), min(int(b), int(d)), max(int(a), int(c)), max(int(b), int(d)))
                               for layer, a, b, c, d in re.findall(r"RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)]

    def read_rules(self, text):
        rules = {}
        for entry in entries(text):
            name = entry.split()[1]
            rules[name] = {layer: int(width) for layer, width in re.findall(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)", entry)}
        return rules

    def check_special(self, text):
        for entry in entries(text):
            use = re.search(r"\+\s*USE\s+(\S+)", entry)
            if (use is None or use[1] not in ("POWER", "GROUND")) and re.search(r"\+\s*(ROUTED|FIXED|COVER|SHIELD)", entry):
                fail(f"special net {entry.split()[1]} is wired and is no supply; this script counts no special wiring")

    def read_net(self, entry):
        head = entry.split(None, 2)
        use = re.search(r"\+\s*USE\s+(\S+)", entry)
        if use and use[1] in ("POWER", "GROUND"):
            return
        rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", entry)
        rule = self.rules.get(rule[1], {}) if rule else {}
        paths = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\s|\sNEW\s", entry)[1:]
        for path in paths:
            path = re.split(r"\s\+\s", path)[0]
            try:
                self.read_path(path, rule)
            except (KeyError, ValueError, IndexError, TypeError) as error:
                fail(f"net {head[1]}: cannot read the wire '{path.strip()[:100]}' ({error!r})")

    def read_path(self, path, rule):
        words = re.findall(r"\([^)]*\)|\S+", path)
        layer, last, drawn, at = words[0], None, True, 1
        while at < len(words):
            word = words[at]
            at += 1
            if word.startswith("("):
                values = word[1:-1].split()
                point = (last[0] if values[0] == "*" else int(values[0]), last[1] if values[1] == "*" else int(values[1]), *map(int, values[2:]))
                if last is not None and drawn and last[:2] != point[:2]:
                    self.segment(layer, rule, *sorted([last, point]))
                last, drawn = point, True
            elif word == "RECT":
                x0, y0, x1, y1 = map(int, words[at][1:-1].split())
                at += 1
                self.corners.append((last[0] + min(x0, x1), last[1] + min(y0, y1)))
            elif word == "TAPER":
                rule = {}
            elif word == "TAPERRULE":
                rule = self.rules[words[at]]
                at += 1
            elif word == "MASK":
                at += 1
            elif word == "VIRTUAL":
                drawn = False
            else:
                boxes = self.vias[word]
                if boxes is None:
                    raise ValueError(f"via {word} is given by a rule, which this script does not expand")
                self.corners += [(last[0] + x0, last[1] + y0) for _, x0, y0, _, _ in boxes]
                layers = {box[0] for box in boxes if box[0] in self.width}
                if layer not in layers or len(layers) != 2:
                    raise ValueError(f"via {word} does not join {layer} to one other metal")
                layer = (layers - {layer}).pop()
                last = last[:2]

    def segment(self, layer, rule, low, high):
        upright = low[1] != high[1]
        if upright and low[0] != high[0]:
            raise ValueError("a wire that is neither horizontal nor vertical")
        half = (rule[layer] if layer in rule else self.width[layer][upright]) // 2
        before = low[2] if len(low) > 2 else half
        self.corners.append((low[0] - half, low[1] - before) if upright else (low[0] - before, low[1] - half))


def wire_counts(wiring, xs, ys):
    return np.histogram2d(wiring.corners[:, 0], wiring.corners[:, 1], (xs, ys))[0]


def draw(top, seed, wires):
    columns, lines = wires.shape
    weight = wires.max() / 100 + 1

    def rank(square):
        value = int.from_bytes(hashlib.sha256(f"{top} {seed} {square}".encode()).digest()[:6]) + 1
        return -math.log(value / 2 ** 48) / (wires[square] + weight)

    count = max(WINDOWS_AT_LEAST, math.ceil(columns * lines / 5))
    chosen = sorted(np.ndindex(columns, lines), key=rank)[:count]
    return [tuple(map(int, square)) for square in sorted(chosen, key=lambda square: -wires[square])]


def parse_seeds(text):
    seeds = []
    for part in text.split(","):
        low, _, high = part.partition(":")
        seeds += list(range(int(low), int(high) + 1)) if high else [int(low)]
    return seeds


def target_squares(texts, xs, ys):
    """Windows named as 'column,line' or overlapped by 'x0,y0,x1,y1' rectangles in um."""
    columns, lines = len(xs) - 1, len(ys) - 1
    squares = set()
    for text in texts:
        try:
            values = [float(value) for value in text.split(",")]
        except ValueError:
            fail(f"--targets {text}: not numbers with commas between them")
        if len(values) == 2:
            if not all(value.is_integer() for value in values):
                fail(f"--targets {text}: a window is given as whole numbers 'column,line'")
            i, j = map(int, values)
            if not (0 <= i < columns and 0 <= j < lines):
                fail(f"--targets {text}: no such window on the {columns} by {lines} grid")
            squares.add((i, j))
        elif len(values) == 4:
            x0, y0, x1, y1 = values
            if not (x0 < x1 and y0 < y1):
                fail(f"--targets {text}: a rectangle is given as its lower left and upper right corners")
            if x0 < xs[0] or y0 < ys[0] or x1 > xs[-1] or y1 > ys[-1]:
                fail(f"--targets {text}: the rectangle reaches outside the die box "
                     f"({xs[0]:.3f}, {ys[0]:.3f}) to ({xs[-1]:.3f}, {ys[-1]:.3f})")
            squares |= {(i, j) for i in range(columns) if xs[i] < x1 and xs[i + 1] > x0
                        for j in range(lines) if ys[j] < y1 and ys[j + 1] > y0}
        else:
            fail(f"--targets {text}: give 'column,line' or 'x0,y0,x1,y1'")
    return squares


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the layout")
    parser.add_argument("--gds", help="GDS of the layout, whose top cell box sign-off cuts into windows (default: the DEF's die box)")
    parser.add_argument("--lef", required=True, help="technology LEF, for the vias")
    parser.add_argument("--top", help="design top (default: design.json)")
    parser.add_argument("--predict", help="seeds to predict, such as 0,3:7; prints each draw's squares in window order")
    parser.add_argument("--judged", help="file of squares already judged, as drc_windows.py --write writes")
    parser.add_argument("--pick", type=int, default=0, help="seeds to pick, one after another, for the most squares not yet judged")
    parser.add_argument("--search", default="0:100000", help="seeds to search when picking")
    parser.add_argument("--targets", nargs="+", help="pick only for these windows, each given as 'column,line' "
                        "or as a rectangle 'x0,y0,x1,y1' in um that takes every window it overlaps")
    parser.add_argument("--write", help="write the predicted squares of --predict, one line per window")
    parser.add_argument("--write-union", help="write the union of the --predict draws, as drc_windows.py --write does")
    args = parser.parse_args()

    top = args.top or json.load(open("design.json"))["top"]
    box = drc_windows.die_box(args.def_file, args.gds)
    xs, ys = drc_windows.grid(box)
    wiring = Wiring(args.def_file, args.lef)
    wires = wire_counts(wiring, xs, ys)
    columns, lines = wires.shape
    print(f"die {box[2] - box[0]:.3f} by {box[3] - box[1]:.3f} um, {columns} by {lines} windows; "
          f"{len(wiring.corners)} signal shapes, {int(wires.sum())} of them in the grid, at most {int(wires.max())} in a window")
    empty = int((wires == 0).sum())
    print(f"windows with no signal shape: {empty}")

    targets = None
    if args.targets:
        targets = target_squares(args.targets, xs, ys)
        print(f"target windows: {len(targets)}, " + " ".join(f"{i},{j}" for i, j in sorted(targets)))

    if args.predict:
        rows, union = [], set()
        for seed in parse_seeds(args.predict):
            squares = draw(top, seed, wires)
            union |= set(squares)
            print(f"seed {seed}: {len(squares)} windows, " + " ".join(f"{i},{j}" for i, j in squares))
            rows += [f"{seed} {at} {i} {j}\n" for at, (i, j) in enumerate(squares)]
        if args.write:
            with open(args.write, "w") as handle:
                handle.write("# seed window column line, predicted by scripts/drc_seeds.py\n")
                handle.writelines(rows)
        if args.write_union:
            drc_windows.write_union(args.write_union, union, f"predicted by scripts/drc_seeds.py for seeds {args.predict}")

    if args.pick:
        judged = drc_windows.read_union(args.judged) if args.judged else set()
        squares = list(np.ndindex(columns, lines))
        bit = {square: 1 << at for at, square in enumerate(squares)}
        left = sum(bit[square] for square in squares if square not in judged)
        print(f"not yet judged: {left.bit_count()} of {columns * lines} windows")
        if targets is not None:
            left &= sum(bit[square] for square in targets)
            print(f"target windows not yet judged: {left.bit_count()} of {len(targets)}")
        candidates = {seed: sum(bit[square] for square in draw(top, seed, wires)) for seed in parse_seeds(args.search)}
        for _ in range(args.pick):
            if targets is not None and not left:
                print("every target window is taken")
                break
            seed = max(candidates, key=lambda seed: ((candidates[seed] & left).bit_count(), -seed))
            drawn = candidates.pop(seed)
            gain = (drawn & left).bit_count()
            if not gain:
                print(f"no seed of {args.search} draws a window that is left")
                break
            left &= ~drawn
            print(f"pick seed {seed}: {gain} new windows, {left.bit_count()} left")
        empty_left = [square for square in squares if left & bit[square] and wires[square] == 0]
        print(f"left with no signal shape: {len(empty_left)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
