#!/usr/bin/env python3
"""Compares a changed layout with its original as a metal change: every cell, place and supply wire must be the
same, and the nets whose wiring differs are listed with the layers on which it differs."""

import argparse
import os
import re
import sys


def fail(message):
    print(f"metal change: {message}", file=sys.stderr)
    sys.exit(1)


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        fail(f"{path} has no {name}")
    return match.group(1)


def via_layers(tech_lef, text):
    layers = {}
    current = None
    for line in open(tech_lef):
        words = line.split()
        if words[:1] == ["VIA"]:
            current = words[1]
            layers[current] = []
        elif words[:1] == ["END"] and current and words[1:2] == [current]:
            current = None
        elif current and words[:1] == ["LAYER"]:
            layers[current].append(words[1])
    vias = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if vias:
        for match in re.finditer(r"^\s*- (\S+)(.*?);", vias.group(1), re.M | re.S):
            name, body = match.groups()
            found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
            if found:
                layers[name] = list(found.groups())
            else:
                layers[name] = re.findall(r"\+ RECT (\S+)", body)
    return layers


def read_layout(path, tech_lef):
    if not os.path.isfile(path):
        fail(f"no DEF {path}")
    text = open(path).read()
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS", path), re.M | re.S):
        name, master, rest = match.groups()
        components[name] = (master, " ".join(rest.split()))
    special = " ".join(section(text, "SPECIALNETS", path).split())
    nets = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section(text, "NETS", path), re.M | re.S):
        nets[match.group(1)] = match.group(2)
    return components, special, nets, via_layers(tech_lef, text)


def shapes(body, vias):
    """The wiring of a net as (layer, shape) pairs, vias under each layer that they have."""
    found = set()
    for statement in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\+ NOSHIELD|\bNEW\b", body)[1:]:
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        points = []
        position = 1
        while position < len(words):
            word = words[position]
            if word == "(":
                close = words.index(")", position)
                points.append(tuple(words[position + 1:close]))
                position = close + 1
            elif word in ("+", "MASK", "RECT", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE", "SHAPE"):
                break
            else:
                for via_layer in vias.get(word, [word]):
                    found.add((via_layer, (word, points[-1] if points else ())))
                position += 1
        if len(points) > 1:
            found.add((layer, ("wire", tuple(points))))
        elif points and not any(item[1][1] == points[-1] for item in found if item[1][0] != "wire"):
            found.add((layer, ("point", points[0])))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("original")
    parser.add_argument("changed")
    parser.add_argument("--tech-lef", required=True)
    args = parser.parse_args()

    old_components, old_special, old_nets, vias = read_layout(args.original, args.tech_lef)
    new_components, new_special, new_nets, new_vias = read_layout(args.changed, args.tech_lef)
    vias.update(new_vias)

    if old_components != new_components:
        differ = sorted(name for name in set(old_components) | set(new_components)
                        if old_components.get(name) != new_components.get(name))
        fail(f"{len(differ)} cells differ in master or place, such as {' '.join(differ[:5])}")
    if old_special != new_special:
        fail("the supply wiring differs")
    # nets may come and go between the same cells
    layers = set()
    changed = 0
    for name in sorted(set(old_nets) | set(new_nets)):
        if old_nets.get(name) == new_nets.get(name):
            continue
        changed += 1
        old_shapes = shapes(old_nets.get(name, ""), vias)
        new_shapes = shapes(new_nets.get(name, ""), vias)
        differ = sorted({layer for layer, _ in old_shapes ^ new_shapes})
        if name not in old_nets:
            kind = "new net, wiring"
        elif name not in new_nets:
            kind = "net taken out, wiring"
        elif old_nets[name].split("+")[0] != new_nets[name].split("+")[0]:
            kind = "pins and wiring differ"
        else:
            kind = "wiring differs"
        print(f"net {name}: {kind} on {' '.join(differ) or 'no layer'}")
        layers.update(differ)
    if not changed:
        fail("no net differs")
    print(f"metal change: {len(new_components)} cells and the supply wiring unchanged; {changed} nets rewired on "
          f"{' '.join(sorted(layers))}")


if __name__ == "__main__":
    main()
