#!/usr/bin/env python3
import argparse
import json
import re
import sys

# TARGETS
UTILIZATION = 52.0          # starting utilization, percent of the core
UTILIZATION_TOLERANCE = 1.0 # percentage points, from snapping the core to whole rows and sites
ASPECT = 1.5
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_MESH = {"M8", "M9"}
PIN_SIDES = [("fetch_", "N"), ("disp_", "S"), ("cap_", "S"), ("pt_in_", "W"), ("pt_out_", "E"),
             ("apb_", "W"), ("clk_", "W"), ("rst_", "W"), ("scan_", "W"), ("test_", "W")]
CHAIN_CLOCKS = ["clk_core"] * 8 + ["clk_fabric", "clk_apb"]
LINEBUF = "fakeram_256x128"
FIFO = "fakeregfile_128x64"


def unescape(name):
    return name.replace("\\", "")


# READING

def read_config(path, grade):
    settings = {}
    active = [True]
    for line in open(path):
        condition = re.match(r"\s*ifeq\s+\(\$\(GRADE\),\s*(\w*)\)", line)
        if condition:
            active.append(active[-1] and condition.group(1) == grade)
            continue
        if re.match(r"\s*endif\b", line):
            active.pop()
            continue
        if re.match(r"\s*(ifn?eq|ifn?def|else)\b", line):
            sys.exit(f"check_floorplan: {path}: only ifeq ($(GRADE),NAME) blocks are read: {line.strip()}")
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match and active[-1]:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    macros = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            signal_x = []
            signal_y = []
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
                if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                    continue
                for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2)):
                    x1, y1, x2, y2 = map(float, rect)
                    signal_x.append((x1 + x2) / 2)
                    signal_y.append((y1 + y2) / 2)
            macros[match.group(1)] = {"w": float(size.group(1)), "h": float(size.group(2)),
                                      "pin_x": signal_x, "pin_y": signal_y}
    return macros


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "tracks": {}, "nets": {}, "special": []}
    text = open(path).read()
    design["dbu"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(v) for v in die.groups()]
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = map(int, match.groups())
        design["rows"].append((x, y, x + count * step))
    for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO \d+ STEP (\d+) LAYER (\S+)", text, re.M):
        design["tracks"][(match.group(4), match.group(1))] = (int(match.group(2)), int(match.group(3)))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        head = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not head:
            continue
        comp = {"master": head.group(2), "x": None, "y": None, "orient": None}
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if place:
            comp.update(x=int(place.group(1)), y=int(place.group(2)), orient=place.group(3))
        design["components"][unescape(head.group(1))] = comp

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name or "+ SPECIAL" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        design["pins"][unescape(name.group(1))] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) if place else None,
            "y": int(place.group(2)) if place else None,
        }

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)
    for match in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\(\s*(\S+)\s+(\S+)\s*\))?",
                             section):
        layer, width, shape, x1, y1, _, x2, y2 = match.groups()
        if x2 is None:
            continue
        x2 = int(x1) if x2 == "*" else int(x2)
        y2 = int(y1) if y2 == "*" else int(y2)
        design["special"].append((layer, int(width), shape, abs(x2 - int(x1)) + abs(y2 - int(y1))))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        design["nets"][unescape(name.group(1))] = [(unescape(a), unescape(b)) for a, b in terms]
    return design


# CHECKS

class Checks:
    def __init__(self):
        self.failures = []
        self.passed = 0

    def expect(self, condition, text):
        if condition:
            self.passed += 1
        else:
            self.failures.append(text)


def core_box(design):
    rows = design["rows"]
    if not rows:
        sys.exit("check_floorplan: the DEF has no rows")
    height = 0.27 * design["dbu"]
    return [min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows),
            max(r[1] for r in rows) + height]


def area_of(design, lefs):
    cells = 0.0
    macros = 0.0
    for comp in design["components"].values():
        master = comp["master"]
        if master is None or master not in lefs:
            continue
        if master.startswith("TAPCELL"):
            continue
        area = lefs[master]["w"] * lefs[master]["h"]
        if master in (LINEBUF, FIFO):
            macros += area
        else:
            cells += area
    return cells, macros


def check_size(checks, floorplan, lefs, target):
    dbu = floorplan["dbu"]
    core = core_box(floorplan)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu ** 2
    cells, macros = area_of(floorplan, lefs)
    utilization = 100 * (cells + macros) / core_area
    checks.expect(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                  f"starting utilization {utilization:.2f}% is not {target} +- {UTILIZATION_TOLERANCE}")
    die = floorplan["die"]
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    checks.expect(abs(aspect - ASPECT) < 0.005, f"die aspect {aspect:.4f} is not {ASPECT}")
    return utilization


def macro_boxes(design, lefs):
    boxes = {}
    for name, comp in design["components"].items():
        if comp["master"] in (LINEBUF, FIFO):
            lef = lefs[comp["master"]]
            w, h = lef["w"] * design["dbu"], lef["h"] * design["dbu"]
            if comp["orient"] in ("E", "W", "FE", "FW"):
                w, h = h, w
            boxes[name] = [comp["x"], comp["y"], comp["x"] + round(w), comp["y"] + round(h)]
    return boxes


def pin_edge(comp, lef):
    """Side of the placed macro that holds its signal pins."""
    mean = sum(lef["pin_x"]) / len(lef["pin_x"])
    west = mean < lef["w"] / 2
    if comp["orient"] in ("FN", "S"):
        west = not west
    return "W" if west else "E"


def check_macros(checks, design, lefs, settings):
    dbu = design["dbu"]
    boxes = macro_boxes(design, lefs)
    linebufs = {n: b for n, b in boxes.items() if design["components"][n]["master"] == LINEBUF}
    fifos = {n: b for n, b in boxes.items() if design["components"][n]["master"] == FIFO}
    count = 2 * int(settings["FP_LINEBUF_COUNT"])
    checks.expect(len(linebufs) == count and len(fifos) == 4, f"{len(linebufs)} line buffers and {len(fifos)} FIFOs")
    core = core_box(design)
    channel = float(settings["FP_CHANNEL_WIDTH"]) * dbu
    m4_offset, m4_pitch = design["tracks"][("M4", "Y")]

    for name, box in boxes.items():
        comp = design["components"][name]
        lef = lefs[comp["master"]]
        checks.expect(comp["orient"] in ("N", "FN"), f"{name}: orientation {comp['orient']} is not R0 or MY")
        on_track = all((box[1] + round(y * dbu) - m4_offset) % m4_pitch == 0 for y in lef["pin_y"])
        checks.expect(on_track, f"{name}: pins off the M4 tracks")
        checks.expect(box[0] >= core[0] and box[2] <= core[2] and box[1] >= core[1] and box[3] <= core[3],
                      f"{name}: outside the core")

    # Each line buffer's pin edge faces another line buffer's pin edge across a channel.
    band = [min(b[1] for b in linebufs.values()), max(b[3] for b in linebufs.values())]
    for name, box in linebufs.items():
        edge = pin_edge(design["components"][name], lefs[LINEBUF])
        face = box[0] if edge == "W" else box[2]
        partner = None
        for other, other_box in linebufs.items():
            other_edge = pin_edge(design["components"][other], lefs[LINEBUF])
            if other == name or other_box[1] != box[1]:
                continue
            if edge == "W" and other_edge == "E" and other_box[2] <= face:
                if partner is None or other_box[2] > partner:
                    partner = other_box[2]
            if edge == "E" and other_edge == "W" and other_box[0] >= face:
                if partner is None or other_box[0] < partner:
                    partner = other_box[0]
        gap = abs(face - partner) if partner is not None else None
        checks.expect(gap is not None and 0.9 * channel <= gap <= 1.2 * channel,
                      f"{name}: pin edge {edge} does not face another pin edge across a channel (gap {gap})")
        back = box[2] if edge == "W" else box[0]
        abutted = any(b[1] == box[1] and (b[0] == back or b[2] == back) for o, b in linebufs.items() if o != name)
        index = re.search(r"u_ram(\d)", name)
        if index and count == 8 and index.group(1) in ("1", "2"):
            checks.expect(abutted, f"{name}: back edge does not abut its neighbour")

    # FIFOs flush with the north edge, west to east v0, g0, g1, v1.
    order = []
    for plane in ("v0", "g0", "g1", "v1"):
        found = [b for n, b in fifos.items() if re.search(rf"u_fetch_{plane}\b", n)]
        checks.expect(len(found) == 1, f"no FIFO for fetch {plane}")
        if found:
            checks.expect(core[3] - found[0][3] < 0.05 * dbu, f"FIFO of {plane} is not flush with the north edge")
            order.append(found[0][0])
    checks.expect(order == sorted(order), "FIFOs are not in the order v0, g0, g1, v1")
    return band, fifos


def check_keepouts(checks, design, lefs, settings, legal):
    halo = float(settings["FP_MACRO_HALO"]) * design["dbu"]
    boxes = list(macro_boxes(design, lefs).values())

    def in_halo(x1, y1, x2, y2):
        return any(x1 < b[2] + halo - 1 and x2 > b[0] - halo + 1 and y1 < b[3] + halo - 1 and y2 > b[1] - halo + 1
                   for b in boxes)

    height = 0.27 * design["dbu"]
    rows = sum(1 for x1, y, x2 in design["rows"] if in_halo(x1, y, x2, y + height))
    checks.expect(rows == 0, f"{rows} rows reach into the {settings['FP_MACRO_HALO']} um keep-out of the macros")
    if not legal:
        return
    inside = 0
    for comp in design["components"].values():
        master = comp["master"]
        if master in (LINEBUF, FIFO) or master not in lefs or comp["x"] is None:
            continue
        if in_halo(comp["x"], comp["y"], comp["x"] + lefs[master]["w"] * design["dbu"],
                   comp["y"] + lefs[master]["h"] * design["dbu"]):
            inside += 1
    checks.expect(inside == 0, f"{inside} cells inside the {settings['FP_MACRO_HALO']} um keep-out of the macros")


def check_pins(checks, design, band, fifos, settings):
    die = design["die"]
    middle = (die[0] + die[2]) / 2
    groups = {}
    for name, pin in design["pins"].items():
        if pin["x"] is None:
            checks.expect(False, f"pin {name} is not placed")
            continue
        distances = {"W": pin["x"] - die[0], "E": die[2] - pin["x"], "S": pin["y"] - die[1], "N": die[3] - pin["y"]}
        side = min(distances, key=distances.get)
        expected = next((s for prefix, s in PIN_SIDES if name.startswith(prefix)), None)
        checks.expect(expected is not None and side == expected, f"pin {name} is on side {side}, not {expected}")
        checks.expect(pin["layer"] in SIGNAL_LAYERS, f"pin {name} is on {pin['layer']}")
        if name.startswith("pt_"):
            checks.expect(band[0] <= pin["y"] <= band[1], f"pin {name} is outside the macro band")
        if name.startswith("disp_"):
            checks.expect(pin["x"] < middle, f"pin {name} is not in the west half")
        if name.startswith("cap_"):
            checks.expect(pin["x"] > middle, f"pin {name} is not in the east half")
        match = re.match(r"fetch_(v0|g0|g1|v1)_", name)
        if match:
            groups.setdefault(match.group(1), []).append(pin["x"])
    centres = [sum(groups[p]) / len(groups[p]) for p in ("v0", "g0", "g1", "v1") if p in groups]
    checks.expect(len(centres) == 4 and centres == sorted(centres), "fetch pins are not in the order v0, g0, g1, v1")
    # Centred over the FIFO, or beside its pin edge on the side of the middle, clear of the macro.
    beside = settings.get("FP_FETCH_PINS_BESIDE") == "1"
    for plane, xs in groups.items():
        box = next((b for n, b in fifos.items() if re.search(rf"u_fetch_{plane}\b", n)), None)
        if box:
            centre = sum(xs) / len(xs)
            if not beside:
                checks.expect(box[0] <= centre <= box[2], f"fetch_{plane} pins are not centred over their FIFO")
                continue
            reach = (float(settings["FP_FETCH_PIN_GAP"]) + 1.0) * design["dbu"]
            if (box[0] + box[2]) / 2 < middle:
                checks.expect(box[2] < min(xs) <= box[2] + reach, f"fetch_{plane} pins are not beside their FIFO's east edge")
            else:
                checks.expect(box[0] - reach <= max(xs) < box[0], f"fetch_{plane} pins are not beside their FIFO's west edge")


def check_layers(checks, design, settings):
    checks.expect(settings.get("MIN_ROUTING_LAYER") in SIGNAL_LAYERS and settings.get("MAX_ROUTING_LAYER") == "M7",
                  "signal routing layers are not within M1 to M7")
    long_wires = {}
    for layer, width, shape, length in design["special"]:
        if width > 0 and length > 5 * design["dbu"]:
            long_wires.setdefault(layer, 0)
            long_wires[layer] += 1
    checks.expect(SUPPLY_MESH <= set(long_wires), f"no supply mesh on M8 and M9 (layers with straps: {sorted(long_wires)})")
    checks.expect("M6" not in long_wires, f"{long_wires.get('M6')} supply straps on M6")
    checks.expect("M5" in long_wires, "no M5 supply straps")


def reach(design, pins_of, net):
    """Pins that a net reaches through buffers and inverters, with the count of inversions on the way."""
    found = {}
    stack = [(net, 0)]
    visited = set()
    while stack:
        current, inversions = stack.pop()
        if current in visited:
            continue
        visited.add(current)
        for comp, pin in design["nets"].get(current, []):
            found.setdefault((comp, pin), inversions)
            master = design["components"].get(comp, {}).get("master") or ""
            if pin == "A" and re.match(r"(BUF|HB|INV)", master):
                out = pins_of.get((comp, "Y"))
                if out:
                    stack.append((out, inversions + (1 if master.startswith("INV") else 0)))
    return found


def check_chains(checks, design, path):
    chains = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        index, position, name, clock = line.split()
        chains.setdefault(int(index), []).append((int(position), unescape(name), clock))
    checks.expect(sorted(chains) == list(range(len(CHAIN_CLOCKS))), f"chains {sorted(chains)} are not 0 to 9")
    pins_of = {}
    for net, terms in design["nets"].items():
        for term in terms:
            pins_of[term] = net

    # Each link runs from a QN through buffers or pairs of inverters to the next SI, which repair may add.
    def linked(net, target):
        found = reach(design, pins_of, net)
        return target in found and found[target] % 2 == 0

    seen = set()
    for index, clock in enumerate(CHAIN_CLOCKS):
        members = [name for _, name, _ in sorted(chains.get(index, []))]
        clocks = {c for _, _, c in chains.get(index, [])}
        checks.expect(clocks == {clock}, f"chain {index} runs on {sorted(clocks)}, not {clock}")
        checks.expect(not seen & set(members), f"chain {index} repeats flops of another chain")
        seen |= set(members)
        if not members:
            continue
        checks.expect(linked(pins_of.get(("PIN", f"scan_in[{index}]")), (members[0], "SI")),
                      f"chain {index} does not start at scan_in[{index}]")
        checks.expect(linked(pins_of.get((members[-1], "QN")), ("PIN", f"scan_out[{index}]")),
                      f"chain {index} does not end at scan_out[{index}]")
        broken = sum(1 for a, b in zip(members, members[1:]) if not linked(pins_of.get((a, "QN")), (b, "SI")))
        checks.expect(broken == 0, f"chain {index} has {broken} broken links")
    core_lengths = [len(chains.get(i, [])) for i in range(8)]
    checks.expect(max(core_lengths) - min(core_lengths) <= 1, f"clk_core chains are not balanced: {core_lengths}")
    # Spare scan flops stay off the chains until an ECO takes one.
    flops = {n for n, c in design["components"].items()
             if c["master"] and c["master"].startswith("SDF") and not n.startswith("spare_")}
    checks.expect(flops == seen, f"{len(flops - seen)} scan flops outside the chains, {len(seen - flops)} chain members missing")


def main():
    global LINEBUF
    parser = argparse.ArgumentParser(description="Holds a placed design to the floorplan and scan targets.")
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", required=True, help="DEF of the floorplan, for the starting utilization")
    parser.add_argument("--plan", required=True, help="JSON written by the floorplan generator")
    parser.add_argument("--config", required=True, help="flow settings")
    parser.add_argument("--grade", default="", help="the layout whose ifeq blocks of the settings apply")
    parser.add_argument("--utilization", type=float, default=UTILIZATION,
                        help="starting utilization of the layout's outline, percent")
    parser.add_argument("--chains", required=True, help="scan chain order")
    parser.add_argument("--linebuf", default="fakeram_256x128", help="master of the line-buffer macros")
    parser.add_argument("--legal", action="store_true", help="cells are legalized, so their keep-outs are checked too")
    args = parser.parse_args()
    LINEBUF = args.linebuf

    settings = read_config(args.config, args.grade)
    plan = json.load(open(args.plan))
    lefs = read_lef(plan["lefs"])
    floorplan = read_def(args.floorplan_def)
    placed = read_def(args.placed)

    checks = Checks()
    utilization = check_size(checks, floorplan, lefs, args.utilization)
    band, fifos = check_macros(checks, placed, lefs, settings)
    check_keepouts(checks, placed, lefs, settings, args.legal)
    if not args.legal:
        print("cells against keep-outs: not checked before legalization; rows are")
    check_pins(checks, placed, band, fifos, settings)
    check_layers(checks, placed, settings)
    check_chains(checks, placed, args.chains)

    print(f"starting utilization {utilization:.2f}% (target {args.utilization:g} +- {UTILIZATION_TOLERANCE})")
    for failure in checks.failures[:40]:
        print(f"FAIL {failure}")
    if len(checks.failures) > 40:
        print(f"... and {len(checks.failures) - 40} more")
    print(f"{checks.passed} passed, {len(checks.failures)} failed")
    sys.exit(1 if checks.failures else 0)


if __name__ == "__main__":
    main()
