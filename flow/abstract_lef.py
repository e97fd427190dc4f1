#!/usr/bin/env python3
"""Cut the written abstract of an L-shaped block to the L and close it over the L on its routing layers."""

import argparse
import sys

OUTLINE_LAYER = "OVERLAP"


def fail(message):
    print(f"abstract: {message}", file=sys.stderr)
    sys.exit(1)


def read_lef(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    units = None
    size = None
    pins = {}
    obstructions = {}
    obs_start = obs_end = None
    pin = layer = None
    for number, line in enumerate(lines):
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "DATABASE" and len(words) >= 3:
            units = int(words[2])
        elif keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = words[1]
        elif keyword == "END" and len(words) == 2 and words[1] == pin:
            pin = None
        elif keyword == "OBS":
            obs_start = number
            layer = None
        elif keyword == "END" and len(words) == 1 and obs_start is not None and obs_end is None:
            obs_end = number
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            box = tuple(float(word) for word in words[1:5])
            if obs_start is not None and obs_end is None:
                obstructions.setdefault(layer, []).append(box)
            elif pin is not None:
                pins.setdefault(layer, []).append(box)
        elif keyword == "POLYGON":
            fail(f"{path}:{number + 1}: polygons are not handled")
    if units is None or size is None or obs_start is None or obs_end is None:
        fail(f"{path}: no units, SIZE or OBS section")
    return lines, units, size, pins, obstructions, obs_start, obs_end


def to_dbu(box, units):
    return tuple(round(value * units) for value in box)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def clip(box, region):
    pieces = []
    for part in region:
        piece = (max(box[0], part[0]), max(box[1], part[1]), min(box[2], part[2]), min(box[3], part[3]))
        if piece[0] < piece[2] and piece[1] < piece[3]:
            pieces.append(piece)
    return pieces


def subtract(region, cuts):
    # horizontal slabs between every edge, then slabs with the same spans joined upwards
    edges = sorted({y for box in region + cuts for y in (box[1], box[3])})
    slabs = []
    for bottom, top in zip(edges, edges[1:]):
        spans = sorted((box[0], box[2]) for box in region if box[1] <= bottom and box[3] >= top)
        for cut in cuts:
            if cut[1] <= bottom and cut[3] >= top:
                spans = [piece for left, right in spans
                         for piece in ((left, min(right, cut[0])), (max(left, cut[2]), right))
                         if piece[0] < piece[1]]
        if slabs and slabs[-1][1] == bottom and slabs[-1][2] == spans:
            slabs[-1][1] = top
        else:
            slabs.append([bottom, top, spans])
    return [(left, bottom, right, top) for bottom, top, spans in slabs for left, right in spans]


def rect_lines(boxes, units):
    digits = len(str(units)) - 1
    text = [" ".join(f"{value / units:.{digits}f}".rstrip("0").rstrip(".") for value in box) for box in boxes]
    return [f"     RECT  {line} ;" for line in text]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("drawn", help="abstract as written by the router")
    parser.add_argument("out")
    parser.add_argument("--notch", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--clearance", nargs="+", required=True, metavar="LAYER=UM",
                        help="routing layers and the space kept around each pin on them")
    args = parser.parse_args()

    lines, units, size, pins, obstructions, obs_start, obs_end = read_lef(args.drawn)
    clearances = {}
    for entry in args.clearance:
        name, _, value = entry.partition("=")
        try:
            clearances[name] = round(float(value) * units)
        except ValueError:
            fail(f"cannot read clearance '{entry}'")
    die = (0, 0, round(size[0] * units), round(size[1] * units))
    notch = to_dbu(args.notch, units)
    outline = subtract([die], [notch])

    # each pin must lie on the L, and each routing layer in use is closed but for its pins
    for layer, boxes in pins.items():
        for box in boxes:
            if overlap(to_dbu(box, units), notch):
                fail(f"a pin on {layer} at {box} lies in the notch")
    written = {}
    for layer in list(obstructions) + [layer for layer in pins if layer not in obstructions]:
        boxes = [piece for box in obstructions.get(layer, []) for piece in clip(to_dbu(box, units), outline)]
        if layer in clearances and (boxes or layer in pins):
            space = clearances[layer]
            cuts = [(x0 - space, y0 - space, x1 + space, y1 + space)
                    for x0, y0, x1, y1 in (to_dbu(box, units) for box in pins.get(layer, []))]
            boxes = subtract(outline, cuts)
        if boxes:
            written[layer] = boxes

    body = ["  OBS"]
    for layer, boxes in written.items():
        body += [f"    LAYER {layer} ;"] + rect_lines(boxes, units)
    # The outline goes last: a reader whose technology has no overlap layer drops it with a warning and
    # keeps the other obstructions.
    body += [f"    LAYER {OUTLINE_LAYER} ;"] + rect_lines(outline, units)
    body.append("  END")

    note = ["# obstructions cut to the L and closed over it by flow/abstract_lef.py"]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines[:1] + note + lines[1:obs_start] + body + lines[obs_end + 1:]) + "\n")

    layers = ", ".join(f"{layer} {len(boxes)}" for layer, boxes in written.items())
    print(f"abstract: {args.out}, obstructions (rectangles) {layers}; outline {OUTLINE_LAYER} {len(outline)}")


if __name__ == "__main__":
    main()
