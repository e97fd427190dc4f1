#!/usr/bin/env python3
"""Largest distance from any site of the core rows to the nearest spare cell, by kind of cell."""

import argparse
import os
import re
import sys

import numpy


def fail(message):
    print(f"spare reach: {message}", file=sys.stderr)
    sys.exit(1)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no LEF {path}")
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, pattern):
    if not os.path.isfile(path):
        fail(f"no DEF {path}")
    units = None
    rows = []
    spares = []
    in_components = False
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        fail(f"{path} gives no units")
    units = float(match.group(1))
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, lines, step, _ = (int(value) for value in match.groups())
        if lines != 1:
            fail(f"{path}: a row of {lines} lines")
        rows.append((x / units, y / units, count, step / units))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no components")
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section.group(1), re.M | re.S):
        name, master, rest = match.groups()
        if not re.fullmatch(pattern, name):
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        if not place:
            fail(f"spare cell {name} is not placed")
        spares.append((name, master, int(place.group(1)) / units, int(place.group(2)) / units))
    if not rows:
        fail(f"{path} has no rows")
    if not spares:
        fail(f"{path} has no cell named as a spare")
    return rows, spares


def kind_of(master):
    return re.sub(r"x\w*_ASAP7_75t_\w+$", "", master)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--spares", default=r"spare_\d+_\w+", help="regular expression of spare cells' names")
    parser.add_argument("--limit", type=float, required=True, help="largest distance to a group in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    rows, spares = read_def(args.def_file, args.spares)
    row_height = min((b[1] for b in sizes.values() if b[1] > 0), default=0.27)

    # site centres of every row
    sites = []
    for x, y, count, step in rows:
        column = x + step * (numpy.arange(count) + 0.5)
        sites.append(numpy.column_stack((column, numpy.full(count, y + row_height / 2))))
    sites = numpy.concatenate(sites)

    kinds = {}
    for name, master, x, y in spares:
        if master not in sizes:
            fail(f"no size for {master} of {name}")
        width, height = sizes[master]
        kinds.setdefault(kind_of(master), []).append((x + width / 2, y + height / 2))

    lines = [f"# largest distance from a site of the core rows ({len(sites)} sites) to the nearest spare cell",
             "# kind cells largest_um at_x_um at_y_um"]
    any_kind = numpy.full(len(sites), numpy.inf)
    for kind in sorted(kinds):
        centres = numpy.array(kinds[kind])
        nearest = numpy.empty(len(sites))
        for start in range(0, len(sites), 100000):
            chunk = sites[start:start + 100000]
            nearest[start:start + len(chunk)] = ((chunk[:, None, :] - centres[None, :, :]) ** 2).sum(axis=2).min(axis=1)
        nearest = numpy.sqrt(nearest)
        any_kind = numpy.minimum(any_kind, nearest)
        far = int(nearest.argmax())
        lines.append(f"{kind} {len(centres)} {nearest[far]:.1f} {sites[far][0]:.1f} {sites[far][1]:.1f}")
    far = int(any_kind.argmax())
    worst_group = any_kind[far]
    lines.append(f"any {len(spares)} {worst_group:.1f} {sites[far][0]:.1f} {sites[far][1]:.1f}")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if worst_group > args.limit:
        fail(f"a site lies {worst_group:.1f} um from the nearest spare cell, over {args.limit} um")
    print(f"spare reach: every site within {worst_group:.1f} um of a spare cell, limit {args.limit} um")


if __name__ == "__main__":
    main()
