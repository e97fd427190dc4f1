#!/usr/bin/env python3
"""Current of each bump in the sign-off's static IR run, from the branch currents of its supply grids."""

import argparse
import csv
import os
import re
import sys
import tomllib

TOLERANCE_UM = 0.0005
TOTAL_TOLERANCE = 0.01
LISTED_LINES = 10
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
          "Node1 Y location", "Current"]


class Problems(list):
    def add(self, message):
        self.append(message)
        print(f"bump currents: {message}")


def read_bumps(path, problems):
    bumps = []
    if not os.path.isfile(path):
        problems.add(f"no bump list {path}")
        return bumps
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            try:
                values = [float(word) for word in words[1:]]
            except ValueError:
                values = []
            if len(values) < 6 or (len(values) - 2) % 4:
                problems.add(f"{path}:{number}: cannot read '{line.rstrip()}'")
                continue
            straps = [values[index:index + 4] for index in range(2, len(values), 4)]
            bumps.append({"rail": words[0], "x": values[0], "y": values[1], "straps": straps, "amps": 0.0})
    return bumps


def read_sources(path, problems):
    try:
        with open(path, "rb") as handle:
            sources = tomllib.load(handle)["power"]["sources"]
    except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError) as error:
        problems.add(f"cannot read the feed points of {path}: {error}")
        return {}
    if not sources:
        problems.add(f"{path} has no feed points")
    points = {}
    for rail, entries in sources.items():
        points[rail] = []
        for entry in entries:
            if (not isinstance(entry, list) or len(entry) != 3 or not isinstance(entry[0], str)
                    or not all(isinstance(value, (int, float)) for value in entry[1:])):
                problems.add(f"{path}: cannot read the feed point {entry!r} of {rail}")
                continue
            points[rail].append(tuple(entry))
    return points


def feed_squares(points, bumps, problems):
    # Sign-off feeds a square as wide as the strap around each point, and a point belongs to the bump whose
    # strap piece under the pad holds it.
    squares = []
    for rail, entries in points.items():
        for layer, x, y in entries:
            owner = None
            for index, bump in enumerate(bumps):
                if bump["rail"] != rail:
                    continue
                for x0, y0, x1, y1 in bump["straps"]:
                    if x0 - TOLERANCE_UM <= x <= x1 + TOLERANCE_UM and y0 - TOLERANCE_UM <= y <= y1 + TOLERANCE_UM:
                        owner = (index, min(x1 - x0, y1 - y0) / 2)
            if owner is None:
                problems.add(f"feed point {layer} ({x:.3f}, {y:.3f}) of {rail} belongs to no bump")
                continue
            index, half = owner
            squares.append((rail, layer, x - half, y - half, x + half, y + half, index))
    for number, bump in enumerate(bumps, 1):
        if not any(square[6] == number - 1 for square in squares):
            problems.add(f"bump {number} ({bump['rail']} at {bump['x']:g}, {bump['y']:g}) has no feed point")
    return squares


def read_total(path, problems):
    values = {}
    try:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"(Total power|Supply voltage)\s*:\s*(\S+)", line)
                if match:
                    values[match.group(1)] = float(match.group(2))
    except (OSError, ValueError) as error:
        problems.add(f"cannot read {path}: {error}")
        return None
    if len(values) != 2:
        problems.add(f"{path} gives no total power or supply voltage")
        return None
    return values["Total power"], values["Supply voltage"]


def add_currents(path, rail, squares, bumps, problems):
    # A branch with one end on a fed node carries current out of that node's bump; branches between fed
    # nodes are inside the pad and carry none of its current.
    rail_squares = [square for square in squares if square[0] == rail]
    fed_layers = {square[1] for square in rail_squares}
    owners = {}

    def owner(layer, x, y):
        if layer not in fed_layers:
            return None
        key = (layer, x, y)
        if key not in owners:
            owners[key] = None
            for _, square_layer, x0, y0, x1, y1, index in rail_squares:
                if (layer == square_layer and x0 - TOLERANCE_UM <= x <= x1 + TOLERANCE_UM
                        and y0 - TOLERANCE_UM <= y <= y1 + TOLERANCE_UM):
                    owners[key] = index
                    break
        return owners[key]

    branches = unreadable = 0
    try:
        handle = open(path, newline="")
    except OSError as error:
        problems.add(f"cannot read {path}: {error}")
        return 0
    with handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != HEADER:
            problems.add(f"{path}:1: not the header of a branch current file")
            return 0
        for number, row in enumerate(rows, 2):
            try:
                if len(row) != 7 or not row[0] or not row[3]:
                    raise ValueError
                first = owner(row[0], float(row[1]), float(row[2]))
                second = owner(row[3], float(row[4]), float(row[5]))
                amps = abs(float(row[6]))
            except ValueError:
                unreadable += 1
                if unreadable <= LISTED_LINES:
                    problems.add(f"{path}:{number}: cannot read '{','.join(row)}'")
                continue
            branches += 1
            if (first is None) != (second is None):
                bumps[first if first is not None else second]["amps"] += amps
    if unreadable > LISTED_LINES:
        problems.add(f"{path}: {unreadable - LISTED_LINES} more lines that cannot be read")
    return branches


def list_table(rows, source):
    lines = [f".. generated by checks/bump_currents.py from {source}", "", ".. list-table::", "   :header-rows: 1",
             ""]
    for row in rows:
        lines += [f"   * - {row[0]}"] + [f"     - {cell}".rstrip() for cell in row[1:]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", help="sign-off folder that holds ir/RAIL.current.csv and ir/RAIL.log")
    parser.add_argument("--sources", required=True, help="feed points of the sign-off (power_sources.toml)")
    parser.add_argument("--bumps", required=True, help="bump list: rail, pad centre and strap boxes under the pad")
    parser.add_argument("--out", help="write the table here as a reStructuredText list table")
    args = parser.parse_args()

    if args.out and os.path.exists(args.out):
        os.remove(args.out)
    problems = Problems()
    bumps = read_bumps(args.bumps, problems)
    points = read_sources(args.sources, problems)
    squares = feed_squares(points, bumps, problems)
    ir_dir = os.path.join(args.signoff, "ir")
    totals = {}
    for rail in points:
        branches = add_currents(os.path.join(ir_dir, f"{rail}.current.csv"), rail, squares, bumps, problems)
        totals[rail] = read_total(os.path.join(ir_dir, f"{rail}.log"), problems)
        print(f"read {rail}: {branches} branches, {sum(square[0] == rail for square in squares)} feed points")
    if problems:
        print(f"BUMP CURRENTS FAIL: {len(problems)} problems in the inputs")
        sys.exit(1)

    # Each rail's bumps must carry the whole current of the IR run, or some fed node was missed. The ground
    # grid is solved at 0 V, so both rails are held to the power over the supply grid's voltage.
    power = totals[next(iter(totals))][0]
    supply = max(total[1] for total in totals.values())
    expected = power / supply
    rows = [["Bump", "Rail", "x (um)", "y (um)", "Current (mA)"]]
    for number, bump in enumerate(bumps, 1):
        rows.append([number, bump["rail"], f"{bump['x']:g}", f"{bump['y']:g}", f"{bump['amps'] * 1e3:.2f}"])
    for rail in points:
        amps = sum(bump["amps"] for bump in bumps if bump["rail"] == rail)
        count = sum(bump["rail"] == rail for bump in bumps)
        rows.append([f"all {count}", rail, "", "", f"{amps * 1e3:.2f}"])
        if abs(amps - expected) > TOTAL_TOLERANCE * expected:
            problems.add(f"the bumps of {rail} carry {amps * 1e3:.2f} mA, the IR run's {power * 1e3:.1f} mW over "
                         f"{supply:g} V give {expected * 1e3:.2f} mA")
    for row in rows:
        print(f"{row[0]!s:>6}  {row[1]:4}  {row[2]:>7}  {row[3]:>7}  {row[4]:>12}")
    print(f"the IR run's total power over its supply: {power * 1e3:.1f} mW / {supply:g} V = {expected * 1e3:.2f} mA "
          f"on each rail")
    if problems:
        print(f"BUMP CURRENTS FAIL: {len(problems)} rails off the IR run's total")
        sys.exit(1)

    if args.out:
        os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write(list_table(rows, os.path.normpath(args.signoff)))
        print(f"bump currents: table written to {args.out}")
    print("BUMP CURRENTS PASS")


if __name__ == "__main__":
    main()
