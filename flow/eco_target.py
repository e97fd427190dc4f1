#!/usr/bin/env python3
"""Writes the netlist that the ECO stage patches a routed layout towards: the new synthesis, with the
layout's scan registers and chains, and each new register stitched in behind a register of its own clock gate.
"""

import argparse
import fnmatch
import os
import re
import sys

INSTANCE = re.compile(r"^  (\w+) (\\\S+ |[A-Za-z_][\w$]*) ?\(\n(.*?)\n  \);\n", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)")
CHAIN_HEADER = re.compile(r"^chain\s+(\d+)\s+(\w+)\s+(\d+)\s+(scan_in\[\d+\])\s+(scan_out\[\d+\])\s*$")
LAYOUT_REGISTER = re.compile(r"^ (SDFH\w+) (\\\S+ |[A-Za-z_][\w$]*) ?\(")


def fail(message):
    print(f"eco target: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            header = CHAIN_HEADER.match(line)
            if header:
                chains.append({"header": list(header.groups()), "registers": []})
            elif line[0].isspace() and chains:
                chains[-1]["registers"].append(plain(line))
            else:
                fail(f"{path}: cannot read '{line.rstrip()}'")
    if not chains:
        fail(f"{path} has no chain")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="netlist of the new synthesis")
    parser.add_argument("--layout", required=True, help="netlist of the start layout")
    parser.add_argument("--chains", required=True, help="scan chains of the start layout")
    parser.add_argument("--scan-cell", default="SDFHx1_ASAP7_75t_R")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--cut", default="", help="cells whose outputs the patch takes as free inputs")
    parser.add_argument("--cuts-out", help="list of the cut cells, their masters and the inputs that stand in")
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains-out", required=True)
    args = parser.parse_args()

    for path in (args.netlist, args.layout, args.chains):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    text = open(args.netlist).read()
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        instances[plain(name)] = {"cell": cell, "pins": dict(CONNECTION.findall(body)), "span": match.span()}
    if not instances:
        fail(f"{args.netlist} has no instance")

    layout_cells = {}
    with open(args.layout) as handle:
        for line in handle:
            match = LAYOUT_REGISTER.match(line)
            if match:
                layout_cells[plain(match.group(2))] = match.group(1)
    if not layout_cells:
        fail(f"{args.layout} has no scan register")

    chains = read_chains(args.chains)
    chained = {name for chain in chains for name in chain["registers"]}
    if chained != set(layout_cells):
        fail(f"the chains list {len(chained)} registers and the layout has {len(layout_cells)}")

    registers = {name for name, entry in instances.items() if "QN" in entry["pins"] and "CLK" in entry["pins"]
                 and not entry["cell"].startswith("ICG")}
    gone = sorted(chained - registers)
    if gone:
        fail(f"{len(gone)} registers of the layout are not in the new netlist: {' '.join(gone[:5])}")
    new = sorted(registers - chained)

    # each new register goes behind the register of its own clock that shares most of its name
    inserted = []
    for name in new:
        clock = instances[name]["pins"]["CLK"]
        peers = [other for other in chained if instances[other]["pins"]["CLK"] == clock]
        if not peers:
            fail(f"new register {name} shares its clock {clock} with no register of the layout")
        peer = max(sorted(peers), key=lambda other: len(os.path.commonprefix([name, other])))
        inserted.append((name, peer))
        for chain in chains:
            if peer in chain["registers"]:
                chain["registers"].insert(chain["registers"].index(peer) + 1, name)
                chain["header"][2] = str(len(chain["registers"]))
                break

    # scan pins and chain links
    link = 0
    ports = {}
    for chain in chains:
        scan_in, scan_out = chain["header"][3], chain["header"][4]
        previous = scan_in
        for name in chain["registers"]:
            entry = instances[name]
            entry["cell"] = layout_cells.get(name, args.scan_cell)
            output = entry["pins"]["QN"].strip()
            if not output:
                link += 1
                output = f"scan_link_{link}"
                entry["pins"]["QN"] = output
                entry["wire"] = output
            entry["changed"] = True
            entry["pins"]["SE"] = args.scan_enable
            entry["pins"]["SI"] = previous
            previous = output
        ports[scan_out] = previous

    # the scan outputs take the chains' last registers in place of the tie
    for name, entry in instances.items():
        output = entry["pins"].get("Y", "").strip()
        if output in ports:
            if not entry["cell"].startswith("BUF"):
                fail(f"{output} is driven by {entry['cell']}, not a buffer")
            entry["pins"]["A"] = ports.pop(output)
            entry["changed"] = True
    if ports:
        fail(f"no buffer drives {' '.join(sorted(ports))}")

    # Cells that must stay, such as tie cells that a metal change can swap, are cut out: their outputs become
    # inputs, so that the patch cannot fold them into its logic, and the stage puts the cells back.
    cuts = []
    if args.cut:
        for name, entry in sorted(instances.items()):
            if not fnmatch.fnmatchcase(name, args.cut):
                continue
            outputs = [net.strip() for pin, net in entry["pins"].items() if pin in ("H", "L", "Y", "QN", "Q")]
            net = outputs[0] if outputs else ""
            used = bool(net) and len(re.findall(r"\(" + re.escape(net) + r"\)", text)) > 1
            port = f"cut_input_{len(cuts)}" if used else ""
            cuts.append((name, entry["cell"], port, net if used else ""))
            entry["removed"] = True
        if not cuts:
            fail(f"no cell matches {args.cut}")
        if not args.cuts_out:
            fail("--cut needs --cuts-out")

    pieces = []
    wires = []
    position = 0
    for name, entry in sorted(instances.items(), key=lambda item: item[1]["span"][0]):
        if not entry.get("changed") and not entry.get("removed"):
            continue
        start, end = entry["span"]
        pieces.append(text[position:start])
        position = end
        if entry.get("removed"):
            continue
        pins = ",\n".join(f"    .{pin}({net})" for pin, net in entry["pins"].items())
        pieces.append(f"  {entry['cell']} {verilog_name(name)} (\n{pins}\n  );\n")
        if "wire" in entry:
            wires.append(entry["wire"])
    pieces.append(text[position:])
    result = "".join(pieces)
    if wires:
        result = re.sub(r"(\n  input [^\n]*;\n)", lambda match: match.group(1) + "".join(
            f"  wire {wire};\n" for wire in wires), result, count=1)
    for name, cell, port, net in cuts:
        if not port:
            continue
        result = re.sub(r"\(" + re.escape(net) + r"\)", f"({port})", result)
        result = re.sub(r"\n  wire " + re.escape(net) + r";\n", "\n", result)
        result = re.sub(r"(module \w+\s*\()", lambda match: match.group(1) + f"{port}, ", result, count=1)
        result = re.sub(r"(\n  input [^\n]*;\n)", lambda match: match.group(1) + f"  input {port};\n", result,
                        count=1)
    with open(args.out, "w") as handle:
        handle.write(result)
    if cuts:
        with open(args.cuts_out, "w") as handle:
            handle.write("# cell master input, the input where the cell drives logic\n")
            for name, cell, port, net in cuts:
                handle.write(f"{database_name(name)} {cell} {port or '-'}\n")

    with open(args.chains_out, "w") as handle:
        handle.write("# chain clock length scan_in scan_out, then one register a line from scan_in to scan_out\n")
        for chain in chains:
            handle.write(" ".join(["chain"] + chain["header"]) + "\n")
            for name in chain["registers"]:
                handle.write(f"  {database_name(name)}\n")
    for name, peer in inserted:
        print(f"eco target: new register {name} behind {peer}")
    print(f"eco target: {len(layout_cells)} scan registers of the layout, {len(new)} new, {link} links named")


if __name__ == "__main__":
    main()
