#!/usr/bin/env python3
"""Hold buffers of a routed layout by endpoint class and by the stage that added them."""

import argparse
import collections
import csv
import os
import re

HOLD_BUFFER = re.compile(r"(hold|ring_hold)\d+$")
HAND_CHAIN = re.compile(r"ring_hold\d+$")
FLOP = re.compile(r"(SDF|DFF)")
LATCH = re.compile(r"(DHL|DLL)")
MACRO = re.compile(r"fake(ram|regfile)")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
CLOCK_GATE = re.compile(r"ICG")
ESCAPE = re.compile(r"\\(.)")
BUFFER_CELL = re.compile(r"(BUF|HB)")

# where each clock tree starts
CLOCK_ROOTS = {
    ("PIN", "clk_f"): "clk_f",
    ("u_clkrst.u_clk_h_mux.u_cell", "Y"): "clk_h",
    ("u_clkrst.u_clk_q_mux.u_cell", "Y"): "clk_q",
    ("u_ring_clk_mux.u_cell", "Y"): "clk_ring",
}
CORE_CLOCKS = ("clk_f", "clk_h", "clk_q")
SCAN_ENABLE_PORT = "scan_en"
SCAN_IN_PORT = re.compile(r"scan_in(\[\d+\])?$")

CLASS_ORDER = (
    [f"within {clock}" for clock in CORE_CLOCKS + ("clk_ring",)]
    + [f"crossing {launch} to {capture}" for launch in CORE_CLOCKS for capture in CORE_CLOCKS if launch != capture]
    + ["memory inputs", "gate enables", "scan SI", "scan_en", "ports", "ring", "other"]
)

# the ports class goes by the interface of its port, named by prefix
PORT_INTERFACES = ("fc_", "dsc_", "ib_", "ring_")
PORT_CLASSES = [f"ports {prefix}" for prefix in PORT_INTERFACES] + ["ports other"]
TABLE_ORDER = [item for name in CLASS_ORDER for item in (PORT_CLASSES if name == "ports" else [name])]
BIT = re.compile(r"\[\d+\]$")


class Unclassified(Exception):
    pass


class Netlist:
    """Instances, pins and nets of one stage as the layout session wrote them."""

    def __init__(self, path):
        self.master = {}
        self.area = {}
        self.direction = {}
        self.net_of = {}
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.pins_of = collections.defaultdict(list)
        self.ports = {}
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise SystemExit(f"FAIL  cannot read {path} ({error.strerror})")
        for number, line in enumerate(lines, 1):
            # the database escapes brackets in names, the timer does not
            fields = [ESCAPE.sub(r"\1", field) for field in line.split("\t")]
            kind = fields[0]
            if kind == "inst" and len(fields) == 4:
                _, name, master, area = fields
                self.master[name] = master
                self.area[name] = float(area)
            elif kind == "pin" and len(fields) == 6:
                _, inst, pin, direction, _, net = fields
                if direction not in ("INPUT", "OUTPUT"):
                    raise SystemExit(f"FAIL  {path}:{number}: pin direction {direction} on {inst}/{pin}")
                key = (inst, pin)
                self.direction[key] = direction
                self.net_of[key] = net
                self.pins_of[inst].append(pin)
                (self.drivers if direction == "OUTPUT" else self.loads)[net].append(key)
            elif kind == "port" and len(fields) == 4:
                _, name, direction, net = fields
                if direction not in ("INPUT", "OUTPUT"):
                    raise SystemExit(f"FAIL  {path}:{number}: port direction {direction} on {name}")
                self.ports[name] = direction
                # a port drives its net when it is an input, and loads it when it is an output
                (self.drivers if direction == "INPUT" else self.loads)[net].append(("PIN", name))
                self.net_of[("PIN", name)] = net
            else:
                raise SystemExit(f"FAIL  {path}:{number} not understood: {line[:120]}")
        if not self.master:
            raise SystemExit(f"FAIL  {path} holds no instance")

    def kind(self, inst):
        if inst == "PIN":
            return "port"
        master = self.master[inst]
        if MACRO.match(master):
            return "macro"
        if FLOP.match(master) or LATCH.match(master):
            return "register"
        if CLOCK_GATE.match(master):
            return "clock gate"
        if PHYSICAL.match(master):
            return "physical"
        return "logic"

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        if len(drivers) != 1:
            raise Unclassified(f"net {net} has {len(drivers)} drivers")
        return drivers[0]

    def inputs(self, inst):
        return [pin for pin in self.pins_of[inst] if self.direction[(inst, pin)] == "INPUT"]

    def outputs(self, inst):
        return [pin for pin in self.pins_of[inst] if self.direction[(inst, pin)] == "OUTPUT"]


def clock_pin(netlist, inst):
    pins = [pin for pin in netlist.inputs(inst) if pin.lower() in ("clk", "rclk", "wclk")]
    if len(pins) != 1:
        raise Unclassified(f"{inst} ({netlist.master[inst]}) has clock pins {pins}")
    return pins[0]


def clock_domain(netlist, inst, cache):
    """The clock tree that reaches a register or a memory, traced back through buffers and gates."""
    if inst in cache:
        return cache[inst]
    key = (inst, clock_pin(netlist, inst))
    seen = []
    while True:
        driver = netlist.driver(netlist.net_of[key])
        if driver in CLOCK_ROOTS:
            domain = CLOCK_ROOTS[driver]
            break
        driver_inst = driver[0]
        if driver_inst == "PIN" or netlist.kind(driver_inst) not in ("logic", "clock gate"):
            raise Unclassified(f"clock of {inst} traced to {driver_inst}/{driver[1]}, no known root")
        if netlist.kind(driver_inst) == "clock gate":
            key = (driver_inst, clock_pin(netlist, driver_inst))
        else:
            inputs = netlist.inputs(driver_inst)
            if len(inputs) != 1:
                raise Unclassified(f"clock of {inst} passes {driver_inst} ({netlist.master[driver_inst]}), "
                                   f"which has {len(inputs)} inputs")
            key = (driver_inst, inputs[0])
        seen.append(driver_inst)
        if len(seen) > 200:
            raise Unclassified(f"clock of {inst} does not reach a root in 200 cells")
    cache[inst] = domain
    return domain


def endpoints_from(netlist, net):
    """Register, memory and port inputs that a net reaches through logic."""
    found = set()
    seen_nets = set()
    todo = [net]
    while todo:
        current = todo.pop()
        if current in seen_nets:
            continue
        seen_nets.add(current)
        for inst, pin in netlist.loads.get(current, []):
            kind = netlist.kind(inst)
            if kind in ("port", "register", "macro") or (kind == "clock gate" and pin in ("ENA", "SE")):
                found.add((inst, pin))
            elif kind == "logic":
                todo.extend(netlist.net_of[(inst, out)] for out in netlist.outputs(inst) if (inst, out) in netlist.net_of)
            else:
                raise Unclassified(f"net {current} reaches {inst}/{pin} ({netlist.master[inst]})")
    return found


def startpoints_to(netlist, net):
    """Registers, memories, ports and constants that feed a net through logic."""
    found = set()
    seen_nets = set()
    todo = [net]
    while todo:
        current = todo.pop()
        if current in seen_nets:
            continue
        seen_nets.add(current)
        inst, pin = netlist.driver(current)
        kind = netlist.kind(inst)
        if kind in ("port", "register", "macro"):
            found.add((inst, pin))
        elif kind == "logic":
            inputs = netlist.inputs(inst)
            if not inputs:
                found.add(("constant", netlist.master[inst]))
            todo.extend(netlist.net_of[(inst, name)] for name in inputs)
        else:
            raise Unclassified(f"net {current} is driven by {inst}/{pin} ({netlist.master[inst]})")
    return found


def classify(netlist, start, end, domains):
    """Class of a timing path by its endpoint pin, and by its start where the endpoint leaves it open."""
    end_inst, end_pin = end
    start_inst, start_pin = start
    if end_inst == "PIN":
        if netlist.ports.get(end_pin) != "OUTPUT":
            raise Unclassified(f"endpoint port {end_pin} is no output")
        return "ports"
    end_kind = netlist.kind(end_inst)
    if end_kind == "macro":
        return "memory inputs"
    if end_kind == "clock gate":
        return "scan_en" if end_pin == "SE" else "gate enables"
    if end_kind != "register":
        raise Unclassified(f"endpoint {end_inst}/{end_pin} on {netlist.master[end_inst]}")
    if start_inst == "PIN" and start_pin == SCAN_ENABLE_PORT:
        return "scan_en"
    if end_pin == "SE":
        return "scan_en"
    if end_pin == "SI" or (start_inst == "PIN" and SCAN_IN_PORT.match(start_pin)):
        return "scan SI"
    if LATCH.match(netlist.master[end_inst]):
        if end_inst.startswith("scan_lockup"):
            return "scan SI"
        raise Unclassified(f"endpoint {end_inst}/{end_pin} on a latch outside the scan chains")
    if end_pin != "D":
        raise Unclassified(f"endpoint pin {end_inst}/{end_pin} on {netlist.master[end_inst]}")
    if start_inst == "PIN":
        if netlist.ports.get(start_pin) != "INPUT":
            raise Unclassified(f"startpoint port {start_pin} is no input")
        return "ports"
    if start_inst == "constant":
        return "other"
    start_kind = netlist.kind(start_inst)
    if start_kind not in ("register", "macro"):
        raise Unclassified(f"startpoint {start_inst}/{start_pin} on {netlist.master[start_inst]}")
    launch = clock_domain(netlist, start_inst, domains)
    capture = clock_domain(netlist, end_inst, domains)
    if launch == capture:
        return f"within {launch}"
    if launch in CORE_CLOCKS and capture in CORE_CLOCKS:
        return f"crossing {launch} to {capture}"
    if "clk_ring" in (launch, capture):
        return "ring"
    return "other"


def split_pin(name):
    """An STA pin name as (instance, pin), a port as ('PIN', name)."""
    if "/" in name:
        return tuple(name.rsplit("/", 1))
    return ("PIN", name)


def read_slacks(path, label="both"):
    """Flow hold slack of each endpoint with its worst path's startpoint and clocks, in ps, and the worst
    path through each hold buffer that feeds logic."""
    slacks = {}
    through = collections.defaultdict(list)
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SystemExit(f"FAIL  cannot read {path} ({error.strerror})")
    labels = set()
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        try:
            if fields[0] == "rules" or (fields[0] == "arrival" and len(fields) == 6):
                continue
            if fields[0] == "through" and len(fields) == 5:
                through[fields[1]].append((float(fields[2]), split_pin(fields[3]), split_pin(fields[4])))
                continue
            if fields[0] != "slack" or len(fields) != 7:
                raise ValueError
            labels.add(fields[1])
            if fields[1] == label:
                slacks[split_pin(fields[3])] = (float(fields[2]), split_pin(fields[4]), fields[5], fields[6])
        except ValueError:
            raise SystemExit(f"FAIL  {path}:{number} not understood: {line[:120]}")
    if label not in labels:
        raise SystemExit(f"FAIL  {path} has no slacks labelled {label} (found {sorted(labels)})")
    return slacks, through


def stage_names(path):
    """Instance names in the COMPONENTS section of a stage's DEF."""
    names = set()
    inside = False
    closed = False
    try:
        handle = open(path)
    except OSError as error:
        raise SystemExit(f"FAIL  cannot read {path} ({error.strerror})")
    with handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                closed = True
                break
            elif inside and line.lstrip().startswith("- "):
                names.add(line.split()[1])
    if not closed or not names:
        raise SystemExit(f"FAIL  {path} has no complete COMPONENTS section")
    return names


def chains_of(netlist, buffers):
    """Groups of hold buffers joined net to net, each with its head and the pins it feeds."""
    head_of = {}
    chains = []
    for buffer in sorted(buffers):
        inputs = netlist.inputs(buffer)
        outputs = netlist.outputs(buffer)
        if len(inputs) != 1 or len(outputs) != 1 or not BUFFER_CELL.match(netlist.master[buffer]):
            raise Unclassified(f"hold buffer {buffer} ({netlist.master[buffer]}) is not a buffer")
        driver = netlist.driver(netlist.net_of[(buffer, inputs[0])])
        if driver[0] in buffers:
            continue
        members = []
        loads = []
        todo = [buffer]
        while todo:
            current = todo.pop()
            members.append(current)
            head_of[current] = buffer
            net = netlist.net_of.get((current, netlist.outputs(current)[0]))
            if net is None:
                raise Unclassified(f"hold buffer {current} drives no net")
            for load in netlist.loads.get(net, []):
                if load[0] in buffers:
                    todo.append(load[0])
                else:
                    loads.append(load)
        chains.append({"head": buffer, "input": netlist.net_of[(buffer, inputs[0])], "members": members, "loads": loads})
    missing = buffers - set(head_of)
    if missing:
        raise Unclassified(f"{len(missing)} hold buffers in loops or without a head, such as {sorted(missing)[0]}")
    return chains


def chain_ends(netlist, chain):
    """Register, memory and port inputs that a chain reaches, directly or through logic."""
    ends = set()
    for load in chain["loads"]:
        kind = netlist.kind(load[0])
        if kind in ("port", "register", "macro"):
            ends.add(load)
        elif kind == "logic":
            for output in netlist.outputs(load[0]):
                ends |= endpoints_from(netlist, netlist.net_of[(load[0], output)])
        else:
            raise Unclassified(f"chain {chain['head']} feeds {load[0]}/{load[1]} ({netlist.master[load[0]]})")
    if not ends:
        raise Unclassified(f"chain {chain['head']} reaches no endpoint")
    return ends


def chain_class(netlist, chain, slacks, through, domains):
    """Class of the path that binds a chain: the worst one through it, as the flow times it."""
    ends = chain_ends(netlist, chain)
    starts = startpoints_to(netlist, chain["input"])
    if not starts:
        raise Unclassified(f"chain {chain['head']} has no startpoint")
    start_insts = {inst if inst not in ("PIN", "constant") else (inst, pin) for inst, pin in starts}

    def known(start):
        return (start if start[0] == "PIN" else start[0]) in start_insts

    # The hand chains sit ahead of the ring's synchronisers for shift-mode hold, which the flow does not
    # time, so they go by the ring crossing in their fan-in before any timed path.
    if HAND_CHAIN.match(chain["head"]):
        pairs = {(classify(netlist, start, end, domains), end, start) for start in starts for end in ends}
        ring = sorted(pair for pair in pairs if pair[0] == "ring")
        if ring:
            return ring[0] + (None,)
        if len({pair[0] for pair in pairs}) == 1:
            return min(pairs) + (None,)
        raise Unclassified(f"hand chain {chain['head']} spans {sorted({pair[0] for pair in pairs})}")

    # a chain into logic: the worst path through its last buffers
    paths = [path for member in chain["members"] for path in through.get(member, [])]
    if paths:
        slack, end, start = min(paths)
        if not known(start):
            raise Unclassified(f"chain {chain['head']}: worst path through it starts at {start}, outside its fan-in")
        return classify(netlist, start, end, domains), end, start, slack
    # a chain into endpoints: the one of least slack whose worst path starts in the chain's fan-in
    for slack, end in sorted((slacks[end][0], end) for end in ends if end in slacks):
        start = slacks[end][1]
        if known(start):
            return classify(netlist, start, end, domains), end, start, slack
    # untimed in the flow: every start and end must agree on one class
    classes = {classify(netlist, start, end, domains) for start in starts for end in ends}
    if len(classes) != 1:
        raise Unclassified(f"chain {chain['head']} has no timed path through it and spans {sorted(classes)}")
    return classes.pop(), min(ends), min(starts), None


def path_port(netlist, start, end):
    """The port of a ports path: its input port at the start, else the output port that ends it."""
    if start[0] == "PIN" and netlist.ports.get(start[1]) == "INPUT":
        return start[1]
    if end[0] == "PIN" and netlist.ports.get(end[1]) == "OUTPUT":
        return end[1]
    raise Unclassified(f"ports path from {'/'.join(start)} to {'/'.join(end)} has no port")


def port_class(name):
    for prefix in PORT_INTERFACES:
        if name.startswith(prefix):
            return f"ports {prefix}"
    return "ports other"


def chain_port(netlist, chain, start, end, timed, domains):
    """Ports subclass of a chain and its port. A chain that the flow does not time has no single path,
    so every ports path through it must lead to the same interface."""
    port = path_port(netlist, start, end)
    if not timed:
        pairs = [(first, last) for first in startpoints_to(netlist, chain["input"]) for last in chain_ends(netlist, chain)]
        found = {port_class(path_port(netlist, first, last)) for first, last in pairs
                 if classify(netlist, first, last, domains) == "ports"}
        if found != {port_class(port)}:
            raise Unclassified(f"untimed chain {chain['head']} leads to ports of {sorted(found)}")
    return port_class(port), port


def read_budget(path, known):
    """Buffer budget of each class named in a CSV file with columns class and budget."""
    try:
        lines = open(path, newline="").read().splitlines()
    except OSError as error:
        raise SystemExit(f"FAIL  cannot read {path} ({error.strerror})")
    rows = [(number, row) for number, row in enumerate(csv.reader(lines), 1) if any(cell.strip() for cell in row)]
    if not rows or [cell.strip() for cell in rows[0][1]] != ["class", "budget"]:
        raise SystemExit(f"FAIL  {path}: the first line is not class,budget")
    budgets = {}
    for number, row in rows[1:]:
        if len(row) != 2:
            raise SystemExit(f"FAIL  {path}:{number}: {len(row)} fields, not 2")
        name, value = row[0].strip(), row[1].strip()
        if name not in known:
            raise SystemExit(f"FAIL  {path}:{number}: unknown class {name!r} (known: {', '.join(known)})")
        if name in budgets:
            raise SystemExit(f"FAIL  {path}:{number}: class {name} budgeted twice")
        if not value.isdigit():
            raise SystemExit(f"FAIL  {path}:{number}: budget {value!r} of {name} is not a whole number")
        budgets[name] = int(value)
    if not budgets:
        raise SystemExit(f"FAIL  {path} budgets no class")
    return budgets


def stage_of_each(buffers, stages):
    """The first stage whose database holds each buffer, and the buffers that a later stage dropped."""
    first = {}
    dropped = collections.Counter()
    for stage, names in stages:
        held = {name for name in names if HOLD_BUFFER.match(name)}
        for name in held:
            first.setdefault(name, stage)
        for name in held - buffers:
            dropped[stage] += 1
    return first, dropped


def table(rows, columns):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [["class"] + columns] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist of the routed stage, from flow/hold_report.tcl")
    parser.add_argument("--slacks", required=True, help="flow hold slacks of the same stage")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=DEF",
                        help="an earlier stage and its DEF, in flow order")
    parser.add_argument("--final", required=True, help="name of the routed stage")
    parser.add_argument("--buffers", required=True, help="TSV written with one row for each hold buffer")
    parser.add_argument("--table", required=True, help="reStructuredText table written")
    parser.add_argument("--budget", help="CSV of class,budget: fail when a class or all has more buffers")
    args = parser.parse_args()

    budgets = read_budget(args.budget, TABLE_ORDER + ["ports", "all"]) if args.budget else {}
    netlist = Netlist(args.netlist)
    slacks, through = read_slacks(args.slacks)
    stages = []
    for item in args.stage:
        if "=" not in item:
            raise SystemExit(f"FAIL  --stage {item} is not NAME=DEF")
        name, path = item.split("=", 1)
        stages.append((name, stage_names(path)))
    buffers = {name for name in netlist.master if HOLD_BUFFER.match(name)}
    if not buffers:
        raise SystemExit(f"FAIL  {args.netlist} holds no hold buffer")
    stages.append((args.final, set(netlist.master)))
    first, dropped = stage_of_each(buffers, stages)

    failures = []
    domains = {}
    try:
        chains = chains_of(netlist, buffers)
    except Unclassified as error:
        raise SystemExit(f"FAIL  {error}")
    rows = []
    ports = collections.Counter()
    for chain in chains:
        try:
            found, end, start, slack = chain_class(netlist, chain, slacks, through, domains)
            if found == "ports":
                found, port = chain_port(netlist, chain, start, end, slack is not None, domains)
                ports[(found, BIT.sub("", port))] += len(chain["members"])
        except (Unclassified, KeyError) as error:
            failures.append(f"chain {chain['head']}: {error}")
            continue
        for member in chain["members"]:
            stage = "hand chains" if HAND_CHAIN.match(member) else first[member]
            rows.append((member, netlist.master[member], netlist.area[member], stage, chain["head"], found,
                         "/".join(end), "/".join(item for item in start if item), slack))
    if failures:
        for text in failures[:20]:
            print("FAIL  " + text)
        raise SystemExit(f"FAIL  {len(failures)} of {len(chains)} chains not classified")

    os.makedirs(os.path.dirname(os.path.abspath(args.buffers)), exist_ok=True)
    with open(args.buffers, "w") as out:
        out.write("buffer\tmaster\tarea_um2\tstage\tchain\tclass\tendpoint\tstartpoint\tflow_slack_ps\n")
        for row in sorted(rows):
            out.write("\t".join(str(item) if item is not None else "-" for item in row[:-1]))
            out.write("\t" + (f"{row[-1]:.2f}" if row[-1] is not None else "untimed") + "\n")

    columns = [stage for stage, _ in stages if any(row[3] == stage for row in rows)]
    if any(row[3] == "hand chains" for row in rows):
        columns.append("hand chains")
    counts = collections.Counter((row[5], row[3]) for row in rows)
    areas = collections.Counter()
    chain_counts = collections.Counter()
    for row in rows:
        areas[row[5]] += row[2]
    for chain in {row[4]: row[5] for row in rows}.items():
        chain_counts[chain[1]] += 1
    total = len(rows)
    sizes = collections.Counter(row[5] for row in rows)
    sizes["ports"] = sum(sizes[name] for name in PORT_CLASSES)
    sizes["all"] = total

    # a budgeted class gets its row even without buffers
    body = []
    for name in TABLE_ORDER:
        count = sum(counts[(name, stage)] for stage in columns)
        if not count and name not in budgets:
            continue
        body.append([name] + [f"{counts[(name, stage)]:,}" for stage in columns]
                    + [f"{count:,}", f"{100.0 * count / total:.1f}%", f"{areas[name]:,.1f}", f"{chain_counts[name]:,}"])
    body.append(["all"] + [f"{sum(counts[(name, stage)] for name in TABLE_ORDER):,}" for stage in columns]
                + [f"{total:,}", "100%", f"{sum(areas.values()):,.1f}", f"{len(chains):,}"])
    header = columns + ["buffers", "share", "area (um2)", "chains"]
    if budgets:
        header.append("budget")
        for row in body:
            row.append(f"{budgets[row[0]]:,}" if row[0] in budgets else "-")
    text = table(body, header)
    with open(args.table, "w") as out:
        out.write(text)
    print(text)
    for stage, _ in stages:
        if dropped[stage]:
            print(f"{dropped[stage]} hold buffers of {stage} are gone from {args.final}")
    cells = sum(1 for name in netlist.master if netlist.kind(name) not in ("physical", "macro"))
    print(f"hold buffers: {total} in {len(chains)} chains, {sum(areas.values()):.1f} um2, "
          f"{100.0 * total / cells:.1f}% of {cells} cells (standard cells without taps) in {args.final}")
    if sizes["ports"] or "ports" in budgets:
        split = ", ".join(f"{name[6:]} {sizes[name]:,}" for name in PORT_CLASSES if sizes[name])
        others = ", ".join(f"{port} {count:,}" for (name, port), count in sorted(ports.items()) if name == "ports other")
        limit = f", budget {budgets['ports']:,}" if "ports" in budgets else ""
        print(f"ports: {sizes['ports']:,} hold buffers ({split or 'none'}{limit}), ports other: {others or 'none'}")

    if budgets:
        over = [name for name in TABLE_ORDER + ["ports", "all"] if name in budgets and sizes[name] > budgets[name]]
        for name in over:
            print(f"over budget: {name} has {sizes[name]:,} hold buffers, budget {budgets[name]:,}")
        if over:
            raise SystemExit(f"FAIL  {len(over)} of {len(budgets)} budgeted classes over budget ({args.budget})")
        print(f"PASS  {len(budgets)} budgeted classes within budget ({args.budget})")


if __name__ == "__main__":
    main()
