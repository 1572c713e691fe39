#!/usr/bin/env python3
"""Windows of the die that sign-off's sampled DRC runs judged, and their union.

Sign-off cuts the die box into ceil(width / 10 um) by ceil(height / 10 um)
windows of equal size and writes one GDS clip per drawn window, with every
shape that touches the window grown by 0.6 um kept whole, and the tap cell
nearest to the window. A clip is placed on a square of that grid when the
square's grown window touches all of the clip's small shapes but one tap
cell, and no drawn layer of the layout has more shapes in that grown window
than the clip has. Where several squares pass, the clip's tap must be the
one nearest to the window. A clip that still fits no square or more than
one, or two clips of one draw on one square, stop the script.

A window deep in an empty part of the die, such as the notch, leaves a clip
with the die boundary and a tap only, the same for every window that shares
that tap, so no clip can place it. With --predicted, such a clip takes the
square that scripts/drc_seeds.py predicts for it, provided that square is
one that it fits and every placed clip of the draw agrees with the
prediction; these windows are counted apart from the placed ones.
"""

import argparse
import glob
import hashlib
import json
import math
import os
import re
import sys

import klayout.db as db
import numpy as np

WINDOW_UM = 10.0
MARGIN_UM = 0.6
# long wires, straps and the die boundary reach far beyond a window, so only
# shapes this small are taken to place a clip
SMALL_UM = 2.0
DRAWN = 0


def fail(message):
    raise SystemExit(f"FAIL  {message}")


def def_die_box(path):
    units, corners = None, None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                corners = [tuple(map(int, pair)) for pair in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                break
    if units is None or not corners:
        fail(f"{path}: no UNITS or DIEAREA line")
    xs, ys = [x for x, _ in corners], [y for _, y in corners]
    return (min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)


def gds_die_box(layout):
    box = layout.top_cell().dbbox()
    return (box.left, box.bottom, box.right, box.top)


def die_box(def_path=None, gds_path=None, layout=None):
    """The die box in um; the GDS top cell's box is what sign-off cuts, and a DEF given too must agree with it."""
    if layout is None and gds_path:
        layout = read_layout(gds_path)
    boxes = []
    if layout is not None:
        boxes.append(("GDS", gds_die_box(layout)))
    if def_path:
        boxes.append(("DEF", def_die_box(def_path)))
    if not boxes:
        fail("give the layout's GDS or DEF for the die box")
    if len(boxes) == 2 and any(abs(a - b) > 1e-6 for a, b in zip(boxes[0][1], boxes[1][1])):
        fail(f"the GDS top cell box {boxes[0][1]} is not the DEF die box {boxes[1][1]}, so the grid is not the die's")
    return boxes[0][1]


def grid(box):
    left, bottom, right, top = box
    columns, lines = math.ceil((right - left) / WINDOW_UM), math.ceil((top - bottom) / WINDOW_UM)
    return np.linspace(left, right, columns + 1), np.linspace(bottom, top, lines + 1)


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path}: not a readable layout ({str(error)[:120]})")
    if len(layout.top_cells()) != 1:
        fail(f"{path}: {len(layout.top_cells())} top cells")
    return layout


def read_union(path):
    squares = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 2 or not all(word.isdigit() for word in words):
                fail(f"{path}:{number}: not a line 'column line': {line.strip()}")
            squares.add((int(words[0]), int(words[1])))
    return squares


def write_union(path, squares, note):
    with open(path, "w") as handle:
        handle.write(f"# column line of each judged window, written by scripts/drc_windows.py; {note}\n")
        handle.writelines(f"{i} {j}\n" for i, j in sorted(squares))


class Die:
    """The layout that the draws were cut from, with its window grid and tap cells."""

    def __init__(self, gds_path, def_path):
        self.layout = read_layout(gds_path)
        self.top = self.layout.top_cell()
        self.dbu = self.layout.dbu
        self.box = die_box(def_path, layout=self.layout)
        self.xs, self.ys = grid(self.box)
        self.columns, self.lines = len(self.xs) - 1, len(self.ys) - 1
        self.layers = {(info.layer, info.datatype): index for index in self.layout.layer_indexes()
                       for info in [self.layout.get_info(index)]}
        search = self.top.begin_instances_rec()
        search.targets = "TAPCELL*"
        self.taps, tap_cells = [], {}
        for found in search.each():
            trans = found.trans() * found.inst_trans()
            self.taps.append((trans.disp, found.inst_cell().bbox().transformed(trans)))
            tap_cells[found.inst_cell().cell_index()] = found.inst_cell()
        if not self.taps:
            fail(f"{gds_path}: no TAPCELL instance")
        self.tap_shapes = max(sum(cell.shapes(index).size() for index in self.layout.layer_indexes()) for cell in tap_cells.values())
        self.counts = {}

    def zone(self, square):
        i, j = square
        window = db.DBox(self.xs[i], self.ys[j], self.xs[i + 1], self.ys[j + 1])
        return window.enlarged(MARGIN_UM).to_itype(self.dbu)

    def drawn_counts(self, square):
        """Shapes of each drawn layer that touch the grown window, counted flat."""
        if square not in self.counts:
            zone = self.zone(square)
            self.counts[square] = {layer: db.Region(self.top.begin_shapes_rec_touching(index, zone)).count()
                                   for (layer, datatype), index in self.layers.items() if datatype == DRAWN}
        return self.counts[square]

    def nearest_tap(self, square):
        centre = self.zone(square).center().to_v()
        return min(self.taps, key=lambda tap: (tap[0] - centre).length())[1]


class Clip:
    def __init__(self, path, die):
        layout = read_layout(path)
        if abs(layout.dbu - die.dbu) > 1e-12:
            fail(f"{path}: database unit {layout.dbu} is not the layout's {die.dbu}")
        top = layout.top_cell()
        self.path, self.counts, boxes = path, {}, []
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            shapes = top.shapes(index)
            if info.datatype != DRAWN:
                fail(f"{path}: layer {info} is not a drawn layer, so the clip is not sign-off's")
            self.counts[info.layer] = shapes.size()
            boxes += [(box.left, box.bottom, box.right, box.top) for box in (shape.bbox() for shape in shapes.each())]
        if not boxes:
            fail(f"{path}: no shapes")
        boxes = np.array(boxes, dtype=np.int64)
        small = ((boxes[:, 2] - boxes[:, 0]) * die.dbu <= SMALL_UM) & ((boxes[:, 3] - boxes[:, 1]) * die.dbu <= SMALL_UM)
        self.small = boxes[small]

    def touching(self, die):
        """For each square, how many small shapes touch its grown window."""
        zones = np.array([[die.zone((i, 0)).left, die.zone((i, 0)).right] for i in range(die.columns)])
        rows = np.array([[die.zone((0, j)).bottom, die.zone((0, j)).top] for j in range(die.lines)])
        first_column = np.searchsorted(zones[:, 1], self.small[:, 0], side="left")
        last_column = np.searchsorted(zones[:, 0], self.small[:, 2], side="right") - 1
        first_line = np.searchsorted(rows[:, 1], self.small[:, 1], side="left")
        last_line = np.searchsorted(rows[:, 0], self.small[:, 3], side="right") - 1
        keep = (first_column <= last_column) & (first_line <= last_line)
        a, b, c, d = first_column[keep], last_column[keep] + 1, first_line[keep], last_line[keep] + 1
        steps = np.zeros((die.columns + 1, die.lines + 1), dtype=np.int64)
        for columns, lines, sign in ((a, c, 1), (b, c, -1), (a, d, -1), (b, d, 1)):
            np.add.at(steps, (columns, lines), sign)
        return steps.cumsum(0).cumsum(1)[:-1, :-1]

    def outside(self, die, square):
        zone = die.zone(square)
        away = ~((self.small[:, 0] <= zone.right) & (self.small[:, 2] >= zone.left)
                 & (self.small[:, 1] <= zone.top) & (self.small[:, 3] >= zone.bottom))
        return self.small[away]

    def fits(self, die):
        """The squares that this clip can have been cut for."""
        touching = self.touching(die)
        candidates = []
        for square in zip(*np.nonzero(touching >= len(self.small) - die.tap_shapes)):
            square = (int(square[0]), int(square[1]))
            away = self.outside(die, square)
            if len(away) and not one_tap(away, die):
                continue
            if all(count <= self.counts.get(layer, 0) for layer, count in die.drawn_counts(square).items()):
                candidates.append(square)
        if len(candidates) > 1:
            candidates = [square for square in candidates if holds_tap(self.small, die.nearest_tap(square))]
        return candidates


def one_tap(boxes, die):
    extent = db.Box(int(boxes[:, 0].min()), int(boxes[:, 1].min()), int(boxes[:, 2].max()), int(boxes[:, 3].max()))
    return any(tap.contains(extent.p1) and tap.contains(extent.p2) for _, tap in die.taps
               if tap.touches(extent))


def holds_tap(boxes, tap):
    inside = ((boxes[:, 0] >= tap.left) & (boxes[:, 2] <= tap.right) & (boxes[:, 1] >= tap.bottom) & (boxes[:, 3] <= tap.top))
    return bool(inside.any())


def read_predicted(path):
    predicted = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("#") and line.strip():
                seed, window, column, row = map(int, line.split())
                predicted[seed, window] = (column, row)
    return predicted


def check_source(folder, gds_path):
    report = os.path.join(os.path.dirname(os.path.normpath(folder)), "report.json")
    if not os.path.exists(report):
        fail(f"{report}: missing, so the layout that {folder} was cut from is not known")
    inputs = json.load(open(report)).get("inputs", {})
    sums = [value for name, value in inputs.items() if name.endswith(".gds")]
    with open(gds_path, "rb") as handle:
        digest = hashlib.file_digest(handle, "sha256").hexdigest()
    if sums != [digest]:
        fail(f"{report}: its GDS is not {gds_path} (SHA-256 {digest[:12]})")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs, one a draw, in the order they ran")
    parser.add_argument("--gds", required=True, help="GDS of the layout that the draws were cut from")
    parser.add_argument("--def", dest="def_file", help="routed DEF, whose die box must be the GDS top cell's box")
    parser.add_argument("--earlier", help="file of squares judged by earlier draws, as --write writes")
    parser.add_argument("--write", help="write the union's squares to this file")
    parser.add_argument("--places", help="write each clip's square, one line 'folder window column line'")
    parser.add_argument("--predicted", help="drc_seeds.py --write file; a clip that fits several squares then takes "
                        "the predicted one, where every other clip of its draw is where the prediction puts it")
    parser.add_argument("--seeds", help="seed of each folder, in order, with commas between them; needed with --predicted")
    parser.add_argument("--map", action="store_true", help="print the die's windows, north at the top: # placed here, "
                        "p predicted here, + judged only earlier, . not judged")
    args = parser.parse_args()

    predicted, seeds = {}, [None] * len(args.folders)
    if args.predicted:
        predicted = read_predicted(args.predicted)
        seeds = [int(seed) for seed in (args.seeds or "").split(",") if seed]
        if len(seeds) != len(args.folders):
            fail("--predicted needs --seeds with one seed for each folder")
    die = Die(args.gds, args.def_file)
    total = die.columns * die.lines
    print(f"die {die.box[2] - die.box[0]:.3f} by {die.box[3] - die.box[1]:.3f} um: {die.columns} by {die.lines} = {total} windows")
    union = read_union(args.earlier) if args.earlier else set()
    earlier, placed_here, predicted_here, places = set(union), set(), set(), []
    if args.earlier:
        print(f"{args.earlier}: {len(union)} windows judged earlier")
    for folder, seed in zip(args.folders, seeds):
        check_source(folder, args.gds)
        clips = glob.glob(os.path.join(folder, "window*.gds"))
        if not clips:
            fail(f"{folder}: no window clips")
        numbers = {int(re.search(r"window(\d+)\.gds$", path)[1]): path for path in clips}
        squares, open_clips, disagree = {}, {}, 0
        for number in sorted(numbers):
            fits = Clip(numbers[number], die).fits(die)
            if len(fits) == 1:
                if fits[0] in squares:
                    fail(f"{folder}: window{squares[fits[0]]}.gds and window{number}.gds both fit square {fits[0]}")
                squares[fits[0]] = number
                disagree += seed is not None and predicted.get((seed, number)) != fits[0]
            else:
                open_clips[number] = fits
        guessed = {}
        for number, fits in open_clips.items():
            shown = " ".join(f"({i},{j})" for i, j in fits[:8]) + (" ..." if len(fits) > 8 else "")
            square = predicted.get((seed, number))
            if seed is None or disagree or square not in fits or square in squares or square in guessed:
                fail(f"{numbers[number]}: fits {len(fits)} squares{': ' + shown if fits else ''}, so its window is not known"
                     + (f"; the prediction for seed {seed} ({disagree} clips elsewhere) does not settle it" if seed is not None else ""))
            guessed[square] = number
        if seed is not None:
            print(f"{folder}: seed {seed}, {len(squares)} clips where the prediction puts them, {disagree} elsewhere")
        taken = set(squares) | set(guessed)
        new = taken - union
        union |= taken
        placed_here |= set(squares)
        predicted_here |= set(guessed) - placed_here
        print(f"{folder}: {len(taken)} windows, {len(new)} new; predicted for {len(guessed)} clips that fit several squares")
        print("  placed " + " ".join(f"{i},{j}" for i, j in sorted(squares)))
        if guessed:
            print("  predicted " + " ".join(f"{i},{j}" for i, j in sorted(guessed)))
        print("  new " + (" ".join(f"{i},{j}" for i, j in sorted(new)) or "none"))
        places += [f"{folder} {number} {i} {j} placed\n" for (i, j), number in squares.items()]
        places += [f"{folder} {number} {i} {j} predicted\n" for (i, j), number in guessed.items()]
    predicted_here -= placed_here
    print(f"union: {len(union)} of {total} windows ({100.0 * len(union) / total:.1f}%), {total - len(union)} not judged; "
          f"placed from clips {len(placed_here)}, predicted only {len(predicted_here)}, earlier only {len(union - placed_here - predicted_here)}")
    if args.map:
        for j in reversed(range(die.lines)):
            marks = "".join("#" if (i, j) in placed_here else "p" if (i, j) in predicted_here else "+" if (i, j) in earlier else "."
                            for i in range(die.columns))
            print(f"{j:3d} {marks}")
        print("    " + "".join(str(i % 10) for i in range(die.columns)))
    if args.write:
        write_union(args.write, union, f"{len(union)} of {total}")
    if args.places:
        with open(args.places, "w") as handle:
            handle.write("# folder window column line how, written by scripts/drc_windows.py\n")
            handle.writelines(sorted(places))
    return 0


if __name__ == "__main__":
    sys.exit(main())
