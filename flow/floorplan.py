#!/usr/bin/env python3

import argparse
import json
import math
import os
import re
import sys


def snap(value, pitch, offset=0.0, mode="nearest"):
    steps = (value - offset) / pitch
    if mode == "down":
        steps = math.floor(steps + 1e-9)
    elif mode == "up":
        steps = math.ceil(steps - 1e-9)
    else:
        steps = round(steps)
    return round(offset + steps * pitch, 4)


def setting(name, default=None):
    value = os.environ.get(name, default)
    if value is None:
        sys.exit(f"floorplan.py: setting {name} is missing")
    return value


# LEF READING

def read_lefs(paths):
    macros = {}
    sites = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                rects = [tuple(map(float, r)) for r in
                         re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))]
                pins[pin.group(1)] = {"use": use.group(1) if use else "SIGNAL", "rects": rects}
            macros[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    return macros, sites


def pin_edge(macro):
    """Edge of an unrotated macro that holds all of its signal pins."""
    xs = [r[0] for p in macro["pins"].values() if p["use"] == "SIGNAL" for r in p["rects"]]
    xe = [r[2] for p in macro["pins"].values() if p["use"] == "SIGNAL" for r in p["rects"]]
    if xs and max(xe) <= 0.1:
        return "W"
    if xs and min(xs) >= macro["width"] - 0.1:
        return "E"
    sys.exit("floorplan.py: macro signal pins are not on one vertical edge")


def scan_twin(master, twins):
    for rule in twins:
        plain, scan = rule.split(":")
        if master.startswith(plain + "x"):
            return scan + master[len(plain):]
    return master


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# SIZE

def size_die(cell_area, macro_area, site_w, row_h):
    utilization = float(setting("FP_UTILIZATION")) / 100.0
    aspect = float(setting("FP_ASPECT"))
    margin = float(setting("FP_CORE_MARGIN"))
    target = (cell_area + macro_area) / utilization
    core_ly = snap(margin, row_h, mode="up")
    core_lx = snap(margin, site_w, mode="up")

    # Height from (aspect * Hd - 2 lx) * (Hd - 2 ly) = target, then a search over row counts.
    die = setting("FP_DIE", "").split()
    if die:
        # A given outline (a speed grade that drops in for another): the core keeps the margins, in whole
        # rows and sites, and the utilization is what the cells make of it.
        die_w, die_h = (float(value) for value in die)
        core_h = snap(die_h - 2 * core_ly, row_h, mode="down")
        core_w = snap(die_w - 2 * core_lx, site_w, mode="down")
        if abs(core_h + 2 * core_ly - die_h) > 1e-6:
            sys.exit(f"floorplan.py: FP_DIE height {die_h} is not whole rows within the margins")
        return {
            "die": [0.0, 0.0, die_w, die_h],
            "core": [core_lx, core_ly, round(core_lx + core_w, 4), round(core_ly + core_h, 4)],
            "utilization": (cell_area + macro_area) / (core_w * core_h),
            "cell_area": cell_area,
            "macro_area": macro_area,
        }

    a = aspect
    b = -(2 * core_lx + a * 2 * core_ly)
    c = 4 * core_lx * core_ly - target
    die_h = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    rows = round((die_h - 2 * core_ly) / row_h)
    best = None
    for count in range(rows - 3, rows + 4):
        core_h = round(count * row_h, 4)
        die_h = round(core_h + 2 * core_ly, 4)
        die_w = round(aspect * die_h, 4)
        core_w = snap(die_w - 2 * core_lx, site_w, mode="down")
        achieved = (cell_area + macro_area) / (core_w * core_h)
        if best is None or abs(achieved - utilization) < abs(best[4] - utilization):
            best = (die_w, die_h, core_w, core_h, achieved)
    die_w, die_h, core_w, core_h, achieved = best
    return {
        "die": [0.0, 0.0, die_w, die_h],
        "core": [core_lx, core_ly, round(core_lx + core_w, 4), round(core_ly + core_h, 4)],
        "utilization": achieved,
        "cell_area": cell_area,
        "macro_area": macro_area,
    }


# MACROS

def find_instances(instances, master, pattern):
    found = {}
    for name, inst_master in instances:
        if inst_master != master:
            continue
        match = re.search(pattern, name)
        if match:
            found[match.groups()] = name
    return found


def place_macros(plan, instances, lefs):
    core = plan["core"]
    site_w = plan["site"][0]
    linebuf = setting("FP_LINEBUF_MASTER")
    fifo = setting("FP_FIFO_MASTER")
    lb = lefs[linebuf]
    ff = lefs[fifo]
    channel = float(setting("FP_CHANNEL_WIDTH"))
    end_region = float(setting("FP_END_REGION"))
    end_clear = float(setting("FP_END_CLEARANCE"))
    north_band = float(setting("FP_NORTH_BAND"))
    y_pitch = float(setting("FP_MACRO_Y_PITCH"))
    fifo_offset = float(setting("FP_GRAPHICS_FIFO_OFFSET"))

    count = int(setting("FP_LINEBUF_COUNT"))
    sep = r"[./]"
    rams = find_instances(instances, linebuf,
                          rf"u_video_(v[01]){sep}.*u_linebuf{sep}(?:.*{sep})?u_ram([0-9]){sep}u_macro$")
    fifos = find_instances(instances, fifo, rf"u_fetch_(v[01]|g[01]){sep}(?:.*{sep})?u_ram{sep}u_macro$")
    if len(rams) != 2 * count or len(fifos) != 4:
        sys.exit(f"floorplan.py: found {len(rams)} line buffers and {len(fifos)} FIFOs, expected {2 * count} and 4")

    # Each plane is [MY] channel [R0], once or twice, so that pin edges face the channels.
    # The default pin edge is west (R0); MY turns it east.
    edge = pin_edge(lb)
    facing_east = "MY" if edge == "W" else "R0"
    facing_west = "R0" if edge == "W" else "MY"
    band_top = snap(core[3] - north_band, y_pitch, mode="down")
    band_bottom = round(band_top - lb["height"], 4)
    if band_bottom < core[1]:
        sys.exit("floorplan.py: the macro band does not fit the core height")
    plane_width = count * lb["width"] + count // 2 * channel
    west_start = snap(core[0] + end_region + end_clear, site_w, mode="up")
    east_start = snap(core[2] - end_region - end_clear - plane_width, site_w, mode="down")
    macros = []
    channels = []
    for plane, start in (("v0", west_start), ("v1", east_start)):
        x = start
        for index in range(count):
            orient = facing_east if index % 2 == 0 else facing_west
            macros.append({"inst": rams[(plane, str(index))], "master": linebuf, "orient": orient,
                           "x": round(x, 4), "y": band_bottom, "w": lb["width"], "h": lb["height"]})
            x += lb["width"]
            if index % 2 == 0:
                right = snap(x + channel, site_w, mode="nearest")
                channels.append({"name": f"{plane}_channel{index // 2}", "box": [round(x, 4), band_bottom,
                                 right, band_top]})
                x = right
    centre_gap = [round(west_start + plane_width, 4), band_bottom, east_start, band_top]
    if centre_gap[2] - centre_gap[0] < float(setting("FP_MIN_CENTRE_GAP")):
        sys.exit(f"floorplan.py: centre gap of {centre_gap[2] - centre_gap[0]:.2f} um is too narrow")

    # FIFOs flush with the north edge, pins towards the middle of the die where the fetch logic sits.
    middle = (core[0] + core[2]) / 2
    fifo_y = snap(core[3] - ff["height"], y_pitch, mode="down")
    fifo_centres = {
        "v0": west_start + plane_width / 2,
        "g0": middle - fifo_offset,
        "g1": middle + fifo_offset,
        "v1": east_start + plane_width / 2,
    }
    fifo_edge = pin_edge(ff)
    for plane, centre in fifo_centres.items():
        towards_east = centre < middle
        if fifo_edge == "W":
            orient = "MY" if towards_east else "R0"
        else:
            orient = "R0" if towards_east else "MY"
        x = snap(centre - ff["width"] / 2, site_w)
        macros.append({"inst": fifos[(plane,)], "master": fifo, "orient": orient, "x": x, "y": fifo_y,
                       "w": ff["width"], "h": ff["height"]})

    plan["macros"] = macros
    plan["channels"] = channels
    plan["centre_gap"] = centre_gap
    plan["macro_band"] = [core[0], band_bottom, core[2], band_top]
    plan["fifo_centres"] = {k: round(v, 4) for k, v in fifo_centres.items()}
    plan["fifo_width"] = ff["width"]
    plan["end_regions"] = {
        "west": [core[0], band_bottom, round(core[0] + end_region, 4), band_top],
        "east": [round(core[2] - end_region, 4), band_bottom, core[2], band_top],
    }


# PINS

def spread(names, centre, pitch, low, high, track_offset, track_pitch):
    span = (len(names) - 1) * pitch
    first = centre - span / 2
    first = min(max(first, low), high - span)
    if first < low - 1e-6:
        sys.exit(f"floorplan.py: {len(names)} pins do not fit between {low} and {high}")
    positions = []
    for index, name in enumerate(names):
        positions.append((name, snap(first + index * pitch, track_pitch, track_offset)))
    return positions


def place_pins(plan, ports):
    die = plan["die"]
    core = plan["core"]
    band = plan["macro_band"]
    ver_layer = setting("FP_PIN_LAYER_V")
    hor_layer = setting("FP_PIN_LAYER_H")
    ver_pitch = float(setting("FP_PIN_PITCH_V"))
    hor_pitch = float(setting("FP_PIN_PITCH_H"))
    pass_pitch = float(setting("FP_PASS_PIN_PITCH"))
    v_track = [float(v) for v in setting("FP_TRACK_V").split()]
    h_track = [float(v) for v in setting("FP_TRACK_H").split()]
    names = sorted((name for name, _ in ports), key=natural_key)

    def group(prefixes):
        chosen = [n for n in names if any(n.startswith(p) for p in prefixes)]
        return chosen

    pins = []
    sides = {}

    def add(side, layer, positions):
        for name, pos in positions:
            if side in ("N", "S"):
                y = die[3] if side == "N" else die[1]
                pins.append({"name": name, "side": side, "layer": layer, "x": pos, "y": y})
            else:
                x = die[0] if side == "W" else die[2]
                pins.append({"name": name, "side": side, "layer": layer, "x": x, "y": pos})
            sides[name] = side

    # Each fetch group is centred on its FIFO, or stands beside the FIFO's pin edge, over the fetch logic,
    # so that its wires drop into that logic instead of turning along the die edge to clear the macro.
    middle = (core[0] + core[2]) / 2
    beside = setting("FP_FETCH_PINS_BESIDE", "0") == "1"
    for plane in ("v0", "g0", "g1", "v1"):
        members = group([f"fetch_{plane}_"])
        centre = plan["fifo_centres"][plane]
        if beside:
            towards_middle = 1 if centre < middle else -1
            reach = plan["fifo_width"] / 2 + float(setting("FP_FETCH_PIN_GAP")) + (len(members) - 1) * ver_pitch / 2
            centre += towards_middle * reach
        add("N", ver_layer, spread(members, centre, ver_pitch, core[0], core[2], *v_track))

    gap = float(setting("FP_SOUTH_PIN_GAP"))
    display = group(["disp_"])
    capture = group(["cap_"])
    display_centre = middle - gap - (len(display) - 1) * ver_pitch / 2
    capture_centre = middle + gap + (len(capture) - 1) * ver_pitch / 2
    add("S", ver_layer, spread(display, display_centre, ver_pitch, core[0], middle, *v_track))
    add("S", ver_layer, spread(capture, capture_centre, ver_pitch, middle, core[2], *v_track))

    band_centre = (band[1] + band[3]) / 2
    add("W", hor_layer, spread(group(["pt_in_"]), band_centre, pass_pitch, band[1], band[3], *h_track))
    add("E", hor_layer, spread(group(["pt_out_"]), band_centre, pass_pitch, band[1], band[3], *h_track))

    south = group(["clk_", "rst_"]) + group(["apb_"])
    add("W", hor_layer, spread(south, (core[1] + band[1]) / 2, hor_pitch, core[1], band[1], *h_track))
    test = group(["scan_", "test_"])
    add("W", hor_layer, spread(test, (band[3] + core[3]) / 2, hor_pitch, band[3], core[3], *h_track))

    missing = [n for n in names if n not in sides]
    if missing:
        sys.exit(f"floorplan.py: no side for ports {missing[:8]}")
    plan["pins"] = pins


# POWER

def strap_offset(plan):
    """Offset of the VDD strap of each M5 pair so that every channel, the centre gap and both end regions hold a pair."""
    pitch = float(setting("PDN_M5_PITCH"))
    width = float(setting("PDN_M5_WIDTH"))
    spacing = float(setting("PDN_M5_SPACING"))
    track = float(setting("PDN_M5_TRACK"))
    core = plan["core"]
    halo = float(setting("FP_MACRO_HALO"))
    west = plan["end_regions"]["west"]
    east = plan["end_regions"]["east"]
    regions = [[west[0], west[2]], [east[0], east[2]], plan["centre_gap"][0:3:2]]
    regions += [[c["box"][0] + halo, c["box"][2] - halo] for c in plan["channels"]]
    pair = 2 * width + spacing

    def clearance_of(offset):
        worst = math.inf
        for low, high in regions:
            first = core[0] + offset + pitch * math.ceil((low - core[0] - offset) / pitch - 1e-9)
            clearance = min(first - low, high - (first + pair)) if first + pair <= high else -1.0
            worst = min(worst, clearance)
        return worst

    # A layout that drops in for another takes that layout's offset, so that the stacks under M8 stay.
    given = setting("FP_M5_OFFSET", "")
    if given:
        best = (float(given), clearance_of(float(given)))
    else:
        best = None
        for step in range(int(round(pitch / track))):
            offset = step * track
            worst = clearance_of(offset)
            if best is None or worst > best[1]:
                best = (round(offset, 4), worst)
    if best[1] < 0:
        sys.exit("floorplan.py: no M5 strap offset gives every channel and end region both supplies")
    plan["m5_offset"] = best[0]
    plan["m5_clearance"] = round(best[1], 4)


# OUTPUT

def write_tcl(plan, path):
    lines = [
        f"set ::env(DIE_AREA) {{{' '.join(f'{v:.3f}' for v in plan['die'])}}}",
        f"set ::env(CORE_AREA) {{{' '.join(f'{v:.3f}' for v in plan['core'])}}}",
        "set ::floorplan_macros {",
    ]
    for macro in plan["macros"]:
        lines.append(f"  {{{{{macro['inst']}}} {macro['x']:.3f} {macro['y']:.3f} {macro['orient']}}}")
    lines.append("}")
    lines.append("set ::floorplan_pins {")
    for pin in plan["pins"]:
        lines.append(f"  {{{{{pin['name']}}} {pin['layer']} {pin['x']:.3f} {pin['y']:.3f} {pin['side']}}}")
    lines.append("}")
    lines.append("set ::floorplan_channels {")
    for channel in plan["channels"]:
        lines.append(f"  {{{channel['name']} {' '.join(f'{v:.3f}' for v in channel['box'])}}}")
    lines.append("}")
    lines.append(f"set ::floorplan_centre_gap {{{' '.join(f'{v:.3f}' for v in plan['centre_gap'])}}}")
    for side, box in plan["end_regions"].items():
        lines.append(f"set ::floorplan_end_region_{side} {{{' '.join(f'{v:.3f}' for v in box)}}}")
    lines.append(f"set ::floorplan_m5_offset {plan['m5_offset']:.3f}")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Sizes the die and writes the floorplan as Tcl and JSON.")
    parser.add_argument("design", help="JSON of instances and ports from the synthesized database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    with open(args.design) as stream:
        design = json.load(stream)
    lefs, sites = read_lefs(args.lef)
    site_w, row_h = sites[setting("PLACE_SITE")]
    twins = setting("SCAN_TWINS").split()

    cell_area = 0.0
    macro_area = 0.0
    for _, master in design["instances"]:
        lef = lefs[scan_twin(master, twins)]
        area = lef["width"] * lef["height"]
        if lef["class"] == "BLOCK":
            macro_area += area
        else:
            cell_area += area

    plan = size_die(cell_area, macro_area, site_w, row_h)
    plan["site"] = [site_w, row_h]
    plan["lefs"] = args.lef
    place_macros(plan, design["instances"], lefs)
    place_pins(plan, design["ports"])
    strap_offset(plan)
    write_tcl(plan, args.tcl)
    with open(args.json, "w") as stream:
        json.dump(plan, stream, indent=1)

    die = plan["die"]
    core = plan["core"]
    print(f"floorplan: cells {cell_area:.1f} um2 (scan twins counted), macros {macro_area:.1f} um2")
    print(f"floorplan: die {die[2]:.3f} x {die[3]:.3f} um, core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, "
          f"utilization {100 * plan['utilization']:.2f}%")
    print(f"floorplan: centre gap {plan['centre_gap'][2] - plan['centre_gap'][0]:.2f} um, "
          f"M5 offset {plan['m5_offset']:.3f} um (clearance {plan['m5_clearance']:.3f} um)")


if __name__ == "__main__":
    main()
