"""Windows of the die that sign-off's sampled DRC runs took, and their union.

Each DRC folder holds one GDS clip per window. A clip keeps whole any shape
that crosses the window, so the window is found as the bounding box of the
layers whose shapes all lie within a few um of each other.
"""

import argparse
import glob
import os
import sys

import klayout.db as db

# a window is about 11 um across; a layer wider than this holds shapes
# that only cross it
MOST_UM = 15.0


def window_box(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = db.DBox()
    for layer in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(layer))
        if region.is_empty():
            continue
        extent = region.bbox().to_dtype(layout.dbu)
        if extent.width() <= MOST_UM and extent.height() <= MOST_UM:
            box += extent
    if box.empty():
        raise SystemExit(f"FAIL  {path}: no layer lies within {MOST_UM} um, so the window is not known")
    return box


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs, one a draw")
    parser.add_argument("--windows", type=int, required=True, help="windows of the die, as sign-off's note gives")
    args = parser.parse_args()

    seen = {}
    for folder in args.folders:
        clips = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not clips:
            raise SystemExit(f"FAIL  {folder}: no window clips")
        centres = set()
        for clip in clips:
            box = window_box(clip)
            centres.add((round(box.center().x), round(box.center().y)))
        if len(centres) != len(clips):
            raise SystemExit(f"FAIL  {folder}: {len(clips)} clips but {len(centres)} distinct windows")
        new = centres - set().union(*seen.values()) if seen else centres
        seen[folder] = centres
        print(f"{folder}: {len(clips)} windows, {len(new)} not taken by an earlier draw")

    union = set().union(*seen.values())
    print(f"all draws: {len(union)} of {args.windows} windows ({100.0 * len(union) / args.windows:.1f}%)")


if __name__ == "__main__":
    sys.exit(main())
