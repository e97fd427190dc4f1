#!/usr/bin/env python3
"""Count the clock gates of a netlist and the flip-flops behind them, by unit."""

import argparse
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def unit_of(name):
    name = name.lstrip("\\")
    match = re.match(r"(lane\[\d\]|bank\[\d\]|u_\w+)", name)
    return re.sub(r"\[\d\]", "", match.group(1)) if match else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--gate", default="ICGx1_ASAP7_75t_R")
    parser.add_argument("--flop", default=r"^(SDFH|DFFHQN|DFFHQ|DFFLQN)")
    args = parser.parse_args()

    text = open(args.netlist).read()
    body = text[text.index(");") + 2:] if ");" in text else ""
    gated_nets = {}
    buffer_input = {}
    flops = []
    for master, name, pins in INSTANCE.findall(body):
        connections = {pin: net.strip() for pin, net in CONNECTION.findall(pins)}
        if master == args.gate:
            if "GCLK" not in connections:
                sys.exit(f"clock gate {name} has no GCLK connection")
            gated_nets[connections["GCLK"]] = name
        elif re.match(args.flop, master):
            if "CLK" not in connections:
                sys.exit(f"flip-flop {name} has no CLK connection")
            flops.append((name, connections["CLK"]))
        elif re.match(r"^(BUF|HB)", master) and "Y" in connections and "A" in connections:
            buffer_input[connections["Y"]] = connections["A"]
    if not gated_nets or not flops:
        sys.exit(f"no clock gate or no flip-flop read from {args.netlist}")

    # the clock tree's buffers stand between a gate and its flip-flops once the tree is built
    def behind_gate(net):
        for _ in range(64):
            if net in gated_nets:
                return True
            if net not in buffer_input:
                return False
            net = buffer_input[net]
        sys.exit(f"clock net {net} lies behind more than 64 buffers")

    total = Counter()
    gated = Counter()
    for name, clock in flops:
        unit = unit_of(name)
        total[unit] += 1
        if behind_gate(clock):
            gated[unit] += 1
    gates = Counter(unit_of(name) for name in gated_nets.values())

    print(f"{'unit':<12} {'gates':>6} {'flops':>7} {'gated':>7} {'share':>7}")
    for unit in sorted(total):
        print(f"{unit:<12} {gates[unit]:>6} {total[unit]:>7} {gated[unit]:>7} {gated[unit] / total[unit]:>7.1%}")
    all_flops = sum(total.values())
    all_gated = sum(gated.values())
    print(f"{'all':<12} {len(gated_nets):>6} {all_flops:>7} {all_gated:>7} {all_gated / all_flops:>7.1%}")


if __name__ == "__main__":
    main()
