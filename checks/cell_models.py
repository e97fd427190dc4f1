#!/usr/bin/env python3
"""Cell models for netlist simulation, written at run time from the kit's own."""

import argparse
import glob
import os
import re
import sys

GROUPS = ["SEQ", "SIMPLE", "AO", "OA", "INVBUF"]
FLAVOURS = ["R", "L", "SL"]
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def fail(message):
    print(f"cell models: {message}", file=sys.stderr)
    sys.exit(1)


def kit_models(platform):
    paths = []
    for group in GROUPS:
        found = sorted(glob.glob(os.path.join(platform, "verilog", "stdcell", f"asap7sc7p5t_{group}_RVT_TT_*.v")))
        if not found:
            fail(f"no {group} model in {platform}/verilog/stdcell")
        paths.append(found[-1])
    return paths


def physical_masters(platform):
    masters = set()
    for flavour in FLAVOURS:
        path = os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef")
        if not os.path.isfile(path):
            fail(f"no cell LEF {path}")
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif words and words[0] == "CLASS" and name:
                    if " ".join(words[1:]).rstrip(" ;") in PHYSICAL_CLASSES:
                        masters.add(name)
    if not masters:
        fail("the cell LEFs name no tap or spacer cell")
    return masters


def modules_in(text):
    return set(re.findall(r"^\s*module\s+([A-Za-z_]\w*)", text, re.M))


def netlist_masters(path):
    masters = set()
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in KEYWORDS:
                masters.add(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", help="write the models here")
    parser.add_argument("--netlist", help="fail unless every cell of this netlist has a model")
    parser.add_argument("--also", nargs="*", default=[], help="other model files, such as the macros'")
    args = parser.parse_args()
    if not args.out and not args.netlist:
        fail("give --out or --netlist")

    # the kit ships RVT models only: the other flavours are the same functions under their own names
    sources = []
    for path in kit_models(args.platform):
        with open(path) as handle:
            sources.append(handle.read())
    text = "\n".join(sources)
    parts = [text] + [re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text) for flavour in FLAVOURS[1:]]
    known = set().union(*(modules_in(part) for part in parts))

    # taps, fill and decap have no function
    empty = sorted(physical_masters(args.platform) - known)
    parts.append("".join(f"module {name};\nendmodule\n" for name in empty))
    known |= set(empty)
    written = len(known)

    if args.netlist:
        for path in args.also:
            with open(path) as handle:
                known |= modules_in(handle.read())
        missing = sorted(netlist_masters(args.netlist) - known)
        if missing:
            fail(f"no model for {len(missing)} cells of {args.netlist}: {' '.join(missing[:20])}")
        print(f"cell models: every cell of {args.netlist} has a model")
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write("\n".join(parts))
        print(f"cell models: {written} cells in {args.out}, {len(empty)} of them empty tap, fill and decap cells")


if __name__ == "__main__":
    main()
