#!/usr/bin/env python3
"""Windows of the die that the sign-off's DRC runs judged, and their union over several runs."""

import argparse
import glob
import json
import math
import os
import re
import sys

import klayout.db as db

SMALL_UM = 2.0

WINDOW_UM = 10.0


def die_size(def_file):
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                x0, y0, x1, y1 = (int(value) for value in match.groups())
                return (x1 - x0) / units, (y1 - y0) / units
    sys.exit(f"no DIEAREA in {def_file}")


def window_of(gds, columns, rows, width, height):
    """(window, count). The die is cut evenly into columns x rows windows, and a window's layout holds every
    shape near the window, whole, and the nearest tap cell. Most of its small shapes lie inside the window,
    so the window is the one that holds the most of them."""
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    small = SMALL_UM / layout.dbu
    pitch_x = width / columns
    pitch_y = height / rows
    counts = {}
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            box = shape.bbox()
            if box.width() > small or box.height() > small:
                continue
            centre = box.center()
            window = (int(centre.x * layout.dbu / pitch_x), int(centre.y * layout.dbu / pitch_y))
            counts[window] = counts.get(window, 0) + 1
    if not counts:
        sys.exit(f"{gds}: the window's layout has no small shape")
    window = max(counts, key=counts.get)
    if not (0 <= window[0] < columns and 0 <= window[1] < rows):
        sys.exit(f"{gds}: window {window} lies outside the die")
    return window, counts[window]


def windows_of(run, columns, rows, width, height):
    """The windows of a run's layouts. A window that is almost empty, over a macro or in the notch, holds
    little more than its tap, which can point at a neighbour; where two layouts point at one window, the one
    with fewer shapes there is left out of the count."""
    layouts = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
    best = {}
    for gds in layouts:
        window, count = window_of(gds, columns, rows, width, height)
        if window not in best or best[window] < count:
            best[window] = count
    return layouts, set(best), len(layouts) - len(best)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off output folders, each with drc/ and report.json")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out")
    args = parser.parse_args()

    width, height = die_size(args.def_file)
    columns = math.ceil(width / WINDOW_UM)
    rows = math.ceil(height / WINDOW_UM)
    total = columns * rows

    lines = []
    union = set()
    for run in args.runs:
        report_file = os.path.join(run, "report.json")
        if not os.path.isfile(report_file):
            sys.exit(f"{run}: no report.json")
        with open(report_file) as handle:
            drc = json.load(handle)["checks"].get("drc")
        if not drc or drc.get("status") not in ("pass", "fail"):
            sys.exit(f"{run}: the drc check did not run to a verdict")
        notes = " ".join(drc.get("notes", []))
        judged = re.search(r"ran on (\d+) of the die's (\d+) windows", notes)
        if not judged:
            sys.exit(f"{run}: the drc notes give no window count")
        if int(judged.group(2)) != total:
            sys.exit(f"{run}: the die has {judged.group(2)} windows there and {total} here")
        layouts, cells, open_layouts = windows_of(run, columns, rows, width, height)
        if len(layouts) != int(judged.group(1)):
            sys.exit(f"{run}: {len(layouts)} window layouts for {judged.group(1)} judged windows")
        failed = [item["name"] for item in drc.get("items", []) if item.get("status") != "pass"]
        new = len(cells - union)
        union |= cells
        lines.append(f"{os.path.basename(os.path.normpath(run))}: drc {drc['status']}, {len(cells)} windows, {new} new, "
                     f"{len(union)} of {total} so far"
                     + (f", {open_layouts} layouts not placed and not counted" if open_layouts else "") + (f"; failed {', '.join(failed)}" if failed else ""))
    lines.append(f"windows judged: {len(union)} of {total} ({100.0 * len(union) / total:.1f}%)")
    lines.append("not judged: " + " ".join(f"{c},{r}" for r in range(rows) for c in range(columns)
                                            if (c, r) not in union))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
