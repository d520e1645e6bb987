#!/usr/bin/env python3
import argparse
import collections
import re
import sys

SPARE = "spare_"
TIE_NET = re.compile(r"^spare_\S+_lo_\d+$")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)")
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED|LOCKED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
ISLAND = re.compile(r"^spare_(.+?)_(?:tie_\d+|\d+)$")


def fail(message):
    print(f"spare_report: {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    """Spare cells with master and place, and the nets on their pins."""
    units = None
    cells = {}
    pins = collections.defaultdict(set)
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if units is None and text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            if section is None:
                match = re.match(r"^(COMPONENTS|NETS)\s+\d+\s*;", text)
                if match:
                    section = match.group(1)
                continue
            if text == f"END {section}":
                section = None
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            whole = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = COMPONENT.match(whole)
                if not match:
                    fail(f"{path}: cannot read component '{whole[:80]}'")
                if match.group(1).startswith(SPARE):
                    place = PLACEMENT.search(whole)
                    if not place:
                        fail(f"{path}: spare {match.group(1)} is not placed")
                    cells[match.group(1)] = (match.group(2), int(place.group(1)), int(place.group(2)))
            else:
                name = whole.split()[1]
                head = whole.partition("+")[0]
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    if inst.startswith(SPARE):
                        pins[inst].add((pin, name))
    if units is None:
        fail(f"{path}: no UNITS line")
    if not cells:
        fail(f"{path}: no spare cells")
    return units, cells, pins


def island_of(name):
    match = ISLAND.match(name)
    if not match:
        fail(f"spare {name} has no island in its name")
    return match.group(1)


def state_of(name, master, pins):
    """free: every pin on its island's tie net, or none; used otherwise."""
    if master.startswith("TIE"):
        return "tie"
    return "used" if any(not TIE_NET.match(net) for _, net in pins.get(name, ())) else "free"


def function_of(master):
    match = re.match(r"^([A-Z0-9]+?)x\d", master)
    return match.group(1) if match else master


def masters(args):
    _, cells, pins = read_def(args.def_file)
    found = sorted({master for name, (master, _, _) in cells.items()
                    if state_of(name, master, pins) == "free" and not master.startswith(("DFF", "SDF", "HB"))})
    print(" ".join(found))


def listing(args):
    units, cells, pins = read_def(args.def_file)
    with open(args.out, "w") as handle:
        handle.write(f"# Spare cells of {args.def_file}, written by scripts/spare_report.py list.\n")
        handle.write("instance\tmaster\tx_um\ty_um\tisland\tstate\n")
        for name in sorted(cells):
            master, x, y = cells[name]
            handle.write(f"{name}\t{master}\t{x / units:.3f}\t{y / units:.3f}\t{island_of(name)}\t"
                         f"{state_of(name, master, pins)}\n")
    counts = collections.Counter(state_of(name, master, pins) for name, (master, _, _) in cells.items())
    print(f"{len(cells)} spare cells in {len({island_of(name) for name in cells})} islands: "
          + ", ".join(f"{counts[state]} {state}" for state in sorted(counts)))


def eco(args):
    _, base_cells, base_pins = read_def(args.base)
    _, eco_cells, eco_pins = read_def(args.eco)
    if set(base_cells) != set(eco_cells):
        fail("the spare cells of the ECO differ from those of the base")
    used = {name for name, (master, _, _) in eco_cells.items()
            if state_of(name, master, eco_pins) == "used" and state_of(name, master, base_pins) == "free"}
    by_master = collections.Counter(eco_cells[name][0] for name in used)
    lines = ["spares used by the ECO, by master", ""]
    lines += [f"  {master:24s} {count:4d}" for master, count in sorted(by_master.items())]
    lines += [f"  {'total':24s} {len(used):4d}", ""]
    lines += ["free spares of the read-path islands after the ECO, by function and plane", ""]
    planes = sorted({island_of(name).split("_")[0] for name in eco_cells if not island_of(name).startswith("grid")})
    left = collections.defaultdict(collections.Counter)
    for name, (master, _, _) in eco_cells.items():
        island = island_of(name)
        if island.startswith("grid") or state_of(name, master, eco_pins) != "free":
            continue
        left[function_of(master)][island.split("_")[0]] += 1
    lines.append(f"  {'function':10s} " + " ".join(f"{plane:>6s}" for plane in planes))
    for function in sorted(left):
        lines.append(f"  {function:10s} " + " ".join(f"{left[function][plane]:6d}" for plane in planes))
    grid_free = sum(1 for name, (master, _, _) in eco_cells.items()
                    if island_of(name).startswith("grid") and state_of(name, master, eco_pins) == "free")
    lines += ["", f"free spares of the grid islands: {grid_free}"]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a layout")
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("masters", help="masters of the free spare gates")
    first.add_argument("--def", dest="def_file", required=True)
    second = commands.add_parser("list", help="every spare cell with its place and state")
    second.add_argument("--def", dest="def_file", required=True)
    second.add_argument("--out", required=True)
    third = commands.add_parser("eco", help="spares that an ECO used, and those left")
    third.add_argument("--base", required=True)
    third.add_argument("--eco", required=True)
    third.add_argument("--out", required=True)
    args = parser.parse_args()
    {"masters": masters, "list": listing, "eco": eco}[args.command](args)


if __name__ == "__main__":
    main()
