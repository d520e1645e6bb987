#!/usr/bin/env python3
"""Print the [power] sources of the sign-off configuration: bump pads on the M9 straps."""
import argparse
import re


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    straps = {}
    special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    for block in re.split(r"\n\s*- ", special)[1:]:
        net = block.split()[0]
        for match in re.finditer(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) \d+ \) \( (\*|\d+) \S+ \)", block):
            if match.group(2) in ("*", match.group(1)):
                straps.setdefault(net, set()).add(int(match.group(1)) / units)
    return die, {net: sorted(values) for net, values in straps.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--pitch", type=float, default=40.0, help="bump pitch in um")
    parser.add_argument("--pad", type=float, default=16.0, help="width of a bump pad in um")
    parser.add_argument("--step", type=float, default=2.0, help="spacing of the points along a strap in um")
    parser.add_argument("--nets", nargs=2, default=["VDD", "VSS"])
    arguments = parser.parse_args()

    die, straps = read_def(arguments.def_file)
    width = die[2] - die[0]
    height = die[3] - die[1]
    columns = int(width // arguments.pitch)
    rows = int(height // arguments.pitch)
    x_start = die[0] + (width - (columns - 1) * arguments.pitch) / 2
    y_start = die[1] + (height - (rows - 1) * arguments.pitch) / 2

    # The bump array is centred on the die and alternates between the nets like a chessboard. A pad joins
    # every M9 strap of its net that runs under it, along the pad's height; a pad with no strap of its net
    # under it moves sideways onto the nearest one.
    half = arguments.pad / 2
    count = int(arguments.pad // arguments.step)
    offsets = [-half + index * arguments.pad / count for index in range(count + 1)]
    bumps = {net: [] for net in arguments.nets}
    for row in range(rows):
        for column in range(columns):
            net = arguments.nets[(row + column) % 2]
            x = x_start + column * arguments.pitch
            y = y_start + row * arguments.pitch
            under = [strap for strap in straps[net] if abs(strap - x) <= half]
            if not under:
                under = [min(straps[net], key=lambda strap: abs(strap - x))]
            bumps[net].append([(strap, y + offset) for strap in under for offset in offsets])

    print(f"# {columns} x {rows} bumps on a {arguments.pitch:g} um pitch over the {width:g} x {height:g} um die, "
          f"{arguments.pad:g} um pads, a point every {arguments.pad / count:g} um along each strap under a pad")
    for net in arguments.nets:
        lines = [", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points) for points in bumps[net]]
        print(f"sources.{net} = [\n  " + ",\n  ".join(lines) + ",\n]")


if __name__ == "__main__":
    main()
