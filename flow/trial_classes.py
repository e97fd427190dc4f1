#!/usr/bin/env python3
"""Tables of a trial at another core period, by path class, from the reports of flow/trial_paths.tcl."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from worst_paths import (BUFFER_CELL, INVERTER_CELL, Failure, instance_of, paragraph,  # noqa: E402
                         parse_report, split_delay, unit_of)

SETUP_SCENES = ("func_ss", "bist_ss")
HOLD_SCENES = ("func_ff", "bist_ff", "shift_ff")
STAGES = {
    "placement": "placement estimates after the tree stage's repair",
    "global_route": "global routes after the routing stage's repair",
}
MACRO = re.compile(r"\.u_sram\.u_macro$")
CLOCK_GATE_CELL = re.compile(r"^ICG")
# cycle 3 of a lookup: a bank's read registers and the return choice's state through the six-bank choice to a
# lane's two return ports, and the accept back to the bank
CYCLE3_START = re.compile(r"^(bank\[\d\]\.u_bank\.output_|u_crossbar\.)")
CYCLE3_END = re.compile(r"^(lane\[\d\]\.u_lane\.return_|bank\[\d\]\.u_bank\.output_|u_crossbar\.)")


def unit(name, is_port, cell=None):
    """Unit of a start or end, with lanes and banks merged and the SRAM macros and clock gates apart."""
    if is_port:
        return "ports"
    text = unit_of(name, False)
    text = re.sub(r"^(lane|field bank) \d+$", r"\1", text)
    if MACRO.search(instance_of(name)) or MACRO.search(name):
        return f"{text} SRAM"
    if cell and CLOCK_GATE_CELL.match(cell):
        return f"{text} clock gate"
    return text


def group_of(name):
    """Register group of an instance name: the name below its unit without indices or the flop suffix."""
    base = instance_of(name)
    base = re.sub(r"\$_.*$", "", base)
    base = re.sub(r"\[\d+\]", "", base)
    return base


def end_cell(block):
    return block["rows"][-1]["cell"]


def read_paths(folder, scenes, side):
    """Every path of the scenes' reports, one per end pin, the worst where several scenes reach it."""
    ends = {}
    for scene in scenes:
        path = folder / f"{scene}_{side}.rpt"
        if path.is_file() and path.read_text().strip() == "No paths found.":
            continue
        items = parse_report(path)
        for kind, block, _ in items:
            if kind != "path":
                continue
            block["scene"] = scene
            key = block["end_pin"]
            if key not in ends or block["slack"] < ends[key]["slack"]:
                ends[key] = block
    return ends


def describe(block):
    wire, _, total = split_delay(block)
    buffers = sum(1 for _, cell in block["cells"] if BUFFER_CELL.match(cell))
    inverters = sum(1 for _, cell in block["cells"] if INVERTER_CELL.match(cell))
    logic = len(block["cells"]) - buffers - inverters
    return logic, inverters, buffers, total, 100 * wire / total if total else 0.0


def classify(block):
    start = unit(block["start_pin"], block["start_is_port"])
    end = unit(block["end_pin"], block["endpoint_note"].startswith("output port"), end_cell(block))
    return start, end


def setup_rows(ends, bar):
    classes = {}
    cycle3 = []
    for block in ends.values():
        if block["slack"] >= bar:
            raise Failure(f"{block['where']}: slack {block['slack']} at or over the bar {bar}")
        classes.setdefault(classify(block), []).append(block)
        if CYCLE3_START.match(block["startpoint"]) and CYCLE3_END.match(block["endpoint"]):
            cycle3.append(block)
    rows = []
    for (start, end), blocks in sorted(classes.items(), key=lambda item: min(b["slack"] for b in item[1])):
        rows.append(row(f"{start} to {end}", blocks))
    return rows, cycle3


def row(label, blocks):
    worst = min(blocks, key=lambda block: block["slack"])
    logic, inverters, buffers, total, wire = describe(worst)
    return [label, str(len(blocks)), str(sum(1 for block in blocks if block["slack"] < 0)),
            f"{worst['slack']:+.1f}", f"``{group_of(worst['startpoint'])}`` to ``{group_of(worst['endpoint'])}``",
            str(logic), str(inverters), str(buffers), f"{total:.1f}", f"{wire:.1f}%"]


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for cells in [header] + rows:
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" for cell in cells[1:])
    return lines + [""]


def read_summary(path):
    if not path.is_file():
        raise Failure(f"missing summary {path}")
    facts = {"worst_setup": {}, "worst_hold": {}, "leakage_uw": {}, "arrival": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        where = f"{path}:{number}"
        if fields[0] in ("period", "instances", "slvt_cells") and len(fields) == 2:
            facts[fields[0]] = float(fields[1])
        elif fields[0] in ("worst_setup", "worst_hold") and len(fields) == 3:
            facts[fields[0]][fields[1]] = float(fields[2])
        elif fields[0] == "leakage_uw" and len(fields) == 3:
            facts["leakage_uw"][fields[1]] = float(fields[2])
        elif fields[0] == "leakage_scene" and len(fields) == 2:
            facts["leakage_scene"] = fields[1]
        elif fields[0] == "arrival" and len(fields) == 5 and fields[2] in ("request", "bank"):
            facts["arrival"].append((fields[1], fields[2], fields[3], float(fields[4])))
        else:
            raise Failure(f"{where}: unparsed line: {line!r}")
    for key in ("period", "instances", "slvt_cells"):
        if key not in facts:
            raise Failure(f"{path}: no {key}")
    if set(facts["worst_setup"]) != set(SETUP_SCENES) or set(facts["worst_hold"]) != set(HOLD_SCENES):
        raise Failure(f"{path}: worst slacks missing")
    if set(facts["leakage_uw"]) != {"R", "L", "SL"}:
        raise Failure(f"{path}: leakage missing")
    return facts


def spread_rows(facts):
    rows = []
    for corner in ("ss", "ff"):
        requests = [value for c, kind, _, value in facts["arrival"] if c == corner and kind == "request"]
        banks = [value for c, kind, _, value in facts["arrival"] if c == corner and kind == "bank"]
        if not requests or len(banks) != 6:
            raise Failure(f"clock arrivals at {corner} missing")
        spread = max(max(banks) - min(requests), max(requests) - min(banks))
        rows.append([corner.upper(), f"{len(requests)}: {min(requests):.1f} to {max(requests):.1f}",
                     f"{min(banks):.1f} to {max(banks):.1f}", f"{spread:.1f}"])
    return rows


def port_rows(path, period):
    items = parse_report(path, markers=("group ",))
    rows = []
    group = None
    found = {}
    for kind, value, where in items:
        if kind == "marker":
            group = value.split()[1]
            found[group] = None
        elif group is None or found[group] is not None:
            raise Failure(f"{where}: a path outside a port group")
        else:
            found[group] = value
    for group, block in found.items():
        if block is None:
            raise Failure(f"{path}: no path for port group {group}")
        logic, inverters, buffers, total, wire = describe(block)
        rows.append([group.replace("_", " "), f"``{block['startpoint']}`` to ``{block['endpoint']}``",
                     f"{total + block['slack']:.1f}", f"{block['slack']:+.1f}",
                     str(logic), str(inverters), str(buffers), f"{total:.1f}", f"{wire:.1f}%"])
    return rows


def hold_rows(ends):
    classes = {}
    for block in ends.values():
        classes.setdefault(classify(block), []).append(block)
    rows = []
    for (start, end), blocks in sorted(classes.items(), key=lambda item: min(b["slack"] for b in item[1])):
        worst = min(blocks, key=lambda block: block["slack"])
        rows.append([f"{start} to {end}", str(len(blocks)), f"{worst['slack']:+.1f}",
                     f"``{worst['startpoint']}`` to ``{worst['endpoint']}``"])
    return rows


def read_hold_repair(path):
    if not path.is_file():
        raise Failure(f"missing hold repair record {path}")
    repaired = {}
    port_cells = []
    cells = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if fields[0] == "repaired_hold" and len(fields) == 3:
            repaired[fields[1]] = float(fields[2])
        elif fields[0] in ("hold_cell", "port_hold_cell") and len(fields) == 4:
            (port_cells if fields[0] == "port_hold_cell" else cells).append((fields[1], fields[2], fields[3]))
        else:
            raise Failure(f"{path}:{number}: unparsed line: {line!r}")
    if set(repaired) != set(HOLD_SCENES):
        raise Failure(f"{path}: repaired hold slacks missing")
    return repaired, port_cells, cells


def port_table(cells):
    ports = {}
    for _, _, names in cells:
        for name in names.split(","):
            key = re.sub(r"\[\d+\]", "[*]", name)
            ports[key] = ports.get(key, 0) + 1
    return table(["Input ports", "Cells on their paths"], [[f"``{name}``", str(count)] for name, count in
                                                           sorted(ports.items())])


def setup_time(block):
    for item in block["items"]:
        if item["kind"] == "event" and item["text"] == "library setup time":
            return -item["numbers"][0]
    return None


def uncertainty(block):
    for item in block["items"]:
        if item["kind"] == "event" and item["text"] == "clock uncertainty":
            return -item["numbers"][0]
    return None


# The data budget of an end: the period less the setup uncertainty, the end's own setup time and the margin,
# with the start and end clock arrivals equal.
def budget_paragraph(ends, period, bar):
    kinds = {"SRAM pins": [], "flip-flops": []}
    margins = set()
    for block in ends.values():
        setup = setup_time(block)
        if setup is None:
            continue
        margins.add(uncertainty(block))
        name = instance_of(block["end_pin"])
        if MACRO.search(name):
            kinds["SRAM pins"].append(setup)
        elif not CLOCK_GATE_CELL.match(end_cell(block)):
            kinds["flip-flops"].append(setup)
    if not margins:
        return []
    if len(margins) != 1 or None in margins:
        raise Failure(f"clock uncertainty of the setup ends is {sorted(margins, key=str)}, not one value")
    held = margins.pop()
    parts = []
    for kind, values in kinds.items():
        if not values:
            continue
        values.sort()
        median = values[len(values) // 2]
        parts.append(f"{kind}: setup {values[0]:.1f} to {values[-1]:.1f} ps (median {median:.1f}), so a budget of "
                     f"{period - held - median - bar:.0f} ps of data from the start's clock pin")
    if not parts:
        return []
    return paragraph(f"Budgets from the ends above: period {period:.0f} ps less {held:.0f} ps of uncertainty, the "
                     f"end's setup time in the sign-off's libraries and the +{bar:.0f} ps margin, with equal clock "
                     f"arrivals at start and end. " + "; ".join(parts) + ".")


def stage_section(folder, stage, bar):
    facts = read_summary(folder / "summary.txt")
    out = []
    ends = read_paths(folder, SETUP_SCENES, "max")
    rows, cycle3 = setup_rows(ends, bar)
    under = len(ends)
    negative = sum(1 for block in ends.values() if block["slack"] < 0)
    worst = min(facts["worst_setup"].values())
    leakage = sum(facts["leakage_uw"].values())
    out += paragraph(
        f"On {STAGES[stage]}: worst setup at SS {facts['worst_setup']['func_ss']:+.1f} ps in ``func`` and "
        f"{facts['worst_setup']['bist_ss']:+.1f} ps in ``bist``; {under} endpoints under +{bar:.0f} ps and "
        f"{negative} under 0 ps. SLVT cells {facts['slvt_cells']:.0f} of {facts['instances']:.0f} instances "
        f"({100 * facts['slvt_cells'] / facts['instances']:.2f}%). Leakage of the cells at SS "
        f"({leakage:.1f} uW: RVT {facts['leakage_uw']['R']:.1f}, LVT {facts['leakage_uw']['L']:.1f}, SLVT "
        f"{facts['leakage_uw']['SL']:.1f}). Hold at FF before repair: "
        + ", ".join(f"``{scene.split('_')[0]}`` {facts['worst_hold'][scene]:+.1f} ps" for scene in HOLD_SCENES)
        + ".")
    out += budget_paragraph(ends, facts["period"], bar)
    header = ["Class (start to end)", f"Ends under +{bar:.0f} ps", "Ends under 0 ps", "Worst slack (ps)",
              "Worst path (register groups)", "Logic cells", "Inverters", "Buffers", "Data delay (ps)",
              "Wire share"]
    if rows:
        out += table(header, rows)
    else:
        out += paragraph(f"No endpoint is under +{bar:.0f} ps.")
    if cycle3:
        out += paragraph("Cycle 3 of the lookup, from the banks' read registers and the return choice's state to "
                         "the lanes' return ports, the return choice and the banks' own read registers (these ends "
                         "are also in the rows above):")
        out += table(header, [row("cycle 3", cycle3)])
    else:
        out += paragraph(f"Cycle 3 of the lookup, from the banks' read registers and the return choice's state "
                         f"to the lanes' return ports, the return choice and the banks' own read registers, has no "
                         f"endpoint under +{bar:.0f} ps.")
    out += paragraph("Clock arrival (ps) at the lanes' request registers and the banks' macro clock pins, "
                     "and the largest difference between a request register and a bank:")
    out += table(["Corner", "Request registers", "Bank clock pins", "Spread"], spread_rows(facts))
    out += paragraph("Worst port paths in ``func`` at SS. The time inside the block is the path's data delay "
                     "and its slack together: what the port budget, the clock's arrival and the end's setup "
                     "leave to the block's own logic and wires:")
    out += table(["Ports", "Path", "Time inside the block (ps)", "Slack (ps)", "Logic cells", "Inverters", "Buffers",
                  "Data delay (ps)", "Wire share"], port_rows(folder / "ports_max.rpt", facts["period"]))
    holds = read_paths(folder, HOLD_SCENES, "min")
    if holds:
        out += paragraph(f"Hold ends under 0 ps at FF before repair, by class ({len(holds)} ends):")
        out += table(["Class (start to end)", "Ends", "Worst slack (ps)", "Worst path"], hold_rows(holds))
    else:
        out += paragraph("No hold end under 0 ps at FF before repair.")
    return out, facts, worst


def record(arguments):
    bar = arguments.bar
    title = arguments.title
    out = [title, "=" * len(title), ""]
    out += paragraph(
        f"Generated by ``make trial-record`` (``flow/trial_classes.py``) from the reports of "
        f"``flow/trial_paths.tcl`` on each trial's tree stage and repaired global routes. Do not edit it by hand. Commit of the flow and "
        f"sources: {arguments.commit}.")
    out += paragraph(
        "A class is the unit of the path's start and the unit of its end, lanes and banks each counted as one "
        "unit, with SRAM macro pins and clock gate enables apart. Each endpoint counts once, in its worst mode. "
        "The worst path of a class gives its register groups (names without indices), the logic cells between "
        "start and end with inverters and buffers apart, the data delay from the start's clock pin or the input's "
        "external delay to the end pin, and the share of that delay spent on wires.")
    for entry in arguments.trial:
        folder, label = entry.split(":", 1)
        folder = Path(folder)
        heading = f"Run ``{label}``"
        out += [heading, "-" * len(heading), ""]
        for stage in STAGES:
            if not (folder / stage).is_dir():
                continue
            sub = STAGES[stage][0].upper() + STAGES[stage][1:]
            out += [sub, "~" * len(sub), ""]
            section, _, _ = stage_section(folder / stage, stage, bar)
            out += section
        repaired, port_cells, cells = read_hold_repair(folder / "global_route" / "hold_repair.txt")
        heading = "Delay cells on input ends and hold repair on global routes"
        out += [heading, "~" * len(heading), ""]
        out += paragraph(
            f"The routing stage put {len(port_cells)} delay cells at the ends of paths from input ports whose hold "
            f"slack was under its port margin, before its global routes were taken again.")
        if port_cells:
            out += port_table(port_cells)
        from_ports = [cell for cell in cells if cell[2] != "registers"]
        out += paragraph(
            f"Hold repair to the ECO stage's margin on these global routes then added {len(cells)} cells, "
            f"{len(from_ports)} of them on paths from input ports; after it hold at FF "
            + ", ".join(f"``{scene.split('_')[0]}`` {repaired[scene]:+.1f} ps" for scene in HOLD_SCENES) + ".")
        if from_ports:
            out += port_table(from_ports)
    Path(arguments.out).write_text("\n".join(out).rstrip("\n") + "\n")
    print(f"wrote {arguments.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--trial", action="append", required=True, help="FOLDER:LABEL of a trial's reports")
    parser.add_argument("--bar", type=float, default=20.0, help="setup margin in ps")
    parser.add_argument("--title", default="Trials at another core period, by path class")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        record(arguments)
    except Failure as failure:
        print(f"trial classes: FAIL: {failure}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
