#!/usr/bin/env python3
"""Check that a layout drops in for another: macros, power grid, scan chains and spare plan."""
import argparse
import re
import sys


# READING

def read_def(path, layers=None):
    text = open(path).read()
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    macros = {}
    for entry in components.split(";"):
        words = entry.split()
        if len(words) > 2 and words[0] == "-" and re.match(r"fake(ram|regfile)", words[2]):
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
            macros[words[1]] = (words[2],) + (place.groups()[1:] if place else ("unplaced",))
    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    grid = {}
    for block in re.split(r"\n\s*- ", special)[1:]:
        net = block.split()[0]
        wiring = block[block.index("+ ROUTED") + len("+ ROUTED"):] if "+ ROUTED" in block else ""
        items = [" ".join(item.split()) for item in re.split(r"\sNEW\s", wiring)]
        grid[net] = sorted(item for item in items if layers is None or item.split()[0] in layers)
    return macros, grid


def read_chains(path):
    chains = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        chains.setdefault(int(words[0]), set()).add(words[3])
    return {chain: sorted(clocks) for chain, clocks in chains.items()}


# The plan of the spare grid: islands and their cells by type. Where an island lands follows the free room
# near its grid point, so places are not compared.
def read_spares(path, island_prefix):
    islands = {}
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if len(words) == 6 and words[4].startswith(island_prefix):
            islands.setdefault(words[4], []).append(words[1])
    plan = {"islands": len(islands)}
    for masters in islands.values():
        for master in masters:
            plan[master] = plan.get(master, 0) + 1
    return plan


# COMPARISON

def compare(label, base, grade, failures):
    if base == grade:
        print(f"PASS {label}: {len(base)} entries the same")
        return
    missing = sorted(set(base) - set(grade))
    added = sorted(set(grade) - set(base))
    changed = sorted(key for key in set(base) & set(grade) if base[key] != grade[key])
    print(f"FAIL {label}: {len(missing)} missing, {len(added)} added, {len(changed)} changed")
    for key in (missing + added + changed)[:5]:
        print(f"    {key}: {base.get(key)} -> {grade.get(key)}")
    failures.append(label)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="final DEF of the grade dropped in for")
    parser.add_argument("--grade", required=True, help="final DEF of the grade checked")
    parser.add_argument("--base-chains", required=True)
    parser.add_argument("--grade-chains", required=True)
    parser.add_argument("--base-spares", required=True)
    parser.add_argument("--grade-spares", required=True)
    parser.add_argument("--spare-island", default="grid_", help="islands of the spare grid")
    parser.add_argument("--other-macros", help="masters of the base's macros that the layout replaces by design")
    parser.add_argument("--grid-layers", nargs="+", help="compare the power grid on these layers only")
    args = parser.parse_args()

    base_macros, base_grid = read_def(args.base, args.grid_layers)
    grade_macros, grade_grid = read_def(args.grade, args.grid_layers)
    if not base_macros or not any(base_grid.values()):
        sys.exit(f"check_dropin.py: no macros or power grid in {args.base}")

    failures = []
    if args.other_macros:
        replaced = {name: place for name, place in base_macros.items() if re.fullmatch(args.other_macros, place[0])}
        added = {name: place for name, place in grade_macros.items() if name not in base_macros or name in replaced}
        print(f"NOTE macros replaced by design: {len(replaced)} of the base, {len(added)} in their place")
        for name, place in sorted(added.items()):
            print(f"     {name}: {' '.join(place)}")
        base_macros = {n: p for n, p in base_macros.items() if n not in replaced}
        grade_macros = {n: p for n, p in grade_macros.items() if n not in added}
    compare("macros (master, place, orientation)", base_macros, grade_macros, failures)
    label = "power grid nets (every special wire" + (f" on {' '.join(args.grid_layers)})" if args.grid_layers else ")")
    compare(label, base_grid, grade_grid, failures)
    for net in base_grid:
        print(f"     {net}: {len(base_grid[net])} special wires")
    compare("scan chains (count and clock)", read_chains(args.base_chains), read_chains(args.grade_chains), failures)
    base_spares = read_spares(args.base_spares, args.spare_island)
    grade_spares = read_spares(args.grade_spares, args.spare_island)
    if args.other_macros:
        # The grid's islands fall in the rows that the macro band leaves, so other macros give another grid.
        print(f"NOTE spare grid follows the replaced macros: {base_spares['islands']} islands in the base, "
              f"{grade_spares['islands']} here, {sum(v for k, v in grade_spares.items() if k != 'islands')} cells")
    else:
        compare("spare grid (islands, cells by type)", base_spares, grade_spares, failures)
    if failures:
        print(f"drop-in check failed: {', '.join(failures)}")
        return 1
    print("drop-in check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
