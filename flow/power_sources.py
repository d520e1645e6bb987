#!/usr/bin/env python3
"""Print the [power] sources of the sign-off configuration: bump pads on the M9 straps."""
import argparse
import difflib
import re
import sys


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
    parser.add_argument("--config", nargs="+", help="compare the [power] sources of these configurations")
    parser.add_argument("--write", action="store_true", help="write them into the configurations instead")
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

    text = (f"# {columns} x {rows} bumps on a {arguments.pitch:g} um pitch over the {width:g} x {height:g} um die, "
            f"{arguments.pad:g} um pads, a point every {arguments.pad / count:g} um along each strap under a pad\n")
    for net in arguments.nets:
        lines = [", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points) for points in bumps[net]]
        text += f"sources.{net} = [\n  " + ",\n  ".join(lines) + ",\n]\n"
    if not arguments.config:
        print(text, end="")
        return

    # CONFIGURATIONS
    # The block after [power] runs up to the closing bracket of the last net's list.
    status = 0
    for path in arguments.config:
        config = open(path).read()
        pattern = re.compile(r"(\[power\]\n)(.*?sources\." + re.escape(arguments.nets[-1]) + r" = \[\n.*?\n\]\n)", re.S)
        match = pattern.search(config)
        if not match:
            print(f"{path}: no [power] sources to compare")
            status = 1
            continue
        if match.group(2) == text:
            print(f"{path}: power sources match {arguments.def_file}")
            continue
        if arguments.write:
            open(path, "w").write(config[:match.start(2)] + text + config[match.end(2):])
            print(f"{path}: power sources written from {arguments.def_file}")
            continue
        diff = difflib.unified_diff(match.group(2).splitlines(), text.splitlines(), path, arguments.def_file, lineterm="", n=0)
        print("\n".join(list(diff)[:12]))
        print(f"{path}: power sources differ from those of {arguments.def_file}")
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
