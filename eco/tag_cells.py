"""Cells of a synthesized netlist that serve only the video tag registers, an estimate of the ECO's size.

For each register whose instance name matches a pattern, the combinational fan-in is followed back to
registers and ports. A cell counts as the tag logic's own when every load of its output lies in that
fan-in or is one of the tag registers; the other cells of the fan-in (inverter trees of shared registers,
the phase adder) also serve logic that the ECO leaves as it is. Run it on the base and the ECO netlist.

    python3 eco/tag_cells.py build/flow/synth/netlist.v
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
PATTERNS = {
    "vertical": r"u_vertical\.top_tag\[|u_vertical\.g_parity\[\d\]\.g_column\[\d\]\.top_tag",
    "horizontal": r"u_horizontal\.tag_3\[",
}


def read(path):
    cells = {}
    for cell_type, name, body in INSTANCE.findall(open(path).read()):
        cells[name.lstrip("\\")] = (cell_type, dict(PIN.findall(body)))
    return cells


def own_cells(cells, pattern):
    driver, loads = {}, defaultdict(list)
    for name, (_, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = name
            else:
                loads[net].append(name)
    registers = {name for name, (cell_type, _) in cells.items() if "DFF" in cell_type and re.search(pattern, name)}
    cone, nets = set(), [cells[name][1]["D"] for name in registers]
    while nets:
        cell = driver.get(nets.pop())
        if cell is None or cell in cone or "DFF" in cells[cell][0]:
            continue
        cone.add(cell)
        nets += [net for pin, net in cells[cell][1].items() if pin not in OUTPUTS]
    own, changed = set(cone), True
    while changed:
        changed = False
        for cell in list(own):
            outputs = [net for pin, net in cells[cell][1].items() if pin in OUTPUTS]
            if any(load not in own and load not in registers for net in outputs for load in loads[net]):
                own.discard(cell)
                changed = True
    return registers, cone, own


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("-v", action="store_true", help="list the cell types")
    arguments = parser.parse_args(argv)
    cells = read(arguments.netlist)
    total = 0
    for unit, pattern in PATTERNS.items():
        registers, cone, own = own_cells(cells, pattern)
        total += len(own)
        print(f"{unit}: {len(registers)} tag registers, {len(cone)} cells in their fan-in, {len(own)} only theirs")
        if arguments.v:
            print("   ", dict(Counter(cells[cell][0].split("_ASAP7")[0] for cell in own)))
    print(f"tag logic, cells only for the tag registers: {total}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
