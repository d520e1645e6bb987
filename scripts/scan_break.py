#!/usr/bin/env python3
import argparse
import re
import sys


def unescape(name):
    return name.replace("\\", "")


def chain_member(path, chain, position):
    for line in open(path):
        fields = line.split()
        if len(fields) == 4 and fields[0] == str(chain) and fields[1] == str(position):
            return unescape(fields[2])
    sys.exit(f"scan_break: chain {chain} has no position {position} in {path}")


def instance_span(text, name):
    match = re.search(r"^\s*\w+\s+\\?" + re.escape(name) + r"\s*\((.*?)\);", text, re.S | re.M)
    if not match:
        sys.exit(f"scan_break: {name} is not in the netlist")
    return match


def scan_input(match):
    pin = re.search(r"\.SI\s*\(\s*([^()]*?)\s*\)", match.group(1))
    if not pin:
        sys.exit(f"scan_break: {match.group(0).split()[1]} has no SI pin")
    return pin


def main():
    parser = argparse.ArgumentParser(description="Netlist copy with one scan input moved back one cell.")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True, help="cell whose SI moves; 1 or more")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.position < 1:
        sys.exit("scan_break: the position must have a cell before it")

    text = open(args.netlist).read()
    target = instance_span(text, chain_member(args.chains, args.chain, args.position))
    source = instance_span(text, chain_member(args.chains, args.chain, args.position - 1))
    new_net = scan_input(source).group(1)
    pin = scan_input(target)
    old_net = pin.group(1)

    start = target.start(1) + pin.start(1)
    end = target.start(1) + pin.end(1)
    with open(args.out, "w") as handle:
        handle.write(text[:start] + new_net + text[end:])
    print(f"chain {args.chain} position {args.position}: SI moved from {old_net} to {new_net}")


if __name__ == "__main__":
    main()
