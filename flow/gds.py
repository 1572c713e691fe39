import os
import re
import subprocess

import klayout.db as db


# KLayout exits with 0 after sys.exit, so failures raise instead
def fail(message):
    raise RuntimeError(message)


def settings():
    script = (
        "source flow/settings.tcl\n"
        "foreach name {platform_dir tech_lef cell_lefs macro_masters design_top} {\n"
        "  puts \"$name\\t[set $name]\"\n"
        "}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    values = dict(line.split("\t", 1) for line in result.stdout.splitlines())
    return values


def main():
    values = settings()
    platform = values["platform_dir"]
    design_top = values["design_top"]
    cell_lefs = values["cell_lefs"].split()
    macros = values["macro_masters"].split()

    # LEF paths are absolute: relative ones count from the DEF's folder, and
    # a missing technology LEF loses the vias without an error
    lefs = [os.path.join(platform, "lef", values["tech_lef"])]
    lefs += [os.path.join(platform, "lef", name) for name in cell_lefs]
    lefs += [os.path.join(platform, "lef", name + ".lef") for name in macros]
    cell_gds = [os.path.join(platform, "gds", re.sub(r"_1x_(\w+)\.lef$", r"_\1.gds", name)) for name in cell_lefs]
    for path in lefs + cell_gds:
        if not os.path.isfile(path):
            fail(f"gds: missing {path}")

    technology = db.Technology.create_technology("fcib_tx")
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    # cells stay placeholders, to be filled from the GDS below
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.cell(design_top)
    if top is None:
        fail(f"gds: no cell {design_top} in {def_path}")

    for path in cell_gds:
        layout.read(path)

    # cells of the libraries that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_ghost_cell() or cell.is_empty():
            empty.append(cell.name)
    # the memories have no layout: they stay empty cells, as black boxes
    missing = sorted(name for name in empty if name not in macros)
    if missing:
        fail("gds: no layout for " + ", ".join(missing))
    for name in empty:
        layout.cell(name).ghost_cell = False

    # V1 to V7 of the platform's layer map
    via_layers = [layout.find_layer(number, 0) for number in (21, 25, 35, 45, 55, 65, 75)]
    if not any(index is not None and not top.begin_shapes_rec(index).at_end() for index in via_layers):
        fail("gds: the merged layout has no vias")

    layout.write(out_path)
    print(f"gds: wrote {out_path}: {len(list(top.each_child_cell()))} cells under {design_top}, "
          f"{len(empty)} empty memory cells")


def_path = globals().get("def")
out_path = globals().get("out")
if not def_path or not out_path:
    fail("gds: give -rd def=FILE -rd out=FILE")
main()
