#!/usr/bin/env python3
"""Reads the stitched scan chains of a netlist and writes their lengths for the shift testbench."""

import argparse
import fnmatch
import os
import re
import sys
from collections import Counter

CHAINS = 8
HEADER = re.compile(r"^chain\s+(\d+)\s+(clk|ring_clk)\s+(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s*$")
SCAN_CELL = re.compile(r"^\s*(SDFH\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def fail(message):
    print(f"scan chains: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_chains(path):
    if not os.path.isfile(path):
        fail(f"no chain list {path}")
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            header = HEADER.match(line)
            if header:
                chain, clock, length, scan_in, scan_out = header.groups()
                chain = int(chain)
                if chain in chains or not 0 <= chain < CHAINS or int(scan_in) != chain or int(scan_out) != chain:
                    fail(f"{path}:{number}: chain {chain} is repeated, out of range or on other ports")
                current = {"clock": clock, "length": int(length), "registers": []}
                chains[chain] = current
            elif line[0].isspace() and current is not None and len(line.split()) == 1:
                current["registers"].append(plain(line.strip()))
            else:
                fail(f"{path}:{number}: cannot read '{line.rstrip()}'")
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    for chain, entry in chains.items():
        if len(entry["registers"]) != entry["length"] or entry["length"] == 0:
            fail(f"chain {chain} gives length {entry['length']} and lists {len(entry['registers'])} registers")
    return chains


def scan_cells(path):
    if not os.path.isfile(path):
        fail(f"no netlist {path}")
    cells = set()
    with open(path) as handle:
        for line in handle:
            match = SCAN_CELL.match(line)
            if match:
                cells.add(plain(match.group(2).strip()))
    if not cells:
        fail(f"{path} has no scan register")
    return cells


def spare_registers(path, pattern):
    """Spare registers of a netlist, each with every input on the output of a tie-low cell."""
    text = open(path).read()
    instances = re.finditer(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", text, re.M | re.S)
    ties = set()
    registers = {}
    for match in instances:
        cell, name, body = match.groups()
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body))
        if cell.startswith("TIELO"):
            ties.add(pins.get("L", ""))
        elif cell.startswith("SDFH") and fnmatch.fnmatchcase(plain(name), pattern):
            registers[plain(name)] = pins
    spares = set()
    for name, pins in registers.items():
        inputs = [pins.get(pin, "") for pin in ("CLK", "D", "SE", "SI")]
        if not all(net and net in ties for net in inputs) or pins.get("QN"):
            fail(f"spare register {name} is not tied low on CLK, D, SE and SI with QN open: {pins}")
        spares.add(name)
    return spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains")
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True, help="include file for the testbench")
    parser.add_argument("--spares", help="names of spare registers, which stand outside the chains with their "
                        "inputs tied low")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    cells = scan_cells(args.netlist)

    # every scan register of the netlist in exactly one chain
    listed = [register for entry in chains.values() for register in entry["registers"]]
    repeated = sorted(register for register, count in Counter(listed).items() if count > 1)
    unknown = sorted(set(listed) - cells)
    spares = spare_registers(args.netlist, args.spares) if args.spares else set()
    unchained = sorted(cells - set(listed) - spares)
    for words, names in (("in two places", repeated), ("not scan registers of the netlist", unknown),
                         ("in no chain", unchained)):
        if names:
            fail(f"{len(names)} registers {words}: {' '.join(names[:5])}")

    lengths = ", ".join(str(chains[chain]["length"]) for chain in range(CHAINS))
    ring = ", ".join("1'b1" if chains[chain]["clock"] == "ring_clk" else "1'b0" for chain in range(CHAINS))
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{lengths}}};\n")
        handle.write(f"localparam bit CHAIN_ON_RING [{CHAINS}] = '{{{ring}}};\n")
    for chain in range(CHAINS):
        entry = chains[chain]
        print(f"chain {chain}: {entry['length']} registers on {entry['clock']}")
    print(f"scan chains: {len(listed)} registers, every scan register of the netlist in one chain"
          + (f" but {len(spares)} tied spare registers" if spares else ""))


if __name__ == "__main__":
    main()
