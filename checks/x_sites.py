#!/usr/bin/env python3
"""Places where the RTL can give x, and a proof that no such x reaches a register, macro pin or output."""

import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

SOLVED = "SAT solving finished - no model found."
FOUND = "SAT solving finished - model found:"
SELECT = re.compile(r"\w\[.*[A-Za-z_].*\]$")
X_LITERAL = re.compile(r"'[sS]?[bBoOdDhH]?[0-9a-fA-F_]*[xXzZ?]|\b(unique|priority)\b")


def fail(message):
    print(f"x sites: {message}", file=sys.stderr)
    sys.exit(1)


def read_netlist(path, top):
    try:
        with open(path) as handle:
            design = json.load(handle)
        module = design["modules"][top]
        cells, ports = module["cells"], module["ports"]
        module["netnames"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read the netlist {path}: {error!r}")
    if not cells or not any(port["direction"] == "output" for port in ports.values()):
        fail(f"{path} has no cells or no outputs in {top}")
    return design, module


def place(cell):
    """file:line, the text of the expression the cell was built from, and the source of all its places"""
    places = re.findall(r"([^|:]+):(\d+)\.(\d+)-(\d+)\.(\d+)", cell["attributes"].get("src", ""))
    if not places:
        return "unknown", "", ""
    path, line, column, end_line, end_column = places[0]
    if not os.path.isfile(path):
        return f"{path}:{line}", "", ""
    with open(path) as handle:
        source = handle.read().splitlines()
    text = source[int(line) - 1][int(column) - 1:int(end_column) - 1 if end_line == line else None]
    span = " ".join(" ".join(source[int(first) - 1:int(last)])
                    for name, first, _, last, _ in places if name == path)
    return f"{path}:{line}", " ".join(text.split()), span


def find_sites(cells):
    """an x that a cell can pass on: a select that can pass an array's end, an x written in the source, or
    the front end's x for a branch that assigns no value"""
    sites = defaultdict(lambda: {"cells": [], "outputs": [], "text": ""})
    for name, cell in cells.items():
        inputs = [pin for pin, way in cell["port_directions"].items() if way == "input"]
        has_x = [pin for pin in inputs if "x" in cell["connections"][pin]]
        if not has_x and cell["type"] != "$shiftx":
            continue
        where, text, span = place(cell)
        if cell["type"] in ("$shiftx", "$bmux") or SELECT.search(text):
            kind = "index"
        elif X_LITERAL.search(span):
            kind = "x literal"
        else:
            kind = "unassigned"
        site = sites[(kind, where)]
        site["cells"].append(name)
        site["outputs"] += [bit for bit in cell["connections"]["Y"] if isinstance(bit, int)]
        site["text"] = site["text"] or text
    return sites


def line_number(key):
    kind, where = key
    path, _, line = where.partition(":")
    return (kind, path, int(line) if line.isdigit() else 0)


def run_queries(module, design, top, sites, yosys, out):
    """one SAT query for all compare points, then one for the output of each site"""
    points, seen = [], set()
    for name, port in module["ports"].items():
        if port["direction"] == "output":
            for index, bit in enumerate(port["bits"]):
                if isinstance(bit, int) and bit not in seen:
                    points.append((name, index, bit))
                    seen.add(bit)
    module["netnames"]["x_compare_points"] = {"hide_name": 0, "bits": [bit for _, _, bit in points],
                                             "attributes": {}}
    queries = [("compare points", "sat -timeout 600 -set-def-inputs -set-any-undef x_compare_points "
                                  "-show x_compare_points")]
    for number, (key, site) in enumerate(sorted(sites.items(), key=lambda item: line_number(item[0]))):
        wire = f"x_site_{number}"
        module["netnames"][wire] = {"hide_name": 0, "bits": site["outputs"], "attributes": {}}
        queries.append((key, f"sat -timeout 600 -set-def-inputs -set-any-undef {wire} w:{wire} %ci*"))

    marked = os.path.join(out, "marked.json")
    with open(marked, "w") as handle:
        json.dump(design, handle)
    script = os.path.join(out, "queries.ys")
    with open(script, "w") as handle:
        handle.write(f"read_json {marked}\nhierarchy -top {top}\n")
        for number, (_, command) in enumerate(queries):
            handle.write(f"log x-sites query {number}\n{command}\n")
    log = os.path.join(out, "queries.log")
    result = subprocess.run([yosys, "-q", "-l", log, "-s", script], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"the SAT queries stopped: {(result.stderr or result.stdout).strip()[-400:]}")

    answers, model, current = {}, "", None
    with open(log) as handle:
        for line in handle:
            marker = re.match(r"x-sites query (\d+)$", line.strip())
            if marker:
                current = int(marker.group(1))
            elif line.strip() in (SOLVED, FOUND) and current is not None:
                answers[current] = line.strip() == FOUND
            elif current == 0 and re.match(r"\s*\\x_compare_points\s", line):
                model = line.split()[-1]
    if len(answers) != len(queries):
        fail(f"{len(queries) - len(answers)} of {len(queries)} SAT queries gave no answer (see {log})")
    reached = [f"{name}[{index}]" for (name, index, _), value in zip(points, reversed(model)) if value == "x"]
    if answers[0] and not reached:
        fail(f"the query of the compare points found a model that shows no x (see {log})")
    gives_x = {key: answers[number] for number, (key, _) in enumerate(queries) if number}
    return reached, gives_x


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat JSON netlist with registers and boxes cut into ports")
    parser.add_argument("--top", required=True)
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--out", required=True, help="folder for the queries, their log and the report")
    args = parser.parse_args()

    design, module = read_netlist(args.netlist, args.top)
    os.makedirs(args.out, exist_ok=True)
    sites = find_sites(module["cells"])
    reached, gives_x = run_queries(module, design, args.top, sites, args.yosys, args.out)

    rows = [("kind", "place", "cells", "x at the cell", "expression")]
    for key, site in sorted(sites.items(), key=lambda item: line_number(item[0])):
        rows.append((key[0], key[1], str(len(site["cells"])), "yes" if gives_x[key] else "no", site["text"][:70]))
    widths = [max(len(row[column]) for row in rows) for column in range(4)]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)) + "  " + row[4] for row in rows]
    for kind in ("index", "x literal", "unassigned"):
        keys = [key for key in sites if key[0] == kind]
        lines.append(f"{kind}: {len(keys)} sites, {sum(gives_x[key] for key in keys)} of them can give x")
    lines.append(f"compare point bits that can take an x: {len(reached)}")
    lines += [f"x reaches {point}" for point in reached[:40]]
    report = "\n".join(lines)
    with open(os.path.join(args.out, "x_sites.txt"), "w") as handle:
        handle.write(report + "\n")
    print(report)
    if reached:
        fail(f"an x of the RTL reaches {len(reached)} compare point bits")
    print("X SITES PASS")


if __name__ == "__main__":
    main()
