#!/usr/bin/env python3
"""Spare cells of a routed DEF by kind and island: used or free, area and leakage at TT."""

import argparse
import collections
import glob
import gzip
import itertools
import os
import re
import subprocess
import sys


def read_settings(path):
    script = (f"source {path}\n"
              "foreach name {spare_prefix spare_tie platform_dir spare_mix cell_lefs} {\n"
              "  puts [join [set $name] { }]\n"
              "}\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        raise SystemExit(f"spare_inventory: cannot read {path}: {result.stderr.strip()}")
    prefix, tie, platform, mix, lefs = result.stdout.splitlines()
    mix = mix.split()
    kinds = {kind: master for kind, master in zip(mix[0::3], mix[1::3])}
    return prefix, tie, platform, kinds, lefs.split()


def read_lef(paths):
    sizes, directions = {}, {}
    for path in paths:
        text = open(path).read()
        for macro, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            sizes[macro] = float(size.group(1)) * float(size.group(2))
            for pin, direction in re.findall(r"PIN (\S+)\s+DIRECTION (\w+)", body):
                directions[(macro, pin)] = direction
    return sizes, directions


def liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def tied_leakage(platform, masters):
    # Leakage in the tied state: every input at 0, any other pin either way.
    # The mean over the states that agree is taken, in nW.
    files = glob.glob(os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_*_TT_nldm_*.lib*"))
    found = {}
    for path in sorted(files):
        if "FAKE" in path or "SRAM" in path:
            continue
        text = liberty_text(path)
        unit = re.search(r'leakage_power_unit\s*:\s*"1(\w)W"', text)
        scale = {"p": 1e-3, "n": 1.0, "u": 1e3}[unit.group(1)] if unit else None
        for master in masters:
            if master in found:
                continue
            start = text.find(f"cell ({master})")
            if start < 0:
                continue
            body = text[start:text.find("\n  cell (", start + 1)]
            inputs = set(re.findall(r'pin \((\w+)\)\s*\{[^{}]*?direction\s*:\s*input', body, re.S))
            states = collections.Counter()
            for group in re.findall(r"leakage_power \(\)\s*\{([^{}]*)\}", body):
                when = re.search(r'when\s*:\s*"([^"]*)"', group)
                value = re.search(r"value\s*:\s*([\d.eE+-]+)", group)
                if when and value:
                    states[when.group(1)] += float(value.group(1))
            values = []
            for when, value in states.items():
                names = sorted(set(re.findall(r"[A-Za-z_]\w*", when)))
                expression = when.replace("!", " not ").replace("&", " and ").replace("*", " and ")
                expression = expression.replace("|", " or ").replace("+", " or ")
                free = [name for name in names if name not in inputs]
                for choice in itertools.product([0, 1], repeat=len(free)):
                    values_of = {name: 0 for name in names if name in inputs}
                    values_of.update(zip(free, choice))
                    if eval(expression, {"__builtins__": {}}, values_of):
                        values.append(value)
                        break
            if scale is None or not values:
                raise SystemExit(f"spare_inventory: no leakage states for {master} in {path}")
            found[master] = sum(values) / len(values) * scale
    missing = [master for master in masters if master not in found]
    if missing:
        raise SystemExit(f"spare_inventory: no TT Liberty for {', '.join(missing)}")
    return found


def read_def(path, prefix):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    counted = 0
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if not match:
            continue
        name, master, x, y = match.groups()
        if not master.startswith(("FILLER", "TAPCELL", "fake")):
            counted += 1
        if name.startswith(prefix):
            components[name] = (master, int(x) / units, int(y) / units)
    pins = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for entry in section.split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0]):
            if instance.startswith(prefix):
                pins[(instance, pin)] = name.group(1)
    return components, pins, counted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--islands", action="store_true", help="list every island that has a used spare")
    args = parser.parse_args()

    prefix, tie, platform, kinds, lefs = read_settings(args.settings)
    sizes, directions = read_lef([os.path.join(platform, "lef", name) for name in lefs])
    components, pins, counted = read_def(args.def_file, prefix)
    if not components:
        print(f"FAIL  no spare cell in {args.def_file}")
        return 1
    leakage = tied_leakage(platform, sorted({master for master, _, _ in components.values()}))

    table = collections.defaultdict(lambda: collections.Counter())
    used_by_island = collections.defaultdict(list)
    area = power = 0.0
    for name, (master, x, y) in sorted(components.items()):
        island, tie_kind, kind, _ = re.fullmatch(re.escape(prefix) + r"(c\d+r\d+)_(?:(tie)|(\w+)(\d))", name).groups()
        kind = tie_kind or kind
        area += sizes[master]
        power += leakage[master]
        if kind == "tie":
            table["tie"]["count"] += 1
            continue
        tie_net = pins.get((f"{prefix}{island}_tie", "L"))
        used = False
        for (macro, pin), direction in directions.items():
            if macro != master or pin in ("VDD", "VSS"):
                continue
            net = pins.get((name, pin))
            if direction == "OUTPUT" and net is not None or direction == "INPUT" and net != tie_net:
                used = True
        table[kind]["count"] += 1
        table[kind]["used" if used else "free"] += 1
        if used:
            used_by_island[island].append(f"{kind}@{x:.1f},{y:.1f}")

    print(f"spares {len(components)} of {counted} placed cells ({len(components) / counted:.2%}), "
          f"{area:.1f} um2, leakage at TT {power / 1000:.4f} uW (tied state, Liberty)")
    print(f"{'kind':8} {'master':24} {'count':>6} {'used':>5} {'free':>5}")
    masters = dict(kinds, tie=tie)
    for kind in list(kinds) + ["tie"]:
        row = table[kind]
        print(f"{kind:8} {masters[kind]:24} {row['count']:6d} {row['used']:5d} {row['free']:5d}")
    print(f"islands with a used spare: {len(used_by_island)} of {len({name.split('_')[1] for name in components})}")
    if args.islands:
        for island, cells in sorted(used_by_island.items()):
            print(f"  {island}: {' '.join(cells)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
