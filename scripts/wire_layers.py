#!/usr/bin/env python3
"""Signal wire length by metal layer in a routed DEF."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"wire_layers: no NETS section in {args.def_file}")

    lengths = {}
    nets = 0
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    for block in text[start:end].split(";"):
        if "ROUTED" not in block:
            continue
        nets += 1
        for segment in re.split(r"\b(?:ROUTED|NEW)\s+", block)[1:]:
            layer = segment.split()[0]
            previous = None
            for x, y in point.findall(segment):
                if previous is not None:
                    x = previous[0] if x == "*" else int(x)
                    y = previous[1] if y == "*" else int(y)
                    lengths[layer] = lengths.get(layer, 0) + abs(x - previous[0]) + abs(y - previous[1])
                else:
                    x, y = int(x), int(y)
                previous = (x, y)

    if not lengths:
        sys.exit(f"wire_layers: no routed wire in {args.def_file}")
    total = sum(lengths.values())
    print(f"signal wire of {nets} routed nets in {args.def_file}")
    for layer in sorted(lengths, key=lambda name: int(re.sub(r"\D", "", name) or 0)):
        print(f"{layer:4s} {lengths[layer] / units:12.1f} um  {100 * lengths[layer] / total:5.1f}%")
    print(f"all  {total / units:12.1f} um")


if __name__ == "__main__":
    main()
