#!/usr/bin/env python3
"""SLVT share of the placed standard-cell instances of a DEF."""

import argparse
import os
import re
import sys
from collections import Counter

PLACED = {"PLACED", "FIXED", "COVER"}
LEFT_OUT = {"CORE WELLTAP": "taps", "CORE SPACER": "fill and decap"}


def fail(message):
    print(f"slvt share: {message}", file=sys.stderr)
    sys.exit(1)


def read_classes(paths):
    classes = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no LEF {path}")
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif words and words[0] == "CLASS" and name and name not in classes:
                    classes[name] = " ".join(words[1:]).rstrip(" ;").strip()
    if not classes:
        fail("the LEFs define no cell")
    return classes


def read_components(path):
    if not os.path.isfile(path):
        fail(f"no DEF {path}")
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    declared = int(section.group(1))
    components = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail(f"cannot read the component '{' '.join(words)[:80]}'")
        status = next((word for word in words[3:] if word in PLACED | {"UNPLACED"}), "UNPLACED")
        components.append((words[1], words[2], status))
    if len(components) != declared:
        fail(f"{path} declares {declared} components and holds {len(components)}")
    return components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--limit", type=float, default=28.0, help="highest SLVT share in percent")
    args = parser.parse_args()

    classes = read_classes(args.lef)
    components = read_components(args.def_file)

    counted = Counter()
    left_out = Counter()
    macros = 0
    unplaced = []
    for name, master, status in components:
        if master not in classes:
            fail(f"{name} is of {master}, which no LEF defines")
        kind = classes[master]
        if kind in LEFT_OUT:
            left_out[LEFT_OUT[kind]] += 1
        elif kind.startswith("CORE"):
            if status not in PLACED:
                unplaced.append(name)
            counted[master.rsplit("_", 1)[-1]] += 1
        else:
            macros += 1
    if unplaced:
        fail(f"{len(unplaced)} standard cells are not placed, such as {unplaced[0]}")

    total = sum(counted.values())
    if total == 0:
        fail("no standard cell is placed")
    share = 100.0 * counted["SL"] / total
    flavours = ", ".join(f"{flavour} {counted[flavour]}" for flavour in sorted(counted))
    print(f"standard cells {total} ({flavours}), left out: {left_out['taps']} taps, "
          f"{left_out['fill and decap']} fill and decap cells, {macros} macros")
    verdict = "within" if share <= args.limit else "over"
    print(f"SLVT share {share:.2f}% of instances, {verdict} the {args.limit:g}% limit")
    if share > args.limit:
        sys.exit(1)


if __name__ == "__main__":
    main()
