#!/usr/bin/env python3

import argparse
import re
import sys
import textwrap
from pathlib import Path

SIDES = {"setup": "max", "hold": "min"}

UNITS = {
    "u_crossbar": "crossbar",
    "u_buffer": "trajectory buffer",
    "u_layer": "layer unit",
    "u_egress": "egress",
    "u_ingest": "ingest",
    "u_ring": "ring node",
    "u_sync": "config sync",
    "u_bist": "BIST",
    "u_core_reset": "core reset synchronizer",
    "u_ring_reset": "ring reset synchronizer",
}
ARRAYS = {"lane": "lane", "bank": "field bank"}

EVENTS = re.compile(
    r"clock \S+ \((rise|fall) edge\)|clock source latency|clock network delay \((propagated|ideal)\)|"
    r"input external delay|output external delay|clock uncertainty|clock reconvergence pessimism|"
    r"library (setup|hold) time|clock gating (setup|hold) time|max_delay|min_delay|"
    r"data arrival time|data required time|slack \((MET|VIOLATED)\)"
)
NUMBER = r"-?\d+\.\d+"
ROW = re.compile(rf"^((?:\s+(?:\d+|{NUMBER}))+)\s+([\^v])\s+(\S+)\s+\(([^()]+)\)$")
EVENT = re.compile(rf"^((?:\s+{NUMBER}){{1,2}})\s+(?:([\^v])\s+)?(\S.*)$")
BUFFER_CELL = re.compile(r"^(BUF|HB\d)x")
INVERTER_CELL = re.compile(r"^INVx")


class Failure(Exception):
    pass


def read_lines(path):
    if not path.is_file():
        raise Failure(f"missing report {path}")
    return path.read_text().split("\n")


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


# report parsing
# Every line of a report must be understood. Lines that begin with one of the markers are the script's own and
# come back between the paths.
def parse_report(path, markers=()):
    lines = read_lines(path)
    items = []
    path_block = None
    pending = None
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        stripped = line.strip()
        if any(line.startswith(marker) for marker in markers):
            items.append(("marker", line, where))
            path_block = None
            continue
        if stripped.startswith("Startpoint:") or stripped.startswith("Endpoint:"):
            key, _, rest = stripped.partition(": ")
            name, _, note = rest.partition(" ")
            if key == "Startpoint":
                path_block = {"where": where, "items": [], "group": None, "type": None, "slack": None}
                items.append(("path", path_block, where))
            elif path_block is None:
                raise Failure(f"{where}: endpoint without a startpoint")
            path_block[key.lower()] = name
            path_block[key.lower() + "_note"] = note.strip("()")
            pending = key.lower()
            continue
        if path_block is None:
            if stripped == "" or re.match(r"^\[WARNING STA-\d+\] ", stripped):
                continue
            raise Failure(f"{where}: unparsed line outside a path: {line!r}")
        if pending and re.match(r"^\s+\(.*\)$", line):
            path_block[pending + "_note"] = stripped.strip("()")
            pending = None
            continue
        pending = None
        if stripped == "" or re.match(r"^-+$", stripped):
            continue
        if stripped.startswith("Path Group: "):
            path_block["group"] = stripped[len("Path Group: "):]
        elif stripped.startswith("Path Type: "):
            path_block["type"] = stripped[len("Path Type: "):]
            if path_block["type"] not in ("max", "min"):
                raise Failure(f"{where}: unknown path type {path_block['type']!r}")
        elif re.match(r"^(Mode|Corner): \S+$", stripped):
            continue
        elif stripped.split() == ["Fanout", "Cap", "Slew", "Delay", "Time", "Description"]:
            continue
        elif match := ROW.match(line):
            numbers = [float(value) for value in match.group(1).split()]
            pin, cell = match.group(3), match.group(4)
            path_block["items"].append({
                "kind": "row", "pin": pin, "cell": cell, "time": numbers[-1],
                "delay": numbers[-2] if len(numbers) >= 2 else 0.0, "where": where})
        elif (match := EVENT.match(line)) and EVENTS.fullmatch(match.group(3)):
            numbers = [float(value) for value in match.group(1).split()]
            text = match.group(3)
            path_block["items"].append({"kind": "event", "text": text, "numbers": numbers, "where": where})
            if text.startswith("slack"):
                path_block["slack"] = numbers[-1]
        else:
            raise Failure(f"{where}: unparsed line: {line!r}")
    for kind, block, where in items:
        if kind == "path":
            for key in ("endpoint", "group", "type", "slack"):
                if block.get(key) is None:
                    raise Failure(f"{where}: path without {key}")
            data_path(block)
    return items


# start, data rows, start and end pins
def data_path(block):
    launch = []
    for item in block["items"]:
        if item["kind"] == "event" and item["text"] == "data arrival time":
            break
        launch.append(item)
    else:
        raise Failure(f"{block['where']}: path without a data arrival time")
    block["arrival"] = item["numbers"][-1]
    start = block["startpoint"]
    if block["startpoint_note"].startswith("input port"):
        external = [index for index, item in enumerate(launch)
                    if item["kind"] == "event" and item["text"] == "input external delay"]
        if not external:
            raise Failure(f"{block['where']}: input port {start} without an input external delay")
        origin_index = external[-1]
        origin_time = launch[origin_index]["numbers"][-1]
        rows = launch[origin_index + 1:]
        if not rows or rows[0]["kind"] != "row" or rows[0]["pin"] != start or rows[0]["cell"] != "in":
            raise Failure(f"{block['where']}: the path does not begin at port {start}")
        block["start_pin"] = start
        block["start_is_port"] = True
    else:
        found = [index for index, item in enumerate(launch)
                 if item["kind"] == "row" and instance_of(item["pin"]) == start]
        if not found:
            raise Failure(f"{block['where']}: no row of the start {start}")
        origin_index = found[0]
        origin_time = launch[origin_index]["time"]
        rows = launch[origin_index + 1:]
        if not rows or rows[0]["kind"] != "row" or instance_of(rows[0]["pin"]) != start:
            raise Failure(f"{block['where']}: the start {start} has no output row")
        block["start_pin"] = rows[0]["pin"]
        block["start_is_port"] = False
    if any(item["kind"] != "row" for item in rows):
        raise Failure(f"{block['where']}: an event inside the data path")
    end = rows[-1]["pin"]
    if instance_of(end) != block["endpoint"] and end != block["endpoint"]:
        raise Failure(f"{block['where']}: the data path ends at {end}, not at {block['endpoint']}")
    block["end_pin"] = end
    block["origin"] = origin_time
    block["rows"] = rows
    # cells between start and end, each once
    cells = []
    for row in rows[:-1]:
        name = instance_of(row["pin"])
        if name == start or row["cell"] in ("in", "out"):
            continue
        if not cells or cells[-1][0] != name:
            cells.append((name, row["cell"]))
    block["cells"] = cells


# A row of the same instance as the row above is a cell arc, any other row the net from the driver above to
# that pin. The first row is the start's own arc: clock to output, or the driving cell of an input port.
def split_delay(block):
    wire = cell = 0.0
    previous = None
    for index, row in enumerate(block["rows"]):
        name = instance_of(row["pin"])
        if index == 0 or name == previous:
            cell += row["delay"]
        else:
            wire += row["delay"]
        previous = name
    total = block["arrival"] - block["origin"]
    if abs(wire + cell - total) > 0.01 * (len(block["rows"]) + 1):
        raise Failure(f"{block['where']}: wire {wire:.2f} and cell {cell:.2f} ps do not add up to {total:.2f} ps")
    return wire, cell, total


# sign-off facts
# An endpoint has a slack in each path group that reaches it, and is ranked by the lowest.
def read_slacks(path, side):
    if not path.is_file():
        raise Failure(f"missing report {path}")
    ends = {}
    worst = None
    ended = False
    with path.open() as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min"):
                    raise Failure(f"{path}:{number}: unparsed slack line: {line!r}")
                if fields[1] != side:
                    continue
                try:
                    slack = float(fields[4])
                except ValueError:
                    raise Failure(f"{path}:{number}: unparsed slack line: {line!r}")
                ends.setdefault(fields[5], []).append((slack, fields[6]))
            elif fields[0] == "worst" and len(fields) == 3 and fields[1] == side:
                worst = float(fields[2])
            elif fields[0] == "end":
                ended = True
    if not ended:
        raise Failure(f"{path}: the table has no end line, so it was cut short")
    if worst is None or not ends:
        raise Failure(f"{path}: no {side} slacks")
    ends = {end: sorted(found) for end, found in ends.items()}
    lowest = min(found[0][0] for found in ends.values())
    if abs(lowest - worst) > 1e-6:
        raise Failure(f"{path}: worst {side} slack {worst} is not the lowest endpoint slack {lowest}")
    return ends, worst


def signoff_paths(signoff, mode, corner, check):
    folder = Path(signoff) / "timing" / mode / corner
    items = parse_report(folder / f"{check}.rpt")
    paths = [block for kind, block, _ in items if kind == "path"]
    if not paths:
        raise Failure(f"{folder / (check + '.rpt')}: no paths")
    for block in paths:
        if block["type"] != SIDES[check]:
            raise Failure(f"{block['where']}: a {block['type']} path in the {check} report")
    return folder, paths


def select(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for mode in arguments.modes:
        for check, corner, count in (("setup", arguments.setup_corner, arguments.setup_count),
                                     ("hold", arguments.hold_corner, arguments.hold_count)):
            side = SIDES[check]
            folder, paths = signoff_paths(arguments.signoff, mode, corner, check)
            ends, worst = read_slacks(folder / "sta.tsv", side)

            # the report's slacks are the table's, to the report's 0.1 ps
            for block in paths:
                key = block["end_pin"]
                if key not in ends:
                    raise Failure(f"{block['where']}: endpoint {key} is not in the slack table")
                if not any(abs(slack - block["slack"]) < 0.00006 for slack, _ in ends[key]):
                    raise Failure(f"{block['where']}: slack {block['slack']} is not in the table for {key}")
            reported = min(block["slack"] for block in paths)
            if abs(reported - worst) > 0.00006:
                raise Failure(f"{folder}: worst {check} slack {reported} in the report, {worst} in the table")

            ranked = sorted(ends.items(), key=lambda entry: (entry[1][0][0], entry[0]))[:count]
            with open(out / f"{mode}_{corner}_{side}.ends", "w") as listing:
                for rank, (end, ((slack, start), *_)) in enumerate(ranked, 1):
                    listing.write(f"{rank}\t{slack:.6f}\t{start}\t{end}\n")
            print(f"{mode} {corner} {check}: worst {worst * 1000:+.1f} ps, {len(ranked)} of {len(ends)} endpoints")


# record
def unit_of(name, is_port):
    if is_port:
        return f"port {name}"
    head = re.split(r"[./]", name, maxsplit=1)[0]
    if head in UNITS:
        return UNITS[head]
    match = re.fullmatch(r"(\w+)\[(\d+)\]", head)
    if match and match.group(1) in ARRAYS:
        return f"{ARRAYS[match.group(1)]} {match.group(2)}"
    if "." not in name and "/" in name:
        return "top level"
    raise Failure(f"no unit known for {name}")


def router_paths(paths_dir, mode, corner, side, ends):
    path = Path(paths_dir) / f"{mode}_{corner}_{side}.rpt"
    items = parse_report(path, markers=("path ", "worst "))
    if not items or items[0][0] != "marker" or not items[0][1].startswith("worst "):
        raise Failure(f"{path}: no worst slack line")
    worst = float(items[0][1].split()[2])
    found = {}
    rank = None
    for kind, value, where in items[1:]:
        if kind == "marker":
            if not re.fullmatch(r"path \d+", value):
                raise Failure(f"{where}: unparsed line: {value!r}")
            rank = int(value.split()[1])
            if rank in found:
                raise Failure(f"{where}: path {rank} twice")
            found[rank] = None
        else:
            if rank is None or found[rank] is not None:
                raise Failure(f"{where}: a path the script did not ask for")
            found[rank] = value
    for rank, slack, start, end in ends:
        if found.get(rank) is None:
            raise Failure(f"{path}: the router found no path {rank} ({start} to {end})")
        block = found[rank]
        if block["start_pin"] != start or block["end_pin"] != end:
            raise Failure(f"{block['where']}: path {rank} runs from {block['start_pin']} to {block['end_pin']}, "
                          f"not from {start} to {end}")
    return worst, found


def read_ends(path):
    if not path.is_file():
        raise Failure(f"missing endpoint list {path}")
    ends = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit():
            raise Failure(f"{path}:{number}: unparsed line: {line!r}")
        ends.append((int(fields[0]), float(fields[1]), fields[2], fields[3]))
    return ends


def table(rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    header = ["Rank", "Start unit", "End unit", "Start", "End", "Sign-off slack (ps)", "Router slack (ps)",
              "Logic cells", "Inverters", "Buffers", "Data delay (ps)", "Wire share"]
    for cells in [header] + rows:
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" for cell in cells[1:])
    return lines


def record(arguments):
    title = "Worst paths of the final layout"
    out = [title, "=" * len(title), ""]
    out += paragraph(
        f"Generated by ``make worst-paths`` (``flow/worst_paths.py`` with ``flow/worst_paths.tcl``) from the "
        f"final layout and the sign-off timing of run ``{arguments.run}`` (commit {arguments.commit}). Do not "
        f"edit it by hand.")
    out += paragraph(
        f"Paths are ranked by the sign-off's slack, one path to each endpoint: the {arguments.setup_count} worst "
        f"setup paths at {arguments.setup_corner} and the {arguments.hold_count} worst hold paths at "
        f"{arguments.hold_corner} in each mode. The sign-off's reports do not split wire from cell delay, so "
        f"each path is timed again by the router's timer on the final layout with the layout's own extraction, "
        f"from the same start pin to the same end pin. Depth, data delay and wire share are the router's, and "
        f"the slacks of both timers are given.")
    out += paragraph(
        "Logic cells are the cells between the start and the end, with inverters and buffers counted apart. "
        "The data delay runs from the start register's clock pin, or from the input port's external delay, to "
        "the end pin. The wire share is the part of it spent on the nets, from each driver to the next pin. The "
        "unit of a start or end is the RTL instance that holds its register.")
    for mode in arguments.modes:
        heading = f"Mode ``{mode}``"
        out += [heading, "-" * len(heading), ""]
        for check, corner in (("setup", arguments.setup_corner), ("hold", arguments.hold_corner)):
            side = SIDES[check]
            ends = read_ends(Path(arguments.paths) / f"{mode}_{corner}_{side}.ends")
            router_worst, found = router_paths(arguments.paths, mode, corner, side, ends)
            _, signoff_list = signoff_paths(arguments.signoff, mode, corner, check)
            signoff_cells = {(block["start_pin"], block["end_pin"]): block["cells"] for block in signoff_list}

            rows = []
            offsets = []
            compared = same = 0
            for rank, slack, start, end in ends:
                block = found[rank]
                wire, _, total = split_delay(block)
                buffers = sum(1 for _, cell in block["cells"] if BUFFER_CELL.match(cell))
                inverters = sum(1 for _, cell in block["cells"] if INVERTER_CELL.match(cell))
                logic = len(block["cells"]) - buffers - inverters
                offsets.append(block["slack"] - slack * 1000)
                if (start, end) in signoff_cells:
                    compared += 1
                    same += signoff_cells[(start, end)] == block["cells"]
                rows.append([
                    str(rank), unit_of(start, block["start_is_port"]),
                    unit_of(end, block["endpoint_note"].startswith("output port")),
                    f"``{start}``", f"``{end}``", f"{slack * 1000:+.1f}", f"{block['slack']:+.1f}",
                    str(logic), str(inverters), str(buffers), f"{total:.1f}", f"{100 * wire / total:.1f}%"])

            label = f"{check.capitalize()} at {corner}"
            out += [label, "~" * len(label), ""]
            out += paragraph(
                f"Worst {check} slack of the mode: {ends[0][1] * 1000:+.1f} ps by the sign-off and "
                f"{router_worst:+.1f} ps by the router's timer, whose worst path need not be the sign-off's. On "
                f"the paths below, the router's slack differs from the sign-off's by {min(offsets):+.1f} to "
                f"{max(offsets):+.1f} ps. Of these paths, {compared} are also in the sign-off's own report, "
                f"and {same} of those run through the same cells there.")
            out += table(rows)
            out.append("")
    Path(arguments.out).write_text("\n".join(out).rstrip("\n") + "\n")
    print(f"wrote {arguments.out}")


def paragraph(text):
    return textwrap.wrap(text, width=116, break_long_words=False, break_on_hyphens=False) + [""]


def main():
    parser = argparse.ArgumentParser(description="worst setup and hold paths of the final layout")
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("select", "record"):
        command = commands.add_parser(name)
        command.add_argument("--signoff", required=True, help="sign-off output folder of the block")
        command.add_argument("--modes", nargs="+", default=["func", "bist"])
        command.add_argument("--setup-corner", default="SS")
        command.add_argument("--setup-count", type=int, default=10)
        command.add_argument("--hold-corner", default="FF")
        command.add_argument("--hold-count", type=int, default=5)
    commands.choices["select"].add_argument("--out", required=True, help="folder of the endpoint lists")
    commands.choices["record"].add_argument("--paths", required=True, help="folder of the router's reports")
    commands.choices["record"].add_argument("--run", required=True)
    commands.choices["record"].add_argument("--commit", required=True)
    commands.choices["record"].add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        select(arguments) if arguments.command == "select" else record(arguments)
    except Failure as failure:
        print(f"worst paths: FAIL: {failure}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
