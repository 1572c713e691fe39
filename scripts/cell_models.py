#!/usr/bin/env python3
"""Write simulation models of the ASAP7 cells for every threshold flavour."""

import argparse
import pathlib
import re
import sys

GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
UNIT = re.compile(r"^(primitive|module)\s+(\w+)\b.*?^end\1\b", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, help="the platform's verilog/stdcell folder")
    parser.add_argument("--flavours", nargs="+", default=["R", "L", "SL"])
    parser.add_argument("output")
    arguments = parser.parse_args()

    # The kit has models of the RVT cells alone, and the other flavours share
    # their function, so each flavour gets the RVT models under its own suffix.
    primitives = {}
    modules = {}
    for group in GROUPS:
        files = sorted(pathlib.Path(arguments.kit).glob(f"asap7sc7p5t_{group}_RVT_*.v"))
        if len(files) != 1:
            sys.exit(f"cell_models: expected one {group} model file in {arguments.kit}, found {len(files)}")
        text = files[0].read_text()
        for match in UNIT.finditer(text):
            kind, name, body = match.group(1), match.group(2), match.group(0)
            if kind == "primitive":
                if name in primitives and primitives[name] != body:
                    sys.exit(f"cell_models: primitive {name} is defined twice, differently")
                primitives[name] = body
            else:
                if not name.endswith("_ASAP7_75t_R"):
                    sys.exit(f"cell_models: {name} in {files[0].name} is not an RVT cell")
                modules[name[:-len("_ASAP7_75t_R")]] = body
    if not modules:
        sys.exit("cell_models: no cells found")

    lines = ["`timescale 1ns/10ps", ""]
    lines += [primitives[name] + "\n" for name in sorted(primitives)]
    for flavour in arguments.flavours:
        for cell in sorted(modules):
            body = modules[cell].replace(f"{cell}_ASAP7_75t_R", f"{cell}_ASAP7_75t_{flavour}", 1)
            lines.append("`celldefine\n" + body + "\n`endcelldefine\n")
    pathlib.Path(arguments.output).write_text("\n".join(lines))
    print(f"cell_models: {len(modules)} cells in {len(arguments.flavours)} flavours, "
          f"{len(primitives)} primitives, to {arguments.output}")


if __name__ == "__main__":
    main()
