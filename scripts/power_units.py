#!/usr/bin/env python3
"""Power of the routed block by unit, from the per-instance power and connections of tools/power.tcl."""

import argparse
import collections
import json
import math
import re
import sys

CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}
VIDEO_PARTS = {"u_linebuf": "line buffers", "u_vertical": "vertical scaler", "u_horizontal": "horizontal scaler"}
UNIT_ORDER = [
    "u_fetch_v0", "u_fetch_v1", "u_fetch_g0", "u_fetch_g1",
    "u_video_v0", "u_video_v1", "u_graphics_g0", "u_graphics_g1",
    "u_window_v0", "u_window_v1", "u_window_g0", "u_window_g1",
    "u_crossbar", "u_blend", "u_output", "u_pass",
    "u_registers", "u_timing", "u_reset_core", "u_reset_apb",
]
APART = ["hold buffers", "spares", "port buffers", "scan enable tree", "fill and taps", "unassigned"]

# Output ports by the unit that drives them.
PORT_UNITS = [
    (r"fetch_(v0|v1|g0|g1)_", lambda m: "u_fetch_" + m.group(1)),
    (r"(disp|cap)_", lambda m: "u_output"),
    (r"pt_out_", lambda m: "u_pass"),
    (r"apb_", lambda m: "u_registers"),
]


class InputError(Exception):
    pass


# READING
def clean(name):
    return name.replace("\\", "")


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")


def read_tsv(path, columns):
    lines = read_lines(path)
    if not lines or lines[0].split("\t") != columns:
        raise InputError(f"{path}: header is not {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise InputError(f"{path}:{number}: {len(fields)} fields, {len(columns)} expected")
        rows.append(fields)
    if not rows:
        raise InputError(f"{path}: no rows")
    return rows


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise InputError(f"{where}: '{text}' is not finite")
    return value


def read_instances(path):
    lines = read_lines(path)
    start = next((index for index, line in enumerate(lines[:5]) if line.startswith("----")), None)
    if start is None:
        raise InputError(f"{path}: no table header")
    power = {}
    for number_, line in enumerate(lines[start + 1:], start + 2):
        fields = line.split()
        if len(fields) != 5:
            raise InputError(f"{path}:{number_}: cannot parse '{line}'")
        values = [number(text, f"{path}:{number_}") for text in fields[:4]]
        name = clean(fields[4])
        if name in power:
            raise InputError(f"{path}:{number_}: {name} listed twice")
        power[name] = dict(zip(("internal", "switching", "leakage", "total"), values))
    if not power:
        raise InputError(f"{path}: no instances")
    return power


def read_groups(path):
    groups = {}
    for line in read_lines(path):
        fields = line.split()
        if fields and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            if len(fields) < 5:
                raise InputError(f"{path}: cannot parse '{line}'")
            values = [number(text, path) for text in fields[1:5]]
            groups[fields[0].lower()] = dict(zip(("internal", "switching", "leakage", "total"), values))
    missing = {"sequential", "combinational", "clock", "macro", "total"} - set(groups)
    if missing:
        raise InputError(f"{path}: groups missing: {', '.join(sorted(missing))}")
    return groups


def read_summary(path):
    summary = {}
    for line in read_lines(path):
        key, _, value = line.partition("\t")
        summary[key] = value
    if "activity" not in summary:
        raise InputError(f"{path}: no activity line")
    return summary


def read_parasitics(path):
    counts = {}
    for line in read_lines(path):
        match = re.match(r"Found (\d+) (unannotated|partially unannotated) drivers\.", line.strip())
        if match:
            counts[match.group(2)] = int(match.group(1))
    if set(counts) != {"unannotated", "partially unannotated"}:
        raise InputError(f"{path}: no counts of drivers without parasitics")
    return counts


def read_signoff(path):
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
        keys = ["power_mw", "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                "clock_power_mw", "sequential_power_mw", "combinational_power_mw"]
        return {key: float(figures[key]) for key in keys}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path}: no sign-off power figures ({error})")


# NETLIST
class Netlist:
    def __init__(self, cells_path, pins_path):
        self.master = {}
        self.flags = {}
        for row in read_tsv(cells_path, ["instance", "master", "buffer", "inverter", "clock_gate", "macro",
                                          "sequential"]):
            name = clean(row[0])
            self.master[name] = row[1]
            self.flags[name] = {key for key, value in zip(("buffer", "inverter", "clock_gate", "macro",
                                                            "sequential"), row[2:]) if value == "1"}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.port_net = {}
        for row in read_tsv(pins_path, ["instance", "pin", "direction", "net"]):
            instance, pin, direction, net = clean(row[0]), row[1], row[2], clean(row[3])
            if instance == "PORT":
                self.port_net[pin] = (direction, net)
                if direction == "INPUT":
                    self.driver[net] = ("PORT", pin)
                else:
                    self.loads[net].append(("PORT", pin))
                continue
            if instance not in self.master:
                raise InputError(f"{pins_path}: pin of unknown instance {instance}")
            if direction == "OUTPUT":
                self.driver[net] = (instance, pin)
                self.outputs[instance].append((pin, net))
            else:
                self.loads[net].append((instance, pin))
                self.inputs[instance].append((pin, net))

    def is_register(self, name):
        flags = self.flags[name]
        return "sequential" in flags and "clock_gate" not in flags and "macro" not in flags


def unit_of(name):
    parts = name.split(".")
    if not parts[0].startswith("u_") or len(parts) == 1:
        return None
    if parts[0] in ("u_video_v0", "u_video_v1") and parts[1] in VIDEO_PARTS:
        return parts[0] + "." + parts[1]
    return parts[0]


def top_unit(key):
    return key.split(".")[0]


def apart_class(name, master):
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith("spare_"):
        return "spares"
    if name.startswith("port_buffer"):
        return "port buffers"
    if name.startswith("scan_en_"):
        return "scan enable tree"
    if re.match(r"(FILLER|TAP|PHY_EDGE|DECAP)", name) or re.match(r"(FILLER|TAPCELL|DECAP)", master):
        return "fill and taps"
    return None


def port_unit(port):
    for pattern, make in PORT_UNITS:
        match = re.match(pattern, port)
        if match:
            return make(match)
    return None


# CLOCK NETWORK
def trace_clocks(netlist, clock_ports):
    """Every cell of each clock's tree, the tree's children, and the registers and macros at its leaves."""
    tree_cells = {}
    children = collections.defaultdict(list)
    sinks = collections.defaultdict(list)
    clock_nets = set()
    odd_loads = []
    for clock in clock_ports:
        if clock not in netlist.port_net:
            raise InputError(f"clock port {clock} is not in the pin list")
        stack = [("PORT:" + clock, netlist.port_net[clock][1])]
        while stack:
            parent, net = stack.pop()
            clock_nets.add(net)
            for instance, pin in netlist.loads[net]:
                if instance == "PORT":
                    continue
                flags = netlist.flags[instance]
                if "macro" in flags or ("sequential" in flags and "clock_gate" not in flags):
                    if pin in CLOCK_PINS:
                        sinks[parent].append(instance)
                    else:
                        odd_loads.append(f"{instance}/{pin}")
                    continue
                if "clock_gate" in flags and pin != "CLK":
                    odd_loads.append(f"{instance}/{pin}")
                    continue
                if not flags & {"clock_gate", "buffer", "inverter"}:
                    odd_loads.append(f"{instance}/{pin}")
                    continue
                if instance in tree_cells:
                    continue
                tree_cells[instance] = clock
                children[parent].append(instance)
                for _, out_net in netlist.outputs[instance]:
                    stack.append((instance, out_net))
    return tree_cells, children, sinks, clock_nets, odd_loads


def leaves_below(node, children, sinks, memo):
    if node not in memo:
        found = list(sinks.get(node, []))
        for child in children.get(node, []):
            found.extend(leaves_below(child, children, sinks, memo))
        memo[node] = found
    return memo[node]


# LOGIC BY THE REGISTERS IT FEEDS
def attribute_logic(netlist, fixed_units, free, clock_nets):
    """Each free cell takes the unit of the nearest register, macro or output port that its output reaches."""
    assigned = {}
    votes = collections.defaultdict(collections.Counter)

    def vote_driver(net, unit):
        driver = netlist.driver.get(net)
        if driver and driver[0] != "PORT" and driver[0] in free and driver[0] not in assigned:
            votes[driver[0]][unit] += 1

    for name, unit in fixed_units.items():
        for pin, net in netlist.inputs[name]:
            if net not in clock_nets:
                vote_driver(net, unit)
    for port, (direction, net) in netlist.port_net.items():
        unit = port_unit(port)
        if direction == "OUTPUT" and unit:
            vote_driver(net, unit)

    # Cells kept apart pass the unit on but keep their own row.
    passing = {}
    while votes:
        frontier, votes = votes, collections.defaultdict(collections.Counter)
        level = []
        for cell, counter in frontier.items():
            if cell in assigned or cell in passing:
                continue
            unit = max(counter.items(), key=lambda item: (item[1], item[0]))[0]
            if free[cell]:
                passing[cell] = unit
            else:
                assigned[cell] = unit
            level.append((cell, unit))
        for cell, unit in level:
            for pin, net in netlist.inputs[cell]:
                if net in clock_nets:
                    continue
                driver = netlist.driver.get(net)
                if driver and driver[0] != "PORT" and driver[0] in free \
                        and driver[0] not in assigned and driver[0] not in passing:
                    votes[driver[0]][unit] += 1
    return assigned


# REPORT
def mw(watts):
    return watts * 1e3


def build(args):
    instances = read_instances(f"{args.dir}/power_instances.txt")
    groups = read_groups(f"{args.dir}/power_groups.txt")
    summary = read_summary(f"{args.dir}/power_summary.txt")
    parasitics = read_parasitics(f"{args.dir}/power_parasitics.txt")
    netlist = Netlist(f"{args.dir}/power_cells.tsv", f"{args.dir}/power_pins.tsv")
    activity = {clean(row[0]): (number(row[1], row[0]), row[3])
                for row in read_tsv(f"{args.dir}/power_activity.tsv", ["pin", "density", "duty", "source"])}
    clock_ports = [pin for pin in activity if "/" not in pin]
    if not clock_ports:
        raise InputError(f"{args.dir}/power_activity.tsv: no clock ports")
    missing = set(netlist.master) - set(instances)
    if missing:
        raise InputError(f"{len(missing)} cells have no power, first {sorted(missing)[0]}")

    tree_cells, children, sinks, clock_nets, odd_loads = trace_clocks(netlist, clock_ports)
    memo = {}

    # Classes: macros, registers and the clock tree take their unit from names and leaves; logic from its loads.
    unit = {}
    category = {}
    apart = {}
    for name, master in netlist.master.items():
        flags = netlist.flags[name]
        kind = apart_class(name, master)
        if "macro" in flags:
            category[name] = "macro"
            unit[name] = unit_of(name)
        elif name in tree_cells:
            category[name] = "clock"
        elif kind:
            apart[name] = kind
        elif netlist.is_register(name):
            category[name] = "registers"
            unit[name] = unit_of(name)
        else:
            category[name] = "logic"

    shared_clock = 0.0
    clock_leaves = {}
    for cell in tree_cells:
        leaves = [leaf for leaf in leaves_below(cell, children, sinks, memo) if unit_of(leaf)]
        clock_leaves[cell] = leaves
        if not leaves:
            continue
        counts = collections.Counter(unit_of(leaf) for leaf in leaves)
        unit[cell] = max(counts.items(), key=lambda item: (item[1], item[0]))[0]
        if len({top_unit(key) for key in counts}) > 1:
            shared_clock += instances[cell]["total"]

    fixed = {name: key for name, key in unit.items() if key and category.get(name) in ("registers", "macro")}
    # A gate that synthesis put in has no unit in its name and takes that of its registers.
    fixed.update({name: unit.get(name) or unit_of(name) for name in netlist.master
                  if "clock_gate" in netlist.flags[name] and (unit.get(name) or unit_of(name))})
    free = {name: name in apart for name in netlist.master
            if category.get(name) == "logic" or (name in apart and apart[name] != "fill and taps")}
    assigned = attribute_logic(netlist, fixed, free, clock_nets)
    for name, key in assigned.items():
        unit[name] = key

    # Cells whose outputs reach no register (dangling buffers, the scan outputs) take the unit of their drivers.
    changed = True
    while changed:
        changed = False
        for name in free:
            if free[name] or unit.get(name):
                continue
            counter = collections.Counter()
            for pin, net in netlist.inputs[name]:
                driver = netlist.driver.get(net)
                if driver and driver[0] != "PORT" and unit.get(driver[0]):
                    counter[unit[driver[0]]] += 1
            if counter:
                unit[name] = max(counter.items(), key=lambda item: (item[1], item[0]))[0]
                changed = True

    # Named logic keeps its unit where its loads say nothing.
    rows = collections.defaultdict(lambda: collections.defaultdict(float))
    counts = collections.defaultdict(collections.Counter)
    unassigned = []
    for name, power in instances.items():
        if name not in netlist.master:
            raise InputError(f"power of unknown instance {name}")
        if name in apart:
            key, part = apart[name], "total"
        elif category[name] == "macro":
            key, part = "macro:" + (unit[name] or "?"), "total"
        else:
            key = unit.get(name) or unit_of(name)
            part = category[name]
            if not key:
                if power["total"] == 0.0 and category[name] == "logic":
                    key, part = "fill and taps", "total"
                else:
                    unassigned.append(name)
                    key, part = "unassigned", "total"
        rows[key][part] += power["total"]
        counts[key][part] += 1

    # CLOCK GATING
    gates = []
    for cell, clock in tree_cells.items():
        if "clock_gate" not in netlist.flags[cell]:
            continue
        clk = activity.get(f"{cell}/CLK")
        gclk = activity.get(f"{cell}/GCLK")
        if not clk or not gclk or clk[0] <= 0:
            raise InputError(f"no clock activity on {cell}")
        flops = [leaf for leaf in clock_leaves[cell] if netlist.is_register(leaf)]
        gates.append({"gate": cell, "clock": clock, "unit": unit.get(cell) or "?", "flops": len(flops),
                      "clk_density": clk[0], "gclk_density": gclk[0], "off_share": 1 - gclk[0] / clk[0]})
    gates.sort(key=lambda gate: (gate["clock"], gate["unit"], gate["gate"]))
    gated_flops = collections.Counter()
    all_flops = collections.Counter()
    gated_names = set()
    for gate in gates:
        gated_names.update(leaf for leaf in clock_leaves[gate["gate"]] if netlist.is_register(leaf))
    for cell, clock in list(tree_cells.items()) + [("PORT:" + port, port) for port in clock_ports]:
        for leaf in sinks.get(cell, []):
            if netlist.is_register(leaf) and not leaf.startswith("spare_"):
                all_flops[clock] += 1
                gated_flops[clock] += leaf in gated_names

    total = groups["total"]["total"]
    macro = groups["macro"]["total"]
    listed = sum(power["total"] for power in instances.values())
    if abs(listed - total) > 1e-3 * total:
        raise InputError(f"instance powers add up to {mw(listed):.4f} mW, the groups to {mw(total):.4f} mW")

    return {
        "summary": summary, "groups": groups, "rows": rows, "counts": counts, "unassigned": unassigned,
        "gates": gates, "gated_flops": dict(gated_flops), "all_flops": dict(all_flops),
        "shared_clock": shared_clock, "odd_loads": odd_loads, "total": total, "macro": macro,
        "tree_cells": len(tree_cells), "parasitics": parasitics,
    }


def unit_rows(rows):
    keys = [key for key in rows if not key.startswith("macro:") and key not in APART]
    order = []
    for top in UNIT_ORDER + sorted({top_unit(key) for key in keys} - set(UNIT_ORDER)):
        subs = sorted(key for key in keys if top_unit(key) == top)
        if subs:
            order.append((top, subs))
    return order


def write_report(result, args, signoff):
    rows, counts = result["rows"], result["counts"]
    lines = []
    add = lines.append
    summary = result["summary"]
    add(f"Power by unit at TT, {args.label}")
    add(f"layout     {summary.get('database', '?')}")
    add(f"parasitics {summary.get('parasitics', '?')}")
    add(f"           drivers without parasitics {result['parasitics']['unannotated']}, "
        f"with parasitics in part {result['parasitics']['partially unannotated']}")
    add(f"activity   {summary['activity']}")
    add("")
    header = f"{'unit':34} {'registers':>10} {'clock':>9} {'logic':>9} {'total':>9}  {'flops':>6} {'clock':>6} {'logic':>6}"
    add("Power in mW; counts of cells in the last three columns.")
    add(header)
    add("-" * len(header))
    sums = collections.defaultdict(float)
    for top, subs in unit_rows(rows):
        merged = collections.defaultdict(float)
        merged_counts = collections.Counter()
        for key in subs:
            for part, value in rows[key].items():
                merged[part] += value
            merged_counts.update(counts[key])
        for part, value in merged.items():
            sums[part] += value
        add(f"{top:34} {mw(merged['registers']):10.4f} {mw(merged['clock']):9.4f} {mw(merged['logic']):9.4f} "
            f"{mw(sum(merged.values())):9.4f}  {merged_counts['registers']:6d} {merged_counts['clock']:6d} "
            f"{merged_counts['logic']:6d}")
        if len(subs) > 1 or subs[0] != top:
            for key in subs:
                label = "  " + VIDEO_PARTS.get(key.split(".")[1], key) if "." in key else "  rest of the plane"
                row = rows[key]
                add(f"{label:34} {mw(row['registers']):10.4f} {mw(row['clock']):9.4f} {mw(row['logic']):9.4f} "
                    f"{mw(sum(row.values())):9.4f}  {counts[key]['registers']:6d} {counts[key]['clock']:6d} "
                    f"{counts[key]['logic']:6d}")
    add("-" * len(header))
    units_total = sum(sums.values())
    add(f"{'all units':34} {mw(sums['registers']):10.4f} {mw(sums['clock']):9.4f} {mw(sums['logic']):9.4f} "
        f"{mw(units_total):9.4f}")
    add("")
    add(f"{'kept apart':34} {'total':>10} {'cells':>9}")
    apart_total = 0.0
    for key in APART:
        if key in rows or key == "unassigned":
            value = sum(rows[key].values()) if key in rows else 0.0
            apart_total += value
            add(f"{key:34} {mw(value):10.4f} {sum(counts[key].values()) if key in counts else 0:9d}")
    nonmacro = units_total + apart_total
    add(f"{'units and cells kept apart':34} {mw(nonmacro):10.4f}")
    add("")
    add(f"{'SRAM macros (Liberty power only)':34} {'total':>10} {'macros':>9}")
    macro_total = 0.0
    for key in sorted(key for key in rows if key.startswith("macro:")):
        value = sum(rows[key].values())
        macro_total += value
        add(f"  {key[6:]:32} {mw(value):10.4f} {sum(counts[key].values()):9d}")
    add(f"{'all macros':34} {mw(macro_total):10.4f}")
    add(f"{'total, macros included':34} {mw(nonmacro + macro_total):10.4f}")
    add("")
    add(f"Clock cells are given to the unit of most registers and macros below them through the tree; "
        f"{mw(result['shared_clock']):.4f} mW of the clock network lies in cells whose leaves span more than one unit.")
    add(f"Logic cells take the unit of the nearest register, macro or output port that their outputs reach.")
    if result["odd_loads"]:
        add(f"Loads on clock nets that are not clock pins: {len(result['odd_loads'])}, first {result['odd_loads'][:5]}")
    add("")

    # GROUPS
    groups = result["groups"]
    nonmacro_groups = result["total"] - result["macro"]
    add("Groups of the layout tool beside the sign-off figures, mW")
    add(f"{'':28} {'this report':>12} {'sign-off':>12} {'difference':>11}")
    compare = [
        ("internal (macros included)", groups["total"]["internal"], "internal_power_mw"),
        ("switching (macros included)", groups["total"]["switching"], "switching_power_mw"),
        ("leakage (macros included)", groups["total"]["leakage"], "leakage_power_mw"),
        ("clock", groups["clock"]["total"], "clock_power_mw"),
        ("sequential", groups["sequential"]["total"], "sequential_power_mw"),
        ("combinational", groups["combinational"]["total"], "combinational_power_mw"),
        ("macros, Liberty part", groups["macro"]["total"], None),
        ("outside macros", nonmacro_groups, None),
    ]
    gap = None
    for label, value, key in compare:
        reference = None
        if signoff and key:
            reference = signoff[key]
        elif signoff and label == "outside macros":
            reference = signoff["power_mw"] - signoff["macro_power_mw"]
        if reference is None:
            add(f"{label:28} {mw(value):12.4f}")
        else:
            difference = (mw(value) - reference) / reference * 100
            add(f"{label:28} {mw(value):12.4f} {reference:12.4f} {difference:+10.2f}%")
            if label == "outside macros":
                gap = difference
    if signoff:
        add(f"sign-off power_mw {signoff['power_mw']:.4f}, macro_power_mw {signoff['macro_power_mw']:.4f} "
            f"(macro estimates added to Liberty)")
    if abs(mw(nonmacro) - mw(nonmacro_groups)) > 1e-3 * mw(nonmacro_groups):
        add(f"units and apart rows add up to {mw(nonmacro):.4f} mW, the groups outside macros to "
            f"{mw(nonmacro_groups):.4f} mW")
    add("")

    # GATING
    add("Clock gating")
    for clock in sorted(result["all_flops"]):
        flops = result["all_flops"][clock]
        gated = result["gated_flops"].get(clock, 0)
        add(f"{clock:12} {flops:6d} registers, {gated:6d} behind a clock gate ({gated / flops * 100:.1f}%)")
    add("")
    add(f"{'gate':58} {'clock':10} {'unit':16} {'flops':>5} {'off':>7}")
    for gate in result["gates"]:
        add(f"{gate['gate']:58} {gate['clock']:10} {gate['unit']:16} {gate['flops']:5d} "
            f"{gate['off_share'] * 100:6.2f}%")
    add("")
    add(f"{'unit':24} {'clock':10} {'gates':>5} {'flops':>6} {'off, weighted by flops':>23}")
    by_unit = collections.defaultdict(list)
    for gate in result["gates"]:
        by_unit[(top_unit(gate["unit"]), gate["clock"])].append(gate)
    for (key, clock), members in sorted(by_unit.items()):
        flops = sum(gate["flops"] for gate in members)
        off = sum(gate["flops"] * gate["off_share"] for gate in members) / flops if flops else 0.0
        add(f"{key:24} {clock:10} {len(members):5d} {flops:6d} {off * 100:22.2f}%")
    add("")
    if result["unassigned"]:
        add(f"Unassigned cells: {len(result['unassigned'])}")
        for name in sorted(result["unassigned"]):
            add(f"  {name}")
    return lines, gap, nonmacro


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder with the files of tools/power.tcl")
    parser.add_argument("--signoff", help="report.json of the sign-off run of the same layout")
    parser.add_argument("--tolerance", type=float, default=1.0, help="largest gap to sign-off outside macros, %%")
    parser.add_argument("--explain", help="text of the reason for a larger gap, which the report then carries")
    parser.add_argument("--label", default="bench workload", help="what the activity is")
    parser.add_argument("--out", required=True, help="report path without suffix; .txt and .json are written")
    args = parser.parse_args()

    try:
        signoff = read_signoff(args.signoff) if args.signoff else None
        result = build(args)
    except InputError as error:
        print(f"power_units: {error}", file=sys.stderr)
        return 2

    lines, gap, nonmacro = write_report(result, args, signoff)
    status = 0
    if result["unassigned"]:
        status = 1
        lines.append(f"FAIL: {len(result['unassigned'])} cells have no unit")
    partial = result["parasitics"]["partially unannotated"]
    if partial:
        status = 1
        lines.append(f"FAIL: {partial} drivers have parasitics in part only, so the SPEF is not of this layout")
    if gap is not None and abs(gap) > args.tolerance:
        if args.explain:
            lines.append(f"Gap to sign-off {gap:+.2f}% outside macros, over {args.tolerance}%: {args.explain}")
        else:
            status = 1
            lines.append(f"FAIL: gap to sign-off {gap:+.2f}% outside macros, over {args.tolerance}%")
    with open(args.out + ".txt", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    record = {
        "label": args.label, "summary": result["summary"],
        "rows": {key: {part: mw(value) for part, value in parts.items()} for key, parts in result["rows"].items()},
        "counts": {key: dict(parts) for key, parts in result["counts"].items()},
        "groups_mw": {key: {part: mw(value) for part, value in parts.items()} for key, parts in result["groups"].items()},
        "outside_macros_mw": mw(nonmacro), "signoff": signoff, "gap_percent": gap, "explain": args.explain,
        "shared_clock_mw": mw(result["shared_clock"]), "parasitics": result["parasitics"], "gates": result["gates"],
        "flops": result["all_flops"], "gated_flops": result["gated_flops"], "unassigned": result["unassigned"],
        "status": status,
    }
    with open(args.out + ".json", "w") as handle:
        json.dump(record, handle, indent=1)
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
