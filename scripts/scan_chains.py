#!/usr/bin/env python3
import argparse
import re
import sys

CHAIN_CLOCKS = ["clk_core"] * 8 + ["clk_fabric", "clk_apb"]

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def unescape(name):
    return name.replace("\\", "")


def fail(message):
    print(f"scan_chains: {message}", file=sys.stderr)
    sys.exit(1)


# READING

def read_chains(path):
    chains = {}
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{path}:{number}: cannot read '{line.rstrip()}'")
        chain, position, instance, clock = int(fields[0]), int(fields[1]), unescape(fields[2]), fields[3]
        members = chains.setdefault(chain, [])
        if position != len(members):
            fail(f"{path}:{number}: chain {chain} position {position} out of order")
        members.append((instance, clock))
    if sorted(chains) != list(range(len(CHAIN_CLOCKS))):
        fail(f"{path}: chains {sorted(chains)}, expected 0 to {len(CHAIN_CLOCKS) - 1}")
    for chain, members in chains.items():
        clocks = {clock for _, clock in members}
        if clocks != {CHAIN_CLOCKS[chain]}:
            fail(f"{path}: chain {chain} is on {sorted(clocks)}, expected {CHAIN_CLOCKS[chain]}")
    return chains


def read_scan_cells(path):
    """Every scan flop and every instance with a scan input, by name, with its cell and output pins."""
    cells = {}
    for match in INSTANCE.finditer(open(path).read()):
        pins = dict(PIN.findall(match.group(3)))
        if "SI" not in pins and not match.group(1).startswith("SDF"):
            continue
        # A spare scan flop whose scan input is still tied is on no chain.
        if re.fullmatch(r"\\?spare_\S+", match.group(2)) and re.fullmatch(r"spare_\S+_lo_\d+", pins.get("SI", "").strip()):
            continue
        outputs = [pin for pin in ("Q", "QN") if pin in pins]
        name = match.group(2)
        if name.startswith("\\"):
            name = name[1:]
        cells[name] = (match.group(1), outputs)
    return cells


# CHECKS

def inversions(chains, cells):
    """Per chain, the running parity of inversions at each flop's output."""
    parities = {}
    for chain, members in chains.items():
        parity = 0
        running = []
        for instance, _ in members:
            if instance not in cells:
                fail(f"chain {chain}: {instance} is not a scan cell of the netlist")
            cell, outputs = cells[instance]
            if outputs == ["QN"]:
                parity ^= 1
            elif outputs != ["Q"]:
                fail(f"chain {chain}: {instance} ({cell}) has outputs {outputs}, expected Q or QN alone")
            running.append(parity)
        parities[chain] = running
    listed = {instance for members in chains.values() for instance, _ in members}
    missing = sorted(set(cells) - listed)
    if missing:
        fail(f"{len(missing)} scan cells of the netlist are on no chain, first {missing[0]}")
    return parities


# OUTPUT

def reference(instance, output):
    return f"dut.\\{instance} .{output}"


def write_include(path, chains, cells, parities):
    count = len(chains)
    lengths = ", ".join(str(len(chains[chain])) for chain in range(count))
    inverting = ", ".join(f"1'b{parities[chain][-1]}" for chain in range(count))
    lines = [
        f"localparam int CHAINS = {count};",
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};",
        f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{inverting}}};",
        "",
        "task automatic check_loaded_chains();",
    ]
    for chain in range(count):
        for position, (instance, _) in enumerate(chains[chain]):
            output = cells[instance][1][0]
            lines.append(f"  check_cell({chain}, {position}, {reference(instance, output)}, "
                         f"1'b{parities[chain][position]});")
    lines.append("endtask")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Scan chain table for the shift testbench.")
    parser.add_argument("--chains", required=True, help="chain order written by the stitching step")
    parser.add_argument("--netlist", required=True, help="netlist that the testbench simulates")
    parser.add_argument("--out", required=True, help="SystemVerilog include to write")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    cells = read_scan_cells(args.netlist)
    parities = inversions(chains, cells)
    write_include(args.out, chains, cells, parities)
    for chain in range(len(chains)):
        print(f"chain {chain}: {len(chains[chain])} cells on {CHAIN_CLOCKS[chain]}, "
              f"{'inverting' if parities[chain][-1] else 'non-inverting'}")


if __name__ == "__main__":
    main()
