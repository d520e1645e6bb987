#!/usr/bin/env python3
"""Write a copy of a final DEF without the macros of some masters, as the start of a drop-in's frozen check."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="final DEF of the layout dropped in for")
    parser.add_argument("--masters", required=True, help="regular expression of the masters left out")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.base).read()
    start = text.index("\nCOMPONENTS ")
    end = text.index("END COMPONENTS")
    entries = text[start:end].split(";")
    header, body = entries[0].split("\n", 2)[1], entries[1:]
    kept = []
    dropped = []
    for entry in body:
        words = entry.split()
        if len(words) > 2 and words[0] == "-" and re.fullmatch(args.masters, words[2]):
            dropped.append(words[1])
        else:
            kept.append(entry)
    if not dropped:
        sys.exit(f"dropin_start.py: no component of {args.masters} in {args.base}")
    count = int(header.split()[1])
    components = f"\nCOMPONENTS {count - len(dropped)} ;" + ";".join(kept)

    # Connections to the dropped macros go from the nets too; their wires stay.
    nets = text[end:]
    names = "|".join(re.escape(name) for name in dropped)
    nets, removed = re.subn(rf"\( (?:{names}) \S+ \) ?", "", nets)
    with open(args.out, "w") as stream:
        stream.write(text[:start] + components + nets)
    print(f"dropin_start.py: {len(dropped)} macros and {removed} of their pin connections left out of {args.out}")


if __name__ == "__main__":
    main()
