#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys
import tomllib

# TARGETS
UTILIZATION = 52.0            # starting utilization, percent of the core
# The die is sized from the synthesized area before the floorplan stage repairs timing, and is then
# snapped to whole rows and sites, so the stage's own DEF is allowed 1 point (about 410 um2 of core).
UTILIZATION_TOLERANCE = 1.0   # percentage points
SLVT_MAX = 32.0               # percent of standard cells
ASPECT = 1.5                  # die width over height
PLANNED_CELLS = 50000
CELL_WARN_RATIO = 1.5
CLOCKS = ["clk_core", "clk_fabric", "clk_apb"]
CORE_SPREAD_MAX = 20.0        # ps, any clk_core flop from the mean arrival of all, either corner
CORNERS = ["slow", "fast"]

DESIGN = "igloolik_cmp"
LIMITS = "signoff/igloolik_cmp.limits.toml"
SIGNOFF_CONFIG = "signoff/igloolik_cmp.toml"
PENDING = "signoff/pending"
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
NOT_CELLS = {"BLOCK", "CORE WELLTAP", "CORE SPACER", "ENDCAP", "CORE ANTENNACELL", "COVER"}


class Unmeasured(Exception):
    pass


# READING

def read_lef(paths):
    masters = {}
    grid = None
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MANUFACTURINGGRID":
                grid = float(words[1])
            elif words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": None, "area": None}
            elif name and words[0] == "CLASS" and masters[name]["class"] is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["area"] = float(words[1]) * float(words[3])
            elif name and words[:2] == ["END", name]:
                name = None
    return masters, grid


def read_def(path):
    if not os.path.isfile(path):
        raise Unmeasured(f"no file {path}")
    design = {"dbu": None, "die": None, "rows": [], "components": []}
    section = None
    entry = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section == "COMPONENTS":
            if words[:2] == ["END", "COMPONENTS"]:
                section = "done"
                continue
            entry += " " + line.strip()
            if entry.rstrip().endswith(";"):
                parts = entry.split()
                placed = any(word in ("PLACED", "FIXED") for word in parts)
                design["components"].append((parts[1], parts[2], placed))
                entry = ""
            continue
        if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
            design["dbu"] = int(words[3])
        elif words[0] == "DIEAREA":
            points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            design["die"] = [(int(x), int(y)) for x, y in points]
        elif words[0] == "ROW":
            match = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line.strip())
            if not match:
                raise Unmeasured(f"{path}: unparsed row line: {line.strip()}")
            site, x, y, count_x, count_y, step_x, step_y = match.groups()
            design["rows"].append((site, int(x), int(y), int(count_x), int(count_y), int(step_x), int(step_y)))
        elif words[0] == "COMPONENTS":
            section = "COMPONENTS"
    if design["dbu"] is None or design["die"] is None:
        raise Unmeasured(f"{path}: no UNITS or DIEAREA")
    if section != "done":
        raise Unmeasured(f"{path}: no complete COMPONENTS section")
    return design


def read_sites(paths):
    sites = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sites


def classify(design, masters):
    cells = []
    macros = []
    unknown = set()
    for name, master, placed in design["components"]:
        if master not in masters:
            unknown.add(master)
            continue
        kind = masters[master]["class"]
        if kind == "BLOCK":
            macros.append((name, master, placed))
        elif kind not in NOT_CELLS:
            cells.append((name, master, placed))
    if unknown:
        raise Unmeasured(f"masters not in the LEF: {', '.join(sorted(unknown)[:5])}")
    return cells, macros


# CHECKS

class Table:
    def __init__(self):
        self.rows = []

    def add(self, target, limit, measured, source, status):
        self.rows.append({"target": target, "limit": limit, "measured": measured, "source": source,
                          "status": status})

    def fail(self, target, limit, source, reason):
        self.add(target, limit, f"not measured: {reason}", source, "FAIL")


def pending_rows(path):
    rows = {}
    if os.path.isfile(path):
        for line in open(path):
            if line.strip():
                name, _, reason = line.strip().partition("  ")
                rows[name] = reason.strip()
    return rows


def check_utilization(table, floorplan_def, masters, sites, outline=None):
    limit = f"{UTILIZATION:.0f}% +- {UTILIZATION_TOLERANCE:.0f} point"
    target = "starting utilization"
    try:
        design = read_def(floorplan_def)
        cells, macros = classify(design, masters)
        if not design["rows"]:
            raise Unmeasured("no rows")
        dbu = design["dbu"]
        left = min(row[1] for row in design["rows"])
        bottom = min(row[2] for row in design["rows"])
        right = max(row[1] + row[3] * row[5] for row in design["rows"])
        top = 0
        for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
            if site not in sites:
                raise Unmeasured(f"site {site} not in the LEF")
            top = max(top, y + round(sites[site][1] * dbu) + (count_y - 1) * step_y)
        core = (right - left) * (top - bottom) / dbu ** 2
        cell_area = sum(masters[master]["area"] for _, master, _ in cells)
        macro_area = sum(masters[master]["area"] for _, master, _ in macros)
        utilization = 100 * (cell_area + macro_area) / core
    except (Unmeasured, OSError, ValueError, TypeError) as error:
        table.fail(target, limit, floorplan_def, error)
        return
    status = "PASS" if abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE else "FAIL"
    measured = f"{utilization:.2f}% (cells {cell_area:.1f}, macros {macro_area:.1f}, core {core:.1f} um2)"
    # A layout whose locked outline sets another start is held to that, and the miss of the requirement's
    # 52% stays open as its pending row; without the row it fails.
    if outline is not None and status == "FAIL":
        value, row = outline
        reasons = pending_rows(PENDING)
        if row not in reasons:
            measured += f"; no pending row {row}"
        elif abs(utilization - value) <= UTILIZATION_TOLERANCE:
            status = "PENDING"
            measured += f"; {value:g}% of the locked outline, pending row {row}"
        else:
            measured += f"; not the {value:g}% of the locked outline either"
    table.add(target, limit, measured, floorplan_def, status)


def check_final(table, final_def, masters, grid, ceiling):
    targets = [("SLVT share", f"<= {SLVT_MAX:.0f}% of cells"),
               ("outline aspect", f"{ASPECT} : 1 within {grid} um"),
               ("placed cells", f"plan {PLANNED_CELLS}, warn > {CELL_WARN_RATIO}x, fail > {ceiling}")]
    try:
        design = read_def(final_def)
        cells, _ = classify(design, masters)
        if grid is None:
            raise Unmeasured("no MANUFACTURINGGRID in the technology LEF")
    except (Unmeasured, OSError, ValueError) as error:
        for target, limit in targets:
            table.fail(target, limit, final_def, error)
        return

    # SLVT
    if cells:
        slvt = sum(1 for _, master, _ in cells if master.endswith("_SL"))
        share = 100 * slvt / len(cells)
        table.add("SLVT share", targets[0][1], f"{share:.2f}% ({slvt} of {len(cells)})", final_def,
                  "PASS" if share <= SLVT_MAX else "FAIL")
    else:
        table.fail("SLVT share", targets[0][1], final_def, "no standard cells")

    # OUTLINE
    xs = sorted({x for x, _ in design["die"]})
    ys = sorted({y for _, y in design["die"]})
    if len(xs) != 2 or len(ys) != 2 or len(design["die"]) not in (2, 4):
        table.fail("outline aspect", targets[1][1], final_def, f"DIEAREA is not a rectangle: {design['die']}")
    else:
        dbu = design["dbu"]
        width = (xs[1] - xs[0]) / dbu
        height = (ys[1] - ys[0]) / dbu
        error = width - ASPECT * height
        status = "PASS" if abs(error) <= grid + 1e-9 else "FAIL"
        table.add("outline aspect", targets[1][1],
                  f"{width:.3f} x {height:.3f} um, {width / height:.5f} : 1 (width off by {error:+.3f} um)",
                  final_def, status)

    # CELL COUNT
    placed = sum(1 for _, _, is_placed in cells if is_placed)
    ratio = placed / PLANNED_CELLS
    if placed == 0 or placed > ceiling:
        status = "FAIL"
    elif ratio > CELL_WARN_RATIO:
        status = "WARN"
    else:
        status = "PASS"
    table.add("placed cells", targets[2][1], f"{placed} ({ratio:.2f}x plan)", final_def, status)


def read_clock_report(path):
    if not os.path.isfile(path):
        raise Unmeasured(f"no file {path}")
    report = {"trees": {}, "skew": {}, "skew_pins": {}, "latency": {}, "slew": {}, "registers": {}}
    block = None
    lines = open(path).read().splitlines()
    if not lines or not lines[0].startswith("stage "):
        raise Unmeasured(f"{path}: no stage line")
    for line in lines[1:]:
        words = line.split()
        if line.startswith("tree "):
            values = dict(zip(words[2::2], map(int, words[3::2])))
            report["trees"][words[1]] = values
        elif line.startswith("slew "):
            match = re.match(r"slew (\S+) (\S+) (-?[\d.]+) pins (\d+) missing (\d+) worst (\S+)", line)
            if not match:
                raise Unmeasured(f"{path}: unparsed line: {line}")
            clock, corner, worst, pins, missing, pin = match.groups()
            report["slew"][(clock, corner)] = (float(worst), int(pins), int(missing), pin)
        elif line.startswith("registers "):
            match = re.match(r"registers (\S+) (\S+) (\d+) low (-?[\d.]+) high (-?[\d.]+) earliest (\S+) latest (\S+)$", line)
            if not match:
                raise Unmeasured(f"{path}: unparsed line: {line}")
            clock, corner, count, low, high, earliest, latest = match.groups()
            report["registers"][(clock, corner)] = (int(count), float(low), float(high), earliest, latest)
        elif line.startswith("== "):
            block = (words[1], words[2], words[3])
        elif block and block[0] == "skew":
            match = re.match(r"\s*(-?[\d.]+)\s+(source latency|target latency|CRPR|setup skew)\b\s*(\S*)", line)
            if match:
                report["skew"].setdefault(block[1:], {})[match.group(2)] = float(match.group(1))
                if match.group(3):
                    report["skew_pins"].setdefault(block[1:], {})[match.group(2)] = match.group(3)
        elif block and block[0] == "latency":
            if line.strip() == "rise -> rise":
                block = ("latency_rise",) + block[1:]
        elif block and block[0] == "latency_rise":
            match = re.match(r"\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency$", line)
            if match:
                report["latency"][block[1:]] = (float(match.group(1)), float(match.group(2)))
                block = None
    return report


def check_clocks(table, clock_report):
    limit = "built tree, figures only"
    try:
        report = read_clock_report(clock_report)
    except (Unmeasured, OSError, ValueError) as error:
        for clock in CLOCKS:
            for corner in CORNERS:
                table.fail(f"{clock} tree, {corner}", limit, clock_report, error)
        return None

    for clock in CLOCKS:
        tree = report["trees"].get(clock)
        for corner in CORNERS:
            target = f"{clock} tree, {corner}"
            skew = report["skew"].get((clock, corner), {})
            latency = report["latency"].get((clock, corner))
            if tree is None:
                table.fail(target, limit, clock_report, "clock not in the report")
                continue
            if "source latency" not in skew or "target latency" not in skew or latency is None:
                table.fail(target, limit, clock_report, "no skew or latency figure")
                continue
            registers = report["registers"].get((clock, corner))
            if registers is None:
                table.fail(target, limit, clock_report, "no clock arrival figures of the registers")
                continue
            # The skew of the report carries the setup uncertainty, which is taken back out here. It is the
            # timer's worst setup skew, and its end can be a clock gate's enable check rather than a register.
            tree_skew = skew["source latency"] + skew["target latency"] + skew.get("CRPR", 0.0)
            pins = report["skew_pins"].get((clock, corner), {})
            count, low, high, earliest, latest = registers
            buffers = tree.get("buffers", 0) + tree.get("inverters", 0)
            measured = (f"worst setup skew of the timer {tree_skew:.1f} ps ({pins.get('source latency', '?')} to "
                        f"{pins.get('target latency', '?')}), register clock arrivals {low:.1f} to {high:.1f} ps "
                        f"({high - low:.1f} ps between any two of {count} registers, SRAMs left out), "
                        f"insertion {latency[0]:.1f} to {latency[1]:.1f} ps, "
                        f"{buffers} buffers, {tree.get('sinks', 0)} sinks ({tree.get('port_sinks', 0)} on the port)")
            if buffers == 0 or tree.get("sinks", 0) == 0:
                table.add(target, limit, f"no clock tree: {measured}", clock_report, "FAIL")
            else:
                table.add(target, limit, measured, clock_report, "PASS")
    return report


def read_slew_limits(sdc_files):
    limits = []
    for path in sdc_files:
        for number, line in enumerate(open(path), 1):
            code = line.split("#", 1)[0]
            if "set_max_transition" not in code or "-clock_path" not in code:
                continue
            match = re.search(r"set_max_transition\s+(?:-\S+\s+)*?([\d.]+)\s+(.*)$", code.strip())
            if not match:
                raise Unmeasured(f"{path}:{number}: unparsed set_max_transition")
            objects = match.group(2)
            clocks = re.findall(r"\b(clk_\w+)\b", objects)
            if not clocks and "all_clocks" not in objects:
                raise Unmeasured(f"{path}:{number}: no clock named in set_max_transition")
            limits.append((float(match.group(1)), clocks or list(CLOCKS), f"{path}:{number}"))
    return limits


def check_clock_slew(table, sdc_files, modes, clock_report):
    target = "clock-path slew"
    try:
        limits = read_slew_limits(sdc_files)
    except (Unmeasured, OSError) as error:
        table.fail(target, "set_max_transition -clock_path", "constraints/*.sdc", error)
        return
    if not limits:
        table.add(target, "none", "not limited by the SDC", ", ".join(sdc_files), "N/A")
        return

    for clock in CLOCKS:
        bound = min((value for value, clocks, _ in limits if clock in clocks), default=None)
        if bound is None:
            continue
        for mode in modes:
            path = re.sub(r"_clocks\.rpt$", f"_clocks_{mode}.rpt", clock_report)
            for corner in CORNERS:
                row = f"{clock} clock-path slew, {mode}, {corner}"
                try:
                    figure = read_clock_report(path)["slew"].get((clock, corner))
                    if figure is None:
                        raise Unmeasured("no slew line")
                    worst, pins, missing, pin = figure
                    if pins == 0 or missing or worst < 0:
                        raise Unmeasured(f"{missing} of {pins} pins not timed")
                except (Unmeasured, OSError, ValueError) as error:
                    table.fail(row, f"<= {bound} ps", path, error)
                    continue
                table.add(row, f"<= {bound} ps", f"{worst:.1f} ps at {pin} ({pins} pins)", path,
                          "PASS" if worst <= bound else "FAIL")


# REPORT

def print_table(rows):
    headers = ["target", "limit", "measured", "source", "status"]
    widths = [max(len(headers[i]), *(len(str(row[h])) for row in rows)) for i, h in enumerate(headers)]
    line = "  ".join(f"{{:<{w}}}" for w in widths)
    print(line.format(*headers))
    print(line.format(*("-" * w for w in widths)))
    for row in rows:
        print(line.format(*(str(row[h]) for h in headers)))


def check_spread(table, summary):
    target = "clk_core flops from their mean"
    limit = f"<= {CORE_SPREAD_MAX:.0f} ps at SS and FF"
    try:
        found = {}
        for line in open(summary):
            match = re.match(r"clk_core\s+(slow|fast)\s+registers\s+(\d+)\s+insertion\s+([\d.]+) to ([\d.]+) ps, "
                             r"mean ([\d.]+) ps, furthest from mean ([\d.]+) ps", line)
            if match:
                found[match.group(1)] = match.groups()[1:]
        for corner in CORNERS:
            if corner not in found:
                raise Unmeasured(f"no clk_core register line for the {corner} corner")
    except (Unmeasured, OSError) as error:
        table.fail(target, limit, summary, error)
        return
    worst = max(float(found[corner][4]) for corner in CORNERS)
    measured = "; ".join(f"{corner} mean {found[corner][3]} ps, furthest {found[corner][4]} ps of {found[corner][0]} flops"
                         for corner in CORNERS)
    table.add(target, limit, measured, summary, "PASS" if worst <= CORE_SPREAD_MAX else "FAIL")


def main():
    parser = argparse.ArgumentParser(description="Check the targets that the sign-off command does not measure.")
    parser.add_argument("--def", dest="final_def", help="final DEF, or the latest one of the run")
    parser.add_argument("--run", default="build/flow", help="run folder of the flow")
    parser.add_argument("--clocks", help="clock report; default: REPORTS/<DEF stage>_clocks.rpt")
    parser.add_argument("--json", help="write the table here as JSON")
    parser.add_argument("--limits", default=LIMITS, help="limits of the speed grade")
    parser.add_argument("--config", default=SIGNOFF_CONFIG, help="sign-off configuration of the speed grade")
    parser.add_argument("--outline-utilization", nargs=2, metavar=("PERCENT", "PENDING_ROW"),
                        help="starting utilization that the layout's locked outline sets, and its pending row")
    args = parser.parse_args()

    results = os.path.join(args.run, "results", "asap7", DESIGN, "base")
    reports = os.path.join(args.run, "reports", "asap7", DESIGN, "base")
    final_def = args.final_def
    if final_def is None:
        for stage in ["6_final", "5_route", "4_cts", "3_place"]:
            final_def = os.path.join(results, f"{stage}.def")
            if os.path.isfile(final_def):
                break
    stage = os.path.splitext(os.path.basename(final_def))[0]
    clock_report = args.clocks or os.path.join(reports, f"{stage}_clocks.rpt")

    lefs = sorted(glob.glob(os.path.join(PLATFORM, "lef", "*.lef")))
    masters, grid = read_lef(lefs)
    sites = read_sites(lefs)
    limits = tomllib.load(open(args.limits, "rb"))
    ceiling = limits["cells"]
    modes = [mode["name"] for mode in tomllib.load(open(args.config, "rb")).get("mode", [])]
    sdc_files = sorted(glob.glob("constraints/*.sdc"))

    table = Table()
    outline = (float(args.outline_utilization[0]), args.outline_utilization[1]) if args.outline_utilization else None
    check_utilization(table, os.path.join(results, "2_floorplan.def"), masters, sites, outline)
    check_final(table, final_def, masters, grid, ceiling)
    check_clocks(table, clock_report)
    check_clock_slew(table, sdc_files, modes, clock_report)
    # The summary of an ECO variant lies beside its own results, not the base's.
    variant_reports = os.path.dirname(os.path.abspath(final_def)).replace(
        f"{os.sep}results{os.sep}", f"{os.sep}reports{os.sep}")
    check_spread(table, os.path.join(variant_reports, f"{stage}_summary.txt"))

    print_table(table.rows)
    failed = [row for row in table.rows if row["status"] == "FAIL"]
    pending = [row for row in table.rows if row["status"] == "PENDING"]
    print(f"\n{len(table.rows) - len(failed)} of {len(table.rows)} rows without failure, {len(failed)} failed"
          + (f", {len(pending)} pending" if pending else ""))
    if args.json:
        os.makedirs(os.path.dirname(os.path.abspath(args.json)), exist_ok=True)
        with open(args.json, "w") as stream:
            json.dump({"def": final_def, "rows": table.rows, "failed": len(failed)}, stream, indent=2)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
