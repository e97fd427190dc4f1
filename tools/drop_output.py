#!/usr/bin/env python3
"""Copy a flat Verilog netlist with one output port turned into an internal wire."""
import re
import sys


def drop_output(text, top, port):
    module = re.search(r"\bmodule\s+\\?%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not module:
        raise SystemExit(f"drop_output: module {top} not found")
    names = [name.strip() for name in module.group(1).split(",")]
    if port not in names:
        raise SystemExit(f"drop_output: {top} has no port {port}")
    header = module.group(0).replace(module.group(1), ", ".join(name for name in names if name != port))
    text = text[:module.start()] + header + text[module.end():]
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port), re.M)
    text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text, count=1)
    if count != 1:
        raise SystemExit(f"drop_output: no output declaration of {port}")
    return text


def main():
    if len(sys.argv) != 5:
        raise SystemExit("usage: drop_output.py NETLIST TOP PORT OUT")
    source, top, port, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(drop_output(text, top, port))


if __name__ == "__main__":
    main()
