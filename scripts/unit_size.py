#!/usr/bin/env python3
"""Cells and registers of fcib_tx by unit and part, traced in a flat netlist."""

import argparse
import collections
import glob
import os
import re
import sys

UNITS = ["u_clkrst", "u_ing", "u_stg", "u_xqe", "u_pkt", "u_egr", "u_ring"]

# top-level cells that belong to a unit
NAMED_UNITS = {"u_ring_clk_mux": "u_ring"}

# parts by register name, the first match wins
PARTS = [
    ("u_ing", "pin registers", r"u_ing\.pin_"),
    ("u_ing", "beat to staging", r"u_ing\.ing_"),
    ("u_ing", "header records", r"u_ing\.(record_|hdr_)"),
    ("u_stg", "ingress beat", r"u_stg\.(beat_|previous_data)"),
    ("u_stg", "macro write data, rotator 1", r"u_stg\.g_bank\[\d\]\.g_col\[\d\]\.ram_wdata"),
    ("u_stg", "macro commands", r"u_stg\.g_bank\[\d\]\.g_col\[\d\]\.ram_(ce|we|addr)"),
    ("u_stg", "macro read data", r"u_stg\.g_bank\[\d\]\.g_col\[\d\]\.ram_read"),
    ("u_stg", "page links", r"u_stg\.u_pages\.link\["),
    ("u_stg", "SEND beat", r"u_stg\.send_data"),
    ("u_stg", "read beats, bank read mux", r"u_stg\.u_reader\.slot_"),
    ("u_xqe", "QP tables", r"u_xqe\.(qp_dlid|qp_valid|queue_head|queue_tail|queue_busy|read_blocked)"),
    ("u_xqe", "exchange valid bits", r"u_xqe\.exchange_valid"),
    ("u_xqe", "table rows", r"u_xqe\.(row\d|qps_word|ord_entry)"),
    ("u_xqe", "set-up pool", r"u_xqe\.pool_"),
    ("u_xqe", "packet job", r"u_xqe\.job_"),
    ("u_xqe", "descriptors in", r"u_xqe\.u_dsc_in\."),
    ("u_xqe", "descriptors out", r"u_xqe\.u_dsc_out\."),
    ("u_pkt", "job slot and cutter", r"u_pkt\.(next_|cur_|rq_)"),
    ("u_pkt", "packet record", r"u_pkt\.pkt_"),
    ("u_pkt", "payload FIFO", r"u_pkt\.u_payload\."),
    ("u_pkt", "aligner, rotator 2", r"u_pkt\.(align_|beat1_)"),
    ("u_pkt", "ICRC", r"u_pkt\.u_icrc\."),
    ("u_pkt", "beat pipeline", r"u_pkt\.(beat2_|beat3_)"),
    ("u_pkt", "packet beat out", r"u_pkt\.(pb_)"),
    ("u_pkt", "descriptor words", r"u_pkt\.(pdsc_|send_word|copy_)"),
    ("u_egr", "head buffer", r"u_egr\.u_head\."),
    ("u_egr", "port registers", r"u_egr\.ib_"),
    ("u_ring", "counters", r"u_ring\.u_(drops|errors|frames_in|packets_out)\."),
]

SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|fake)")
# cells that the layout adds, by instance name, and the masters they must have
ADDED_CLASSES = [
    ("rebuffer", r"rebuffer\d+$"),
    ("hold", r"hold\d+$"),
    ("ring hold", r"ring_hold\d+$"),
    ("port buffer", r"(input|output)\d+$"),
    ("slew buffer", r"load_slew\d+$"),
    ("rebuilt logic", r"remap\d+$"),
    ("scan lockup", r"scan_lockup_?\d+$"),
    ("clock tree", r"clkbuf_\S+$"),
    ("clock delay", r"(clk_f_root_delay|clk_h_root_delay|bypass_delay|ring_bypass_delay|divider_clock|fc_clk_chain|dsc_clk_chain)_?\d*$"),
]
ADDED_MASTERS = {
    "rebuffer": r"^(BUF|INV|CKINV)",
    "hold": r"^BUF",
    "ring hold": r"^BUF",
    "port buffer": r"^BUF",
    "slew buffer": r"^BUF",
    "rebuilt logic": r".",
    "scan lockup": r"^DLL",
    "clock tree": r"^BUF.*_SL$",
    "clock delay": r"^BUF.*_SL$",
}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(message):
    print(f"unit_size: {message}", file=sys.stderr)
    sys.exit(1)


def read_lef_pins(paths):
    outputs = collections.defaultdict(set)
    widths = collections.defaultdict(lambda: collections.defaultdict(int))
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    base = re.sub(r"\[\d+\]$", "", pin)
                    widths[macro][base] += 1
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    outputs[macro].add(re.sub(r"\[\d+\]$", "", pin))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs, widths


class Netlist:
    def __init__(self):
        self.masters = {}
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.input_ports = set()
        self.output_ports = set()

    def connect(self, instance, pin, net, is_output):
        if is_output:
            self.drivers[net].append((instance, pin))
        else:
            self.loads[net].append((instance, pin))


def unescape(name):
    return name.replace("\\", "")


def read_verilog(path, outputs, widths):
    netlist = Netlist()
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    statements = text.split(";")
    for statement in statements:
        body = re.sub(r"^\s*endmodule\b", "", statement).strip()
        if not body or body.startswith(("module", "wire")):
            continue
        match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(\S+)$", body)
        if match:
            names = [match.group(5)]
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                names = [f"{match.group(5)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            target = netlist.input_ports if match.group(1) == "input" else netlist.output_ports
            target.update(names)
            continue
        if body.startswith("assign"):
            fail(f"{path}: assign statements are not read: {body[:80]}")
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", body, flags=re.S)
        if not match:
            fail(f"{path}: unparsed statement: {body[:120]}")
        master, instance, pins = match.group(1), unescape(match.group(2)), match.group(3)
        if master not in widths:
            fail(f"{path}: no LEF for {master}")
        netlist.masters[instance] = master
        for pin_match in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", pins):
            pin, connection = pin_match.group(1), pin_match.group(2).strip()
            if not connection:
                continue
            if connection.startswith("{"):
                nets = [net.strip() for net in connection[1:-1].split(",")]
            else:
                nets = [connection]
            width = widths[master].get(pin, 0)
            if width != len(nets):
                fail(f"{path}: {instance} pin {pin} has {len(nets)} nets for {width} bits")
            is_output = pin in outputs[master]
            for position, net in enumerate(nets):
                if re.match(r"\d+'b[01xz]$", net):
                    continue
                bit_pin = pin if width == 1 else f"{pin}[{width - 1 - position}]"
                netlist.connect(instance, bit_pin, unescape(net), is_output)
    return netlist


def read_def(path, outputs, widths):
    netlist = Netlist()
    section = None
    pending = ""
    with open(path) as deffile:
        for line in deffile:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            record, pending = pending.strip(), ""
            if section == "COMPONENTS":
                match = re.match(r"-\s+(\S+)\s+(\S+)", record)
                if not match:
                    fail(f"{path}: unparsed component: {record[:120]}")
                instance, master = unescape(match.group(1)), match.group(2)
                if PHYSICAL.match(master):
                    continue
                if master not in widths:
                    fail(f"{path}: no LEF for {master}")
                netlist.masters[instance] = master
            elif section == "PINS":
                match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+\S+.*\+\s+DIRECTION\s+(\w+)", record)
                if not match:
                    fail(f"{path}: unparsed pin: {record[:120]}")
                name = unescape(match.group(1))
                if match.group(2) == "INPUT":
                    netlist.input_ports.add(name)
                elif match.group(2) == "OUTPUT":
                    netlist.output_ports.add(name)
            else:
                match = re.match(r"-\s+(\S+)\s+(.*)$", record)
                if not match:
                    fail(f"{path}: unparsed net: {record[:120]}")
                net = unescape(match.group(1))
                # connections come before the first option, routes after it
                connections = match.group(2).split(" + ")[0]
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
                    instance = unescape(instance)
                    if instance == "PIN":
                        continue
                    if instance not in netlist.masters:
                        fail(f"{path}: net {net} names an unknown instance {instance}")
                    master = netlist.masters[instance]
                    base = re.sub(r"\[\d+\]$", "", pin)
                    netlist.connect(instance, pin, net, base in outputs[master])
    return netlist


def unit_of(instance):
    head = instance.split(".")[0]
    if head in UNITS:
        return head
    return NAMED_UNITS.get(head)


def part_of(instance, unit):
    for part_unit, part, pattern in PARTS:
        if part_unit == unit and re.match(pattern, instance):
            return part
    return "rest"


def added_class(instance, master):
    for name, pattern in ADDED_CLASSES:
        if re.match(pattern, instance):
            if not re.match(ADDED_MASTERS[name], master):
                fail(f"{instance} is named as {name} but is a {master}")
            return name
    if re.match(r"_\d+_$", instance):
        return "synthesis"
    if master.startswith("TIE"):
        return "tie copy"
    if unit_of(instance):
        return "synthesis"
    fail(f"no class for instance {instance} ({master})")


def trace(netlist):
    """Registers and named cells go by name. Any other cell goes with the
    registers that it feeds, or when these lie in several units, with the
    registers that feed it."""
    keys = []
    key_index = {}

    def key_bit(key):
        if key not in key_index:
            key_index[key] = len(keys)
            keys.append(key)
        return 1 << key_index[key]

    seeds = {}
    for instance, master in netlist.masters.items():
        unit = unit_of(instance)
        if SEQUENTIAL.match(master) or (unit and not re.match(r"_\d+_$", instance)):
            if unit is None:
                if master.startswith("DLL"):
                    continue
                fail(f"register {instance} is in no unit")
            seeds[instance] = key_bit((unit, part_of(instance, unit)))
    sequential = {instance for instance, master in netlist.masters.items() if SEQUENTIAL.match(master)}

    fanout = collections.defaultdict(set)
    fanin = collections.defaultdict(set)
    for net, drivers in netlist.drivers.items():
        for driver, _ in drivers:
            for load, _ in netlist.loads.get(net, []):
                fanout[driver].add(load)
                fanin[load].add(driver)

    combinational = [instance for instance in netlist.masters if instance not in sequential]
    # combinational cells in forward order
    pending = {instance: sum(1 for driver in fanin[instance] if driver not in sequential) for instance in combinational}
    order = [instance for instance, count in pending.items() if count == 0]
    position = 0
    while position < len(order):
        instance = order[position]
        position += 1
        for load in fanout[instance]:
            if load in pending:
                pending[load] -= 1
                if pending[load] == 0:
                    order.append(load)
    if len(order) != len(combinational):
        fail(f"{len(combinational) - len(order)} combinational cells lie on loops")

    sinks = {}
    for instance in reversed(order):
        mask = 0
        for load in fanout[instance]:
            mask |= seeds.get(load, 0) if load in sequential else sinks[load]
        sinks[instance] = mask
    sources = {}
    for instance in order:
        mask = 0
        for driver in fanin[instance]:
            mask |= seeds.get(driver, 0) if driver in sequential else sources[driver]
        sources[instance] = mask
    # scan lockups go with the chain that they feed
    for instance in sequential - set(seeds):
        mask = 0
        for load in fanout[instance]:
            mask |= seeds.get(load, 0) if load in sequential else sinks.get(load, 0)
        sinks[instance] = mask

    def decode(mask):
        return [keys[bit] for bit in range(len(keys)) if mask >> bit & 1]

    result = {}
    for instance in netlist.masters:
        if instance in seeds:
            unit, part = keys[seeds[instance].bit_length() - 1]
            result[instance] = (unit, part, "name")
            continue
        chosen = None
        for rule, mask in (("fan-out", sinks.get(instance, 0)), ("fan-in", sources.get(instance, 0))):
            found = decode(mask)
            units = {unit for unit, _ in found}
            if len(units) == 1:
                unit = units.pop()
                parts = {part for _, part in found}
                part = parts.pop() if len(parts) == 1 else None
                if part is None and rule == "fan-out":
                    inner = {part for unit_found, part in decode(sources.get(instance, 0)) if unit_found == unit}
                    part = inner.pop() if len(inner) == 1 else "rest"
                chosen = (unit, part or "rest", rule)
                break
        result[instance] = chosen or ("shared", "shared", "none")
    return result


def read_netlist(path, outputs, widths):
    if path.endswith(".def"):
        return read_def(path, outputs, widths)
    if path.endswith(".v"):
        return read_verilog(path, outputs, widths)
    fail(f"{path}: neither .v nor .def")


def print_units(path, netlist):
    owners = trace(netlist)
    rows = collections.Counter()
    registers = collections.Counter()
    rules = collections.Counter()
    macros = 0
    for instance, master in netlist.masters.items():
        unit, part, rule = owners[instance]
        if master.startswith("fake"):
            macros += 1
            continue
        rows[(unit, part, added_class(instance, master))] += 1
        rules[rule] += 1
        if re.match(r"^(DFF|SDF)", master):
            registers[(unit, part)] += 1

    classes = sorted({cell_class for _, _, cell_class in rows}, key=lambda name: (name != "synthesis", name))
    print(f"{path}: {sum(rows.values())} cells, {sum(registers.values())} registers, {macros} macros")
    print("cells given by " + ", ".join(f"{rule} {count}" for rule, count in sorted(rules.items())))
    print()
    print(f"{'unit':8} {'part':30} {'registers':>9} {'cells':>7} " + " ".join(f"{name:>13}" for name in classes))
    for unit in UNITS + ["shared"]:
        parts = sorted({part for unit_found, part, _ in rows if unit_found == unit}, key=lambda name: (name == "rest", name))
        lines = [("all", lambda part: True)] + [(part, lambda found, part=part: found == part) for part in parts]
        for label, wanted in lines:
            selected = {key: count for key, count in rows.items() if key[0] == unit and wanted(key[1])}
            by_class = [sum(count for key, count in selected.items() if key[2] == cell_class) for cell_class in classes]
            register_count = sum(count for key, count in registers.items() if key[0] == unit and wanted(key[1]))
            name = unit if label == "all" else ""
            print(f"{name:8} {label:30} {register_count:9} {sum(by_class):7} " + " ".join(f"{count:13}" for count in by_class))
    print()


def print_stages(paths, netlists):
    counts = []
    for netlist in netlists:
        counts.append(collections.Counter(added_class(instance, master) for instance, master in netlist.masters.items() if not master.startswith("fake")))
    classes = sorted({name for count in counts for name in count}, key=lambda name: (name != "synthesis", name))
    print(f"{'stage':16} {'cells':>7} " + " ".join(f"{name:>13}" for name in classes))
    for path, count in zip(paths, counts):
        stage = os.path.splitext(os.path.basename(path))[0]
        print(f"{stage:16} {sum(count.values()):7} " + " ".join(f"{count[name]:13}" for name in classes))
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="flat netlists, Verilog (.v) or DEF (.def)")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    parser.add_argument("--stages", action="store_true", help="count the cells of each netlist by class only")
    arguments = parser.parse_args()

    lefs = sorted(glob.glob(os.path.join(arguments.lef_dir, "*.lef")))
    if not lefs:
        fail(f"no LEF in {arguments.lef_dir}")
    outputs, widths = read_lef_pins(lefs)
    if arguments.stages:
        print_stages(arguments.netlists, [read_netlist(path, outputs, widths) for path in arguments.netlists])
        return
    for path in arguments.netlists:
        print_units(path, read_netlist(path, outputs, widths))


if __name__ == "__main__":
    main()
