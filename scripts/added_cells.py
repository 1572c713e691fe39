#!/usr/bin/env python3
"""Cells that the layout adds to the synthesized netlist, by stage and cause.

Every instance of the routed layout is traced to the stage DEF where it
first appears, and every cell of the netlist that a stage removes is
counted there, so that the synthesized count, less the removed cells, plus
the added ones gives the routed count. Cells are counted as sign-off's
placed_cells counts them: macros, taps, fillers and decaps aside.
"""

import argparse
import collections
import csv
import re
import sys

# LEF classes that placed_cells leaves out
UNCOUNTED_CLASSES = ("BLOCK", "PAD", "COVER", "ENDCAP", "CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL")

VERILOG_SKIP = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "parameter"}

CAUSES = [
    "port buffer (input)",
    "port buffer (output)",
    "spare cell",
    "scan lockup latch",
    "tie cell",
    "clock tree buffer",
    "clock delay chain",
    "hold buffer",
    "placement repair buffer",
    "repair_design buffer",
    "setup repair buffer",
    "setup repair logic",
    "repair buffer",
    "other",
]

CLOCK_CHAINS = [
    (r"^divider_clock\d*$", "divider clock buffer"),
    (r"^divider_delay\d*$", "divider delay, routed balance"),
    (r"^bypass_delay\d*$", "bypass delay chain"),
    (r"^ring_bypass_delay\d*$", "ring bypass delay chain"),
    (r"^clk_[a-z]+_root_delay\d*$", "root delay chain"),
    (r"^[a-z]+_clk_chain\d*$", "forwarded clock chain"),
]


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def pattern_of(name):
    return re.sub(r"\d+", "#", plain(name))


def read_lef_classes(paths):
    classes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error}")
        macro = None
        for number, line in enumerate(text.splitlines(), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                macro = words[1]
            elif words[0] == "CLASS" and macro is not None and macro not in classes:
                kind = " ".join(w for w in words[1:] if w != ";")
                if not kind:
                    raise InputError(f"{path}:{number}: CLASS without a value")
                classes[macro] = kind
            elif words[0] == "END" and len(words) >= 2 and words[1] == macro:
                macro = None
    if not classes:
        raise InputError("no MACRO with a CLASS in the LEF files")
    return classes


def counted(master, classes, where):
    if master not in classes:
        raise InputError(f"{where}: master {master} is in none of the LEF files")
    kind = classes[master]
    return not any(kind == c or kind.startswith(c + " ") for c in UNCOUNTED_CLASSES)


def read_netlist(path):
    """Instances of a flat structural netlist, name to master."""
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read netlist {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"(?:^|\s)module\s", text)
    if len(modules) != 1:
        raise InputError(f"{path}: {len(modules)} modules, a flat netlist has one")
    statements = []
    current = []
    for token in re.finditer(r"\\\S+|;|[^\\;]+", text):
        piece = token.group(0)
        if piece == ";":
            statements.append("".join(current))
            current = []
        else:
            current.append(piece)
    tail = "".join(current).strip()
    if tail != "endmodule":
        raise InputError(f"{path}: the netlist does not end with endmodule (truncated?)")
    cells = {}
    for statement in statements:
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        first = statement.split(None, 1)[0]
        if first in VERILOG_SKIP:
            continue
        match = re.match(r"^([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement, re.S)
        if not match:
            raise InputError(f"{path}: unparsed statement: {statement[:120]!r}")
        name = match.group(2)
        if name.startswith("\\"):
            name = name[1:]
        if name in cells:
            raise InputError(f"{path}: instance {name} twice")
        cells[name] = match.group(1)
    return cells


def def_sections(path, want_nets=False):
    """COMPONENTS of a DEF, name to master, and with want_nets the pins of
    each net."""
    components = {}
    nets = {}
    declared = None
    section = None
    current = None
    pins_done = False
    found_end = False
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if section is None:
                if stripped.startswith("COMPONENTS "):
                    match = re.match(r"^COMPONENTS\s+(\d+)\s*;$", stripped)
                    if not match:
                        raise InputError(f"{path}:{number}: unparsed line {stripped!r}")
                    declared = int(match.group(1))
                    section = "components"
                elif want_nets and stripped.startswith("NETS "):
                    section = "nets"
                elif stripped.startswith("END DESIGN"):
                    found_end = True
                    break
                continue
            if section == "components":
                if stripped == "END COMPONENTS":
                    section = None
                    continue
                if stripped.startswith("- "):
                    match = re.match(r"^-\s+(\S+)\s+(\S+)(\s|$)", stripped)
                    if not match:
                        raise InputError(f"{path}:{number}: unparsed line {stripped!r}")
                    components[plain(match.group(1))] = match.group(2)
                elif not (stripped.startswith("+") or stripped == ";" or stripped == ""):
                    raise InputError(f"{path}:{number}: unparsed line {stripped!r}")
            else:
                if stripped == "END NETS":
                    section = None
                    continue
                if stripped.startswith("- "):
                    match = re.match(r"^-\s+(\S+)(.*)$", stripped)
                    current = plain(match.group(1))
                    nets[current] = []
                    pins_done = False
                    rest = match.group(2)
                else:
                    rest = stripped
                if current is None:
                    raise InputError(f"{path}:{number}: unparsed line {stripped!r}")
                if not pins_done:
                    head = rest.split("+", 1)[0]
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        nets[current].append((plain(inst), pin))
                    if "+" in rest or ";" in rest:
                        pins_done = True
    if not found_end:
        raise InputError(f"{path}: no END DESIGN (truncated DEF?)")
    if declared is None:
        raise InputError(f"{path}: no COMPONENTS section")
    if len(components) != declared:
        raise InputError(f"{path}: COMPONENTS declares {declared}, {len(components)} read")
    if want_nets and not nets:
        raise InputError(f"{path}: no NETS section")
    return components, nets


def read_hold(path):
    buffers = {}
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise InputError(f"cannot read hold buffers {path}: {error}")
    with handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = {"buffer", "stage", "class"} - set(reader.fieldnames or [])
        if missing:
            raise InputError(f"{path}: no column {', '.join(sorted(missing))}")
        for row in reader:
            if not row["buffer"] or not row["stage"] or not row["class"]:
                raise InputError(f"{path}:{reader.line_num}: unparsed row")
            buffers[plain(row["buffer"])] = (row["stage"], row["class"])
    return buffers


def read_trace(path):
    """Rows of a replay: every cell that each step added or removed."""
    rows = []
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise InputError(f"cannot read trace {path}: {error}")
    with handle:
        reader = csv.DictReader(handle, delimiter="\t")
        columns = {"step", "command", "change", "instance", "master", "net", "violated", "nearest"}
        if not columns <= set(reader.fieldnames or []):
            raise InputError(f"{path}: columns {sorted(columns)} expected")
        for row in reader:
            if row["change"] not in "+-" or not row["instance"] or row["nearest"] is None:
                raise InputError(f"{path}:{reader.line_num}: unparsed row")
            row["instance"] = plain(row["instance"])
            rows.append(row)
    return rows


def trace_cause(row, name):
    command = row["command"]
    if re.search(r"\brepair_design\b", command):
        if row["violated"] != "-":
            rule = row["violated"]
        elif row["nearest"] != "-":
            kind, ratio = row["nearest"].split(":")
            rule = f"{kind} within margin"
        else:
            rule = "no listed check"
        if re.match(r"^TIE", row["master"]):
            return "tie cell", "repair_design, tie fanout"
        return "repair_design buffer", f"repair_design, {rule}"
    if re.search(r"\brepair_setup\b|\brepair_timing\b.*-setup", command):
        if name.startswith("remap"):
            return "setup repair logic", "repair_timing -setup, rebuilt logic"
        return "setup repair buffer", "repair_timing -setup"
    if re.search(r"\bbuffer_ports\b", command):
        return None, "buffer_ports"
    return None, row["command"]


def classify(name, master, stage, hold, traces, kept):
    """Cause and detail of an added cell."""
    if re.match(r"^input\d+$", name):
        return "port buffer (input)", "buffer_ports"
    if re.match(r"^output\d+$", name):
        return "port buffer (output)", "buffer_ports"
    if name.startswith("spare_"):
        return "spare cell", re.sub(r"^spare_c\d+r\d+_", "", name)
    if re.match(r"^scan_lockup_\d+$", name):
        return "scan lockup latch", "stitch"
    if master.startswith("TIE"):
        return "tie cell", "repair_design, tie fanout"
    if re.match(r"^clk(buf|load)", name):
        return "clock tree buffer", "clock_tree_synthesis"
    for pattern, label in CLOCK_CHAINS:
        if re.match(pattern, name):
            return "clock delay chain", label
    if hold is None and re.match(r"^(ring_)?hold\d+$", name):
        return "hold buffer", "no hold table"
    if hold is not None and name in hold:
        hold_stage, hold_class = hold[name]
        if hold_stage != stage:
            raise InputError(f"hold buffer {name} is at {hold_stage} in the hold table and first appears at {stage}")
        return "hold buffer", hold_class
    if re.match(r"^(ring_)?hold\d+$", name):
        # the hold table lists the routed layout's buffers alone
        if not kept:
            return "hold buffer", "removed before routing"
        raise InputError(f"{name} ({stage}) is named as a hold buffer but is not in the hold table")
    row = traces.get(stage, {}).get(name)
    if row is not None:
        cause, detail = trace_cause(row, name)
        if cause is not None:
            return cause, detail
    if stage == "3_1_place" and re.match(r"^(rebuffer|load_slew|wire|split)\d+$", name):
        return "placement repair buffer", "global_placement -timing_driven, repair_design"
    if re.match(r"^load_slew\d+$", name):
        return "repair_design buffer", "repair_design, rule not traced"
    if re.match(r"^remap\d+$", name):
        return "setup repair logic", "repair_timing -setup, rebuilt logic"
    if re.match(r"^(rebuffer|wire|split|clone)\d+$", name):
        return "repair buffer", f"{re.sub(r'[0-9]+$', '', name)}, command not traced"
    return "other", pattern_of(name)


def scan_enable_tree(nets, masters):
    """Cells of the buffer tree that the scan_en port drives."""
    by_instance = collections.defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            by_instance[inst].append((pin, net))
    roots = [net for net, pins in nets.items() if ("PIN", "scan_en") in pins]
    if len(roots) != 1:
        raise InputError(f"{len(roots)} nets reach the scan_en port")
    tree = set()
    queue = [roots[0]]
    seen = set(queue)
    while queue:
        net = queue.pop()
        for inst, pin in nets[net]:
            if inst == "PIN" or inst in tree:
                continue
            master = masters.get(inst, "")
            if pin == "A" and re.match(r"^(BUF|HB|INV|CKINV)", master):
                tree.add(inst)
                for out_pin, out_net in by_instance[inst]:
                    if out_pin == "Y" and out_net not in seen:
                        seen.add(out_net)
                        queue.append(out_net)
    return tree


def rst_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        for cell in row[1:]:
            lines.append(f"     - {cell}")
    return "\n".join(lines) + "\n"


def same(first, second):
    a, _ = def_sections(first)
    b, _ = def_sections(second)
    only_first = sorted(set(a) - set(b))
    only_second = sorted(set(b) - set(a))
    masters = sorted(n for n in set(a) & set(b) if a[n] != b[n])
    print(f"same: {first} {len(a)} instances, {second} {len(b)}; {len(only_first)} only in the first, "
          f"{len(only_second)} only in the second, {len(masters)} of other masters")
    for name in (only_first + only_second + masters)[:10]:
        print(f"same:   {name} {a.get(name, '-')} {b.get(name, '-')}")
    return 0 if not (only_first or only_second or masters) else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--stage", action="append", default=[], help="NAME=DEF, in the flow's order")
    parser.add_argument("--hold", help="hold_buffers.tsv of the level; without it hold buffers go by name alone")
    parser.add_argument("--trace", action="append", default=[], help="STAGE=cells.tsv of a replay")
    parser.add_argument("--placed-cells", type=int)
    parser.add_argument("--cells", help="TSV of every added and removed cell")
    parser.add_argument("--table", help="RST tables")
    parser.add_argument("--same", nargs=2, metavar="DEF", help="only compare the COMPONENTS of two DEFs")
    args = parser.parse_args()

    if args.same:
        return same(*args.same)
    for option in ("netlist", "cells", "table"):
        if getattr(args, option) is None:
            parser.error(f"--{option} is needed")
    if not args.lef or len(args.stage) < 2:
        parser.error("--lef and at least two --stage are needed")

    classes = read_lef_classes(args.lef)
    synthesized = {n: m for n, m in read_netlist(args.netlist).items() if counted(m, classes, args.netlist)}
    hold = read_hold(args.hold) if args.hold else None
    traces = {}
    replays = {}
    for item in args.trace:
        stage, _, path = item.partition("=")
        if not path:
            raise InputError(f"--trace {item}: STAGE=FILE expected")
        replays[stage] = read_trace(path)
        traces[stage] = {row["instance"]: row for row in replays[stage] if row["change"] == "+"}

    stages = []
    for item in args.stage:
        stage, _, path = item.partition("=")
        if not path:
            raise InputError(f"--stage {item}: NAME=DEF expected")
        stages.append((stage, path))
    unknown = set(traces) - {s for s, _ in stages}
    if unknown:
        raise InputError(f"traces of stages not given: {', '.join(sorted(unknown))}")

    # first appearance and removal of every counted instance
    origin = {name: "1_synth" for name in synthesized}
    masters = dict(synthesized)
    removed = {}
    previous = dict(synthesized)
    final = None
    nets = None
    stage_changes = {}
    for index, (stage, path) in enumerate(stages):
        last = index == len(stages) - 1
        components, stage_nets = def_sections(path, want_nets=last)
        current = {n: m for n, m in components.items() if counted(m, classes, path)}
        for name, master in current.items():
            if name not in previous:
                origin[name] = stage
                removed.pop(name, None)
            masters[name] = master
        for name in previous:
            if name not in current:
                removed[name] = stage
        stage_changes[stage] = ({n for n in current if n not in previous}, {n for n in previous if n not in current})
        previous = current
        if last:
            final = current
            nets = stage_nets
            final_masters = components
    final_stage = stages[-1][0]
    tree = scan_enable_tree(nets, final_masters)

    # A replay that did not reproduce its stage, or one of another build,
    # would give the wrong commands.
    for stage, replay in replays.items():
        first = {}
        present = {}
        kinds = {}
        for row in replay:
            first.setdefault(row["instance"], row["change"])
            present[row["instance"]] = row["change"] == "+"
            kinds[row["instance"]] = row["master"]
        added = {n for n, here in present.items() if here and first[n] == "+" and counted(kinds[n], classes, stage)}
        gone = {n for n, here in present.items() if not here and first[n] == "-" and counted(kinds[n], classes, stage)}
        stage_added, stage_removed = stage_changes[stage]
        if added != stage_added or gone != stage_removed:
            raise InputError(f"the replay of {stage} adds {len(added)} and removes {len(gone)} cells, its DEF "
                             f"{len(stage_added)} and {len(stage_removed)}: not reproduced, or of another build")
    stale = sorted(set(hold or {}) - set(final))
    if stale:
        raise InputError(f"{len(stale)} buffers of the hold table are not in {final_stage}, such as {stale[0]}")

    rows = []
    for name in sorted(origin):
        stage = origin[name]
        master = masters[name]
        if stage == "1_synth":
            if name in removed:
                rows.append((name, master, stage, removed[name], "synthesis cell", "-"))
            continue
        cause, detail = classify(name, master, stage, hold, traces, name not in removed)
        rows.append((name, master, stage, removed.get(name, "-"), cause, detail))

    # reconciliation
    kept_synth = sum(1 for n in synthesized if n not in removed)
    added_kept = [r for r in rows if r[2] != "1_synth" and r[3] == "-"]
    total = kept_synth + len(added_kept)
    if total != len(final):
        raise InputError(f"{kept_synth} synthesis cells kept and {len(added_kept)} added make {total}, "
                         f"but {final_stage} has {len(final)}")
    messages = []
    if args.placed_cells is not None and args.placed_cells != len(final):
        messages.append(f"{final_stage} has {len(final)} cells, sign-off's placed_cells is {args.placed_cells}")

    # cells
    with open(args.cells, "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(["instance", "master", "stage", "removed", "cause", "detail", "scan_en"])
        for row in rows:
            writer.writerow(list(row) + ["yes" if row[0] in tree else "no"])

    # tables
    added_stages = [s for s, _ in stages if any(r[2] == s for r in added_kept)]
    removed_stages = [s for s, _ in stages if any(r[2] == "1_synth" and r[3] == s for r in rows)]
    columns = [s for s, _ in stages if s in added_stages or s in removed_stages]
    by_cause = collections.Counter((r[4], r[2]) for r in added_kept)
    header = ["cause", "1_synth"] + columns + ["total"]
    table_rows = [["synthesis cells", str(len(synthesized))] + ["" for _ in columns] + [str(len(synthesized))]]
    removed_synth = collections.Counter(r[3] for r in rows if r[2] == "1_synth")
    table_rows.append(["synthesis cells removed", ""] + [str(-removed_synth[s]) if removed_synth[s] else "" for s in columns]
                      + [str(-sum(removed_synth.values()))])
    for cause in CAUSES:
        counts = [by_cause[(cause, s)] for s in columns]
        if sum(counts):
            table_rows.append([cause, ""] + [str(c) if c else "" for c in counts] + [str(sum(counts))])
    column_totals = []
    for s in columns:
        column_totals.append(sum(by_cause[(c, s)] for c in CAUSES) - removed_synth[s])
    table_rows.append([f"total ({final_stage})", str(len(synthesized))] + [str(c) for c in column_totals] + [str(total)])

    sections = [f"Cells of {final_stage} by stage of first appearance and cause\n",
                rst_table(header, table_rows)]
    if args.placed_cells is not None:
        sections.append(f"The total matches sign-off's placed_cells of {args.placed_cells}.\n" if not messages
                        else messages[0] + "\n")

    detail_rows = []
    details = collections.Counter((r[4], r[5], r[2]) for r in added_kept)
    for cause in CAUSES:
        for (c, detail, stage), count in sorted(details.items()):
            if c == cause:
                detail_rows.append([cause, detail, stage, str(count)])
    sections += ["Added cells by detail\n", rst_table(["cause", "detail", "stage", "cells"], detail_rows)]

    churn = collections.Counter((r[2], r[3], pattern_of(r[0]), r[4]) for r in rows if r[2] != "1_synth" and r[3] != "-")
    if churn:
        churn_rows = [[a, b, p, c, str(n)] for (a, b, p, c), n in sorted(churn.items())]
        sections += ["Cells added and removed again\n",
                     rst_table(["added", "removed", "name", "cause", "cells"], churn_rows)]

    # replayed steps, with the cells that a later step of the same stage took out
    for stage, replay in replays.items():
        steps = collections.OrderedDict()
        for row in replay:
            key = (int(row["step"]), row["command"])
            entry = steps.setdefault(key, {"+": 0, "-": 0, "stage": 0, "routed": 0, "rules": collections.Counter()})
            entry[row["change"]] += 1
            if row["change"] == "+":
                name = row["instance"]
                if origin.get(name) == stage:
                    entry["stage"] += 1
                    if name not in removed:
                        entry["routed"] += 1
                if re.search(r"\brepair_design\b", row["command"]):
                    entry["rules"][trace_cause(row, name)[1]] += 1
        step_rows = []
        for (step, command), entry in steps.items():
            step_rows.append([str(step), command, str(entry["+"]), str(entry["-"]), str(entry["stage"]), str(entry["routed"])])
            for rule, count in sorted(entry["rules"].items()):
                step_rows.append(["", f"of these: {rule}", str(count), "", "", ""])
        sections += [f"Replay of {stage}, step by step\n",
                     rst_table(["step", "command", "added", "removed", f"added, in {stage}", f"added, in {final_stage}"], step_rows)]

    removed_kinds = collections.Counter(
        (r[3], re.sub(r"x\w*$", "", r[1]) if re.match(r"^(BUF|INV)", r[1]) else "logic") for r in rows if r[2] == "1_synth")
    sections += ["Synthesis cells removed\n",
                 rst_table(["stage", "kind", "cells"], [[s, k, str(n)] for (s, k), n in sorted(removed_kinds.items())])]

    scan_rows = collections.Counter((r[2], r[4], r[5]) for r in rows if r[0] in tree and r[3] == "-")
    scan_rows_list = [[s, c, d, str(n)] for (s, c, d), n in sorted(scan_rows.items())]
    scan_rows_list.append(["total", "", "", str(sum(scan_rows.values()))])
    sections += [f"Cells of the scan_en buffer tree in {final_stage}\n",
                 rst_table(["stage", "cause", "detail", "cells"], scan_rows_list)]

    other = collections.Counter((r[2], r[5]) for r in added_kept if r[4] == "other")
    if other:
        sections += ["Other added cells by name\n",
                     rst_table(["stage", "name", "cells"], [[s, p, str(n)] for (s, p), n in sorted(other.items())])]

    with open(args.table, "w") as handle:
        handle.write("\n".join(sections))

    print(f"added_cells: {len(synthesized)} synthesis cells, {sum(removed_synth.values())} removed, "
          f"{len(added_kept)} added, {total} in {final_stage}; {len(tree)} cells on the scan_en tree")
    if messages:
        for message in messages:
            print(f"added_cells: {message}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"added_cells: {error}", file=sys.stderr)
        sys.exit(1)
