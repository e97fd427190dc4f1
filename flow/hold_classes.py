#!/usr/bin/env python3
"""Hold cells of a layout by class, from the table of flow/hold_classes.tcl.

Each hold cell is put in the first class that its worst hold path at FF fits: to output ports, from input
ports, into macros, out of macros, scan links (an end at a scan input), then the functional paths between
registers by the clock branches of their two ends (two different gates, a gate and the free tree, one branch).
A cell whose chain has no timed path is counted apart. Area comes from the cells' LEF sizes and power from the
sign-off's table of instance power at the workload, where given. Any line that cannot be read stops the script.
"""
import argparse
import csv
import re
import statistics
import sys

CLASSES = [
    "to output ports",
    "from input ports",
    "into macros",
    "out of macros",
    "scan links",
    "functional, gate to gate",
    "functional, gate and free tree",
    "functional, one branch",
    "no timed path",
]

FIELDS = ["cell", "master", "chain_length", "end", "end_kind", "start", "start_kind", "scene", "slack_ps",
          "launch_ps", "capture_ps", "launch_branch", "capture_branch"]


def fail(message):
    sys.exit(f"hold_classes: {message}")


def class_of(row):
    if row["start_kind"] in ("untimed", "-") or row["end_kind"] == "none":
        return "no timed path"
    if row["end_kind"] == "port":
        return "to output ports"
    if row["start_kind"] == "port":
        return "from input ports"
    if row["end_kind"] == "macro":
        return "into macros"
    if row["start_kind"] == "macro":
        return "out of macros"
    if row["end_kind"] == "scan":
        return "scan links"
    if row["end_kind"] not in ("register", "logic", "gate") or row["start_kind"] not in ("register", "gate"):
        fail(f"{row['cell']}: ends of kinds {row['start_kind']} and {row['end_kind']} fit no class")
    launch, capture = row["launch_branch"], row["capture_branch"]
    if launch == capture:
        return "functional, one branch"
    if "free" in (launch, capture):
        return "functional, gate and free tree"
    return "functional, gate to gate"


def lef_areas(files):
    areas = {}
    for name in files:
        macro = None
        with open(name) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    areas[macro] = float(words[1]) * float(words[3].rstrip(";"))
    if not areas:
        fail("no cell sizes in the LEF files")
    return areas


def read_power(name):
    power = {}
    with open(name) as table:
        reader = csv.DictReader(table, delimiter="\t")
        for need in ("instance", "total_w", "leakage_w"):
            if need not in (reader.fieldnames or []):
                fail(f"{name}: no column {need}")
        for row in reader:
            try:
                power[row["instance"]] = (float(row["total_w"]), float(row["leakage_w"]))
            except (TypeError, ValueError):
                fail(f"{name}: unreadable line for {row.get('instance')}")
    return power


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cells", help="table of flow/hold_classes.tcl")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF files, for the cells' areas")
    parser.add_argument("--power", help="the sign-off's instance power table of the same layout")
    parser.add_argument("--expect", type=int, help="hold cells in the netlist; the table must hold as many")
    args = parser.parse_args()

    areas = lef_areas(args.lef)
    power = read_power(args.power) if args.power else None
    rows = []
    with open(args.cells) as table:
        reader = csv.DictReader(table, delimiter="\t")
        if reader.fieldnames != FIELDS:
            fail(f"{args.cells}: columns {reader.fieldnames}, not {FIELDS}")
        for row in reader:
            if None in row.values() or not re.fullmatch(r"(port_)?hold_?\d+", row["cell"] or ""):
                fail(f"{args.cells}: unreadable line {row}")
            rows.append(row)
    if args.expect is not None and len(rows) != args.expect:
        fail(f"{len(rows)} hold cells in the table, {args.expect} expected")

    by_class = {name: [] for name in CLASSES}
    for row in rows:
        by_class[class_of(row)].append(row)

    print(f"{'class':32s} {'cells':>6s} {'ends':>5s} {'area um2':>9s} {'power uW':>9s} "
          f"{'capture-launch at FF, ps':>26s} {'hold slack now, ps':>20s}")
    total_cells = total_area = total_power = 0.0
    for name in CLASSES:
        members = by_class[name]
        if not members:
            continue
        area = 0.0
        for row in members:
            if row["master"] not in areas:
                fail(f"{row['cell']}: no LEF size for {row['master']}")
            area += areas[row["master"]]
        watts = None
        if power is not None:
            watts = 0.0
            for row in members:
                if row["cell"] not in power:
                    fail(f"{row['cell']} is not in the power table")
                watts += power[row["cell"]][0]
        skews = [c - l for l, c in ((number(r["launch_ps"]), number(r["capture_ps"])) for r in members)
                 if l is not None and c is not None]
        slacks = [s for s in (number(r["slack_ps"]) for r in members) if s is not None]
        skew_text = (f"mean {statistics.mean(skews):+6.1f}, {min(skews):+6.1f} to {max(skews):+6.1f}"
                     if skews else "-")
        slack_text = f"min {min(slacks):5.1f}, median {statistics.median(slacks):5.1f}" if slacks else "-"
        power_text = f"{watts * 1e6:9.1f}" if watts is not None else f"{'-':>9s}"
        print(f"{name:32s} {len(members):6d} {len({r['end'] for r in members}):5d} {area:9.1f} {power_text} "
              f"{skew_text:>26s} {slack_text:>20s}")
        total_cells += len(members)
        total_area += area
        total_power += watts or 0.0
    power_text = f"{total_power * 1e6:9.1f}" if power is not None else f"{'-':>9s}"
    print(f"{'all':32s} {int(total_cells):6d} {'':5s} {total_area:9.1f} {power_text}")


if __name__ == "__main__":
    main()
