#!/usr/bin/env python3
import argparse
import collections
import hashlib
import json
import re
import sys

FILL = re.compile(r"^(FILLER|DECAP)")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)")
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED|LOCKED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
FROZEN_LAYERS = ("M8", "M9", "V7", "V8")


def fail(message):
    print(f"eco_report: {message}", file=sys.stderr)
    sys.exit(1)


def sections(path):
    """The DEF's sections by name, as lists of statements."""
    found = {}
    name = None
    statement = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if name is None:
                match = re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES)\s+\d+\s*;", text)
                if match:
                    name = match.group(1)
                    found[name] = []
                elif text.startswith("DIEAREA"):
                    found["DIEAREA"] = [text]
                continue
            if text == f"END {name}":
                name = None
                continue
            statement.append(text)
            if text.endswith(";"):
                found[name].append(" ".join(statement))
                statement = []
    for needed in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "DIEAREA"):
        if needed not in found:
            fail(f"{path}: no {needed} section")
    return found


def components(statements):
    cells = {}
    for statement in statements:
        match = COMPONENT.match(statement)
        if not match:
            fail(f"cannot read component '{statement[:80]}'")
        name, master = match.group(1), match.group(2)
        placement = PLACEMENT.search(statement)
        place = placement.groups() if placement else None
        cells[name] = (master, place)
    return cells


def net_routes(statements):
    """Each net's connections and a hash of its wiring."""
    nets = {}
    for statement in statements:
        name = statement.split()[1]
        head, _, wiring = statement.partition("+ ROUTED")
        pins = " ".join(sorted(re.findall(r"\(\s*(\S+\s+\S+)\s*\)", head)))
        nets[name] = (pins, hashlib.sha1(wiring.encode()).hexdigest() if wiring else "")
    return nets


def via_layer(word):
    """Cut layer of a via name such as via7_8_... or VIA78."""
    match = re.match(r"^via(\d)_\d", word) or re.match(r"^VIA(\d)\d", word)
    return f"V{match.group(1)}" if match else None


def frozen_shapes(statements):
    """Special wiring on the frozen layers, as a count and a hash for each layer."""
    shapes = collections.defaultdict(list)
    for statement in statements:
        net = statement.split()[1]
        for piece in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            words = piece.split()
            if not words:
                continue
            layers = {words[0]} | {via_layer(word) for word in words[1:]}
            for layer in layers & set(FROZEN_LAYERS):
                shapes[layer].append(net + " " + piece.strip())
    return {layer: (len(items), hashlib.sha1("\n".join(sorted(items)).encode()).hexdigest())
            for layer, items in shapes.items()}


def layer_pieces(statement):
    """Pieces of a net's wiring by the layers that they touch."""
    pieces = collections.defaultdict(collections.Counter)
    for piece in re.split(r"\+ ROUTED|\bNEW\b", statement.partition("+ ROUTED")[1] + statement.partition("+ ROUTED")[2])[1:]:
        words = piece.replace(";", " ").split()
        if not words:
            continue
        layers = {words[0]} | {via_layer(word) for word in words[1:]}
        for layer in layers - {None}:
            pieces[layer][" ".join(words)] += 1
    return pieces


def plain(name):
    return name.replace("\\", "")


def read_figures(path):
    figures = {}
    for line in open(path):
        name, _, value = line.rstrip("\n").partition("\t")
        figures[name] = value
    return figures


def main():
    parser = argparse.ArgumentParser(description="Summary of an ECO against the base layout")
    parser.add_argument("--base", required=True, help="DEF of the base")
    parser.add_argument("--eco", required=True, help="DEF of the ECO")
    parser.add_argument("--patch", required=True, help="summary of the logic patch")
    parser.add_argument("--figures", required=True, help="figures of the layout script")
    parser.add_argument("--log", required=True, help="log of the layout script")
    parser.add_argument("--drc", required=True, help="violations left by the detailed route")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--touched", help="nets that the ECO routed again; every other net must keep its wiring")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = sections(args.base)
    eco = sections(args.eco)
    patch = json.load(open(args.patch))
    figures = read_figures(args.figures)

    # CELLS
    base_cells = components(base["COMPONENTS"])
    eco_cells = components(eco["COMPONENTS"])
    logic = lambda cells: {name for name, (master, _) in cells.items() if not FILL.match(master)}
    fill = lambda cells: {name for name, (master, _) in cells.items() if FILL.match(master)}
    added = sorted(logic(eco_cells) - logic(base_cells))
    removed = sorted(logic(base_cells) - logic(eco_cells))
    common = logic(base_cells) & logic(eco_cells)
    resized = sorted(name for name in common if base_cells[name][0] != eco_cells[name][0])
    moved = sorted(name for name in common if base_cells[name][1] != eco_cells[name][1])
    fill_added = len(fill(eco_cells) - fill(base_cells))
    fill_removed = len(fill(base_cells) - fill(eco_cells))
    fill_moved = sum(1 for name in fill(base_cells) & fill(eco_cells) if base_cells[name] != eco_cells[name])
    hold = [name for name in added if name.startswith(args.prefix + "_hold")]
    other = [name for name in added if not name.startswith(args.prefix + "_")]

    # NETS
    base_nets = net_routes(base["NETS"])
    eco_nets = net_routes(eco["NETS"])
    new_nets = sorted(set(eco_nets) - set(base_nets))
    gone_nets = sorted(set(base_nets) - set(eco_nets))
    rerouted = sorted(name for name in set(base_nets) & set(eco_nets) if base_nets[name][1] != eco_nets[name][1])
    repinned = sorted(name for name in set(base_nets) & set(eco_nets) if base_nets[name][0] != eco_nets[name][0])

    # HELD NETS AND LAYERS
    # Every net outside the list of the ECO keeps its pins and wiring, and the layers that changed are those
    # where the wiring of some net differs.
    held_changed = []
    if args.touched:
        touched = {line.strip() for line in open(args.touched) if line.strip()}
        held_changed = sorted(name for name in set(rerouted) | set(repinned) | set(new_nets) | set(gone_nets)
                              if plain(name) not in touched)
    base_statements = {statement.split()[1]: statement for statement in base["NETS"]}
    eco_statements = {statement.split()[1]: statement for statement in eco["NETS"]}
    changed_layers = collections.Counter()
    for name in set(rerouted) | set(new_nets) | set(gone_nets):
        before = layer_pieces(base_statements.get(name, ""))
        after = layer_pieces(eco_statements.get(name, ""))
        for layer in set(before) | set(after):
            if before.get(layer) != after.get(layer):
                changed_layers[layer] += 1

    # FROZEN
    base_frozen = frozen_shapes(base["SPECIALNETS"])
    eco_frozen = frozen_shapes(eco["SPECIALNETS"])
    pins_same = base["PINS"] == eco["PINS"]
    die_same = base["DIEAREA"] == eco["DIEAREA"]
    macros = {name for name, (master, _) in base_cells.items() if master.startswith("fake")}
    macros_same = all(eco_cells.get(name) == base_cells[name] for name in macros)

    # ROUTER
    log = open(args.log).read()
    warnings = collections.Counter(re.findall(r"\[WARNING (DRT-\d+)\]", log))
    errors = collections.Counter(re.findall(r"\[ERROR (DRT-\d+)\]", log))
    drc = open(args.drc).read() if args.drc else ""
    violations = len(re.findall(r"^\s*violation type", drc, re.M | re.I))

    lines = [
        "ECO summary",
        "",
        f"changed registers ({len(patch['registers'])}, of {patch['points_compared']} points compared):",
    ]
    lines += [f"  {name}" for name in patch["registers"]]
    lines += [
        "",
        "cells (against the base DEF by instance name and location; fill apart)",
        f"  added     {len(added):6d}  ({len(added) - len(hold) - len(other)} of the patch, {len(hold)} delay cells, "
        f"{len(other)} from the slew and timing repair)",
        f"  removed   {len(removed):6d}",
        f"  resized   {len(resized):6d}",
        f"  moved     {len(moved):6d}",
        f"  fill      {fill_added} added, {fill_removed} removed, {fill_moved} moved",
        f"  patch     copy of the cones {patch['cells_copied']} cells ({patch['cells_copy_resubstituted']} after "
        f"resubstitution), mapped again {patch['cells_resynthesized']}; {patch['cells']} taken ({patch['chosen']}), "
        f"reading {patch['existing_nets_read']} existing nets",
        "",
        "nets",
        f"  rerouted  {len(rerouted):6d}  (wiring differs; {len(repinned)} of them with other pins)",
        f"  new       {len(new_nets):6d}",
        f"  removed   {len(gone_nets):6d}",
        f"  held      {len(held_changed):6d}  nets outside the ECO's list with other pins or wiring"
        + ("" if args.touched else " (no list given)"),
        f"  layers changed: " + (", ".join(f"{layer} ({count} nets)" for layer, count in sorted(changed_layers.items()))
                                 or "none"),
        "",
        "frozen",
        f"  die area {'same' if die_same else 'CHANGED'}, pins {'same' if pins_same else 'CHANGED'}, "
        f"macros {'same' if macros_same else 'CHANGED'}",
    ]
    for layer in FROZEN_LAYERS:
        before, after = base_frozen.get(layer, (0, "")), eco_frozen.get(layer, (0, ""))
        state = "same" if before == after else "CHANGED"
        lines.append(f"  {layer:3s} special wiring {before[0]} shapes in the base, {after[0]} in the ECO: {state}")
    lines += [
        "",
        "timing (worst slack in ps: all paths / paths into the changed registers)",
        f"  {'':22s} {'setup slow':>20s} {'setup fast':>20s} {'hold slow':>20s} {'hold fast':>20s}",
    ]
    for stage, label in (("before", "base, its SPEF"), ("base_global_route", "base, global routes"),
                         ("global_route", "ECO, global routes"), ("repaired", "ECO, repaired"),
                         ("routed", "ECO, routed"), ("after", "ECO, final")):
        if f"{stage}_setup_slow_ps" not in figures:
            continue
        cells = []
        for check in ("setup", "hold"):
            for corner in ("slow", "fast"):
                whole = figures.get(f"{stage}_{check}_{corner}_ps", "-")
                own = figures.get(f"{stage}_eco_{check}_{corner}_ps", "-")
                cells.append(f"{whole} / {own}")
        lines.append(f"  {label:22s} " + " ".join(f"{cell:>20s}" for cell in cells))
    limits = []
    for stage, label in (("before", "base"), ("global_route", "ECO on global routes"), ("after", "ECO final")):
        if f"{stage}_slew_violations" in figures:
            limits.append(f"{label} {figures[f'{stage}_slew_violations']} / "
                          f"{figures[f'{stage}_capacitance_violations']}")
    lines += ["", "slew / capacitance limits broken: " + ", ".join(limits)]
    lines += [
        "",
        "router",
        f"  violations after detailed route: {violations}",
        "  warnings: " + (", ".join(f"{code} x{count}" for code, count in sorted(warnings.items())) or "none"),
        "  errors: " + (", ".join(f"{code} x{count}" for code, count in sorted(errors.items())) or "none"),
    ]
    for name in ("legalize_most_um", "cells_within_5um_of_macros", "nets_touched", "nets_touched_on_macro_pins",
                 "repair_rounds", "cells_changed_by_repair", "hold_cells", "antenna_violations",
                 "antenna_violations_repaired", "route_retries"):
        if name in figures:
            lines.append(f"  {name.replace('_', ' ')}: {figures[name]}")
    lines += ["", "cells added:"] + [f"  {name} {eco_cells[name][0]}" for name in added]
    lines += ["", "cells removed:"] + [f"  {name} {base_cells[name][0]}" for name in removed]
    if resized:
        lines += ["", "cells resized:"] + [f"  {name} {base_cells[name][0]} -> {eco_cells[name][0]}" for name in resized]
    if moved:
        lines += ["", "cells moved:"] + [f"  {name}" for name in moved]
    if held_changed:
        lines += ["", "held nets that changed:"] + [f"  {name}" for name in held_changed]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[: lines.index("cells added:")]))
    if held_changed:
        fail(f"{len(held_changed)} nets outside the ECO's list changed, first {held_changed[0]}")


if __name__ == "__main__":
    main()
