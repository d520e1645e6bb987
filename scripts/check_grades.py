#!/usr/bin/env python3
"""Check that the 1.2 GHz grade's design files differ from the 1.0 GHz grade's only in clk_core's period."""
import argparse
import copy
import json
import sys

PAIRS = [("design.json", "design_fast.json"), ("eco/igloolik_cmp_eco.json", "eco/igloolik_cmp_fast_eco.json")]


def grade_copy(design, period, suffix):
    grade = copy.deepcopy(design)
    for clock in grade["clocks"]:
        if clock["port"] == "clk_core":
            clock["period_ns"] = period
            clock["target_ns"] = period
    grade["flow"]["sdc"] = [path.replace(".sdc", f"{suffix}.sdc") for path in grade["flow"]["sdc"]]
    return grade


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--period", type=float, default=0.833, help="clk_core period of the grade in ns")
    parser.add_argument("--suffix", default="_fast", help="suffix of the grade's constraint files")
    parser.add_argument("pairs", nargs="*", help="base and grade design files, in turn")
    args = parser.parse_args()

    pairs = list(zip(args.pairs[::2], args.pairs[1::2])) if args.pairs else PAIRS
    failed = 0
    for base_path, grade_path in pairs:
        expected = grade_copy(json.load(open(base_path)), args.period, args.suffix)
        found = json.load(open(grade_path))
        if found == expected:
            print(f"PASS {grade_path}: {base_path} with clk_core at {args.period} ns")
            continue
        failed += 1
        keys = sorted(key for key in set(expected) | set(found) if expected.get(key) != found.get(key))
        print(f"FAIL {grade_path}: differs from {base_path} beyond clk_core's period in {', '.join(keys)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
