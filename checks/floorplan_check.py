#!/usr/bin/env python3
"""Holds a placed retimer layout to its floorplan and scan rules."""

import argparse
import os
import re
import sys
from collections import defaultdict

LEF_FILES = [
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x128.lef",
    "lef/fakeram_256x64.lef",
]
ALLOWED_MACRO_ORIENTS = {"N": "R0", "FN": "MY"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Failures:
    def __init__(self):
        self.items = []

    def add(self, check, message):
        self.items.append((check, message))

    def count(self, check):
        return sum(1 for item in self.items if item[0] == check)


def read_settings(paths):
    settings = {}
    for path in paths:
        read_settings_file(path, settings)
    return settings


def read_settings_file(path, settings):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                value = match.group(2)
                try:
                    settings[match.group(1)] = float(value)
                except ValueError:
                    settings[match.group(1)] = value
    return settings


def read_lefs(platform_dir):
    masters = {}
    for name in LEF_FILES:
        path = os.path.join(platform_dir, name)
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"name": words[1], "class": "", "pins": {}, "size": (0.0, 0.0)}
                    masters[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = ""
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro["name"]:
                    macro = None
    return masters


def unescape(name):
    return name.replace("\\", "")


class Def:
    """The parts of a DEF file that the rules need, in microns."""

    def __init__(self, path):
        self.path = path
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.special_shapes = []
        self.net_pins = {}
        self.net_wires = defaultdict(list)
        self._parse()

    def _parse(self):
        section = None
        record = []
        with open(self.path) as handle:
            for line in handle:
                stripped = line.strip()
                if section is None:
                    words = stripped.split()
                    if not words:
                        continue
                    if words[0] == "UNITS":
                        self.units = float(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [float(value) / self.units for value in re.findall(r"-?\d+", stripped)]
                        self.die = (numbers[0], numbers[1], numbers[2], numbers[3])
                    elif words[0] == "ROW":
                        self._row(words)
                    elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                        section = words[0]
                    continue
                if stripped.startswith("END " + section):
                    if record:
                        self._record(section, " ".join(record))
                    section = None
                    record = []
                    continue
                if stripped.startswith("- "):
                    if record:
                        self._record(section, " ".join(record))
                    record = [stripped]
                elif record:
                    record.append(stripped)
        if self.die is None:
            raise ValueError(f"{self.path} has no DIEAREA")

    def _row(self, words):
        x = float(words[3]) / self.units
        y = float(words[4]) / self.units
        count = int(words[7])
        step = float(words[11]) / self.units
        self.rows.append((words[1], x, y, x + count * step))

    def _record(self, section, text):
        words = text.split()
        if section == "COMPONENTS":
            match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            placed = None
            if match:
                placed = (float(match.group(2)) / self.units, float(match.group(3)) / self.units, match.group(4))
            self.components[words[1]] = {"master": words[2], "placed": placed}
        elif section == "PINS":
            name = words[1]
            direction = re.search(r"\+ DIRECTION (\w+)", text)
            shapes = []
            for port in re.split(r"\+ PORT", text):
                layer = re.search(
                    r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
                where = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", port)
                if layer and where:
                    x = float(where.group(2)) / self.units
                    y = float(where.group(3)) / self.units
                    box = [float(layer.group(index)) / self.units for index in range(2, 6)]
                    shapes.append((layer.group(1), (x + box[0], y + box[1], x + box[2], y + box[3])))
            self.pins[name] = {
                "direction": direction.group(1) if direction else "",
                "special": "+ SPECIAL" in text or "USE POWER" in text or "USE GROUND" in text,
                "shapes": shapes,
            }
        elif section == "BLOCKAGES":
            numbers = [float(value) / self.units for value in re.findall(r"-?\d+", text.split("RECT", 1)[1])]
            kind = "PLACEMENT" if "PLACEMENT" in text else words[2]
            self.blockages.append((kind, tuple(numbers[:4])))
        elif section == "SPECIALNETS":
            for layer, width, points in re.findall(
                    r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \S+ ((?:\( [-\d* ]+ \) ?)+)", text):
                self.special_shapes.append(
                    (layer, segment_box(points, float(width) / self.units, self.units)))
        elif section == "NETS":
            name = words[1]
            self.net_pins[name] = re.findall(r"\( (\S+) (\S+) \)", text.split("+", 1)[0])
            for layer, points in re.findall(r"(?:ROUTED|NEW) (M\d|Pad) ((?:\( [-\d* ]+ \) ?)+)", text):
                self.net_wires[name].append((layer, segment_box(points, 0.0, self.units)))


def segment_box(points, width, units):
    coordinates = []
    last = [0.0, 0.0]
    for pair in re.findall(r"\( ([-\d*]+) ([-\d*]+)(?: -?\d+)? \)", points):
        for index in (0, 1):
            if pair[index] != "*":
                last[index] = float(pair[index]) / units
        coordinates.append(tuple(last))
    xs = [point[0] for point in coordinates]
    ys = [point[1] for point in coordinates]
    half = width / 2
    return (min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half)


def overlaps(box, area, margin=1e-6):
    return (box[0] < area[2] - margin and area[0] + margin < box[2]
            and box[1] < area[3] - margin and area[1] + margin < box[3])


def component_box(component, masters):
    x, y, orient = component["placed"]
    width, height = masters[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def corner_of(settings):
    return settings["notch_corner_x"], settings["notch_corner_y"]


def l_area_of(settings):
    width, height = settings["die_width"], settings["die_height"]
    corner_x, corner_y = corner_of(settings)
    return width * height - (width - corner_x) * (height - corner_y)


def check_outline(design, settings, failures):
    x0, y0, x1, y1 = design.die
    width, height = settings["die_width"], settings["die_height"]
    if x0 != 0 or y0 != 0 or abs(x1 - width) > 1e-3 or abs(y1 - height) > 1e-3:
        failures.add("outline", f"die is {x1 - x0:.3f} x {y1 - y0:.3f} um, the settings give {width:.3f} x "
                                f"{height:.3f} um")
    corner_x, corner_y = corner_of(settings)
    if not (0 < corner_x < width and 0 < corner_y < height):
        failures.add("outline", f"notch corner ({corner_x:.3f}, {corner_y:.3f}) is not inside the die")


def check_utilisation(start, masters, settings, failures):
    l_area = l_area_of(settings)
    area = 0.0
    unknown = set()
    for component in start.components.values():
        master = masters.get(component["master"])
        if master is None:
            unknown.add(component["master"])
            continue
        area += master["size"][0] * master["size"][1]
    if unknown:
        failures.add("utilisation", f"cells of unknown size: {sorted(unknown)[:5]}")
    utilisation = area / l_area
    target = settings["target_utilisation"]
    tolerance = settings["utilisation_tolerance"]
    print(f"utilisation at the start of placement: {100 * utilisation:.2f}% of the L ({l_area:.1f} um2), "
          f"target {100 * target:.1f}% +- {100 * tolerance:.1f} points")
    if abs(utilisation - target) > tolerance:
        failures.add("utilisation", f"{100 * utilisation:.2f}% of the L, target {100 * target:.1f}% "
                                    f"+- {100 * tolerance:.1f} points")


def notch_of(design, settings):
    x0, y0, x1, y1 = design.die
    return (*corner_of(settings), x1, y1)


# The pin layer that meets a notch edge at right angles may leave a strip along that edge open, for the pins'
# wire ends; the strip may be no wider than this, an end-of-line spacing of the upper layers.
NOTCH_GAP_LIMIT = 0.2


def check_notch(design, masters, failures, settings):
    notch = notch_of(design, settings)
    gap = settings.get("notch_gap", 0.0)
    if gap > NOTCH_GAP_LIMIT:
        failures.add("notch", f"the notch keep-out leaves {gap} um open at its edges, over {NOTCH_GAP_LIMIT} um")
    gap_x = {settings.get("pin_layer_horizontal"): gap}
    gap_y = {settings.get("pin_layer_vertical"): gap}
    blocked = {kind for kind, box in design.blockages
               if box[0] <= notch[0] + gap_x.get(kind, 0.0) + 1e-3
               and box[1] <= notch[1] + gap_y.get(kind, 0.0) + 1e-3
               and box[2] >= notch[2] - 1e-3 and box[3] >= notch[3] - 1e-3}
    for kind in ["PLACEMENT"] + LAYER_ORDER[:9]:
        if kind not in blocked:
            failures.add("notch", f"no {kind.lower()} blockage covers the notch")
    for name, x, y, x_end in design.rows:
        if overlaps((x, y, x_end, y + 0.27), notch):
            failures.add("notch", f"row {name} reaches into the notch")
    for name, component in design.components.items():
        if component["placed"] is None:
            failures.add("notch", f"{unescape(name)} is not placed")
            continue
        if overlaps(component_box(component, masters), notch):
            failures.add("notch", f"{unescape(name)} lies in the notch")
    for name, pin in design.pins.items():
        for layer, box in pin["shapes"]:
            if overlaps(box, notch):
                failures.add("notch", f"pin {name} on {layer} lies in the notch")
    for name, wires in design.net_wires.items():
        for layer, box in wires:
            if overlaps(box, notch):
                failures.add("notch", f"net {unescape(name)} has a {layer} wire in the notch")
    x0, y0, x1, y1 = design.die
    outside = [layer for layer, box in design.special_shapes
               if box[0] < x0 - 1e-6 or box[1] < y0 - 1e-6 or box[2] > x1 + 1e-6 or box[3] > y1 + 1e-6]
    if outside:
        failures.add("notch", f"{len(outside)} supply shapes reach past the die, on {sorted(set(outside))}")
    for layer, box in design.special_shapes:
        if overlaps(box, notch, margin=0.01):
            failures.add("notch", f"a supply shape on {layer} reaches into the notch at "
                                  f"({box[0]:.3f}, {box[1]:.3f})")
            break


def edge_of(box, design, settings):
    x0, y0, x1, y1 = design.die
    corner_x, corner_y = corner_of(settings)
    tolerance = 1e-3
    if box[0] <= x0 + tolerance:
        return "west"
    if box[1] <= y0 + tolerance:
        return "south"
    if box[2] >= x1 - tolerance:
        return "east"
    if box[3] >= y1 - tolerance:
        return "north"
    if abs(box[2] - corner_x) <= tolerance and box[1] >= corner_y - tolerance:
        return "notch_west"
    if abs(box[3] - corner_y) <= tolerance and box[0] >= corner_x - tolerance:
        return "notch_south"
    return "inside"


def check_pins(design, masters, settings, failures):
    x0, y0, x1, y1 = design.die
    corner_x, _ = corner_of(settings)
    banks = [component_box(component, masters) for component in design.components.values()
             if component["master"] == "fakeram_256x128" and component["placed"]]
    tier_low = min((box[0] for box in banks), default=x0)
    tier_high = max((box[2] for box in banks), default=x1)
    rules = [
        (r"^in_", {"west"}, None),
        (r"^out_", {"notch_west", "notch_south"}, None),
        (r"^ring_", {"south"}, (x0, corner_x)),
        (r"^(scan_|test_mode$)", {"south"}, (corner_x, x1)),
        (r"^(clk|rst_n)$", {"south"}, (tier_low, tier_high)),
    ]
    for name, pin in sorted(design.pins.items()):
        if pin["special"]:
            continue
        if not pin["shapes"]:
            failures.add("pins", f"{name} is not placed")
            continue
        rule = next((rule for rule in rules if re.search(rule[0], name)), None)
        if rule is None:
            failures.add("pins", f"{name} belongs to no interface")
            continue
        for layer, box in pin["shapes"]:
            edge = edge_of(box, design, settings)
            centre = (box[0] + box[2]) / 2
            if edge not in rule[1]:
                failures.add("pins", f"{name} is on the {edge} edge, not the {' or '.join(sorted(rule[1]))} edge")
            elif rule[2] and not rule[2][0] <= centre <= rule[2][1]:
                failures.add("pins", f"{name} at x {centre:.3f} is outside {rule[2][0]:.1f} to {rule[2][1]:.1f} um")


# The floorplan snaps each pin to its layer's nearest track, at most half a track (0.024 um on M4 and M5) from
# the pin order's position.
PIN_TOLERANCE = 0.025


def read_pin_order(path):
    """Pins of the pin order file in file order, each with its group, edge, layer and start along the edge."""
    order = []
    group = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            where = f"{path}:{number}"
            numbers = [word for word in words if re.fullmatch(r"-?\d+(\.\d*)?", word)]
            if words[0] == "group":
                if len(words) != 6 or words[4:] != numbers:
                    raise ValueError(f"{where}: a group line reads group NAME EDGE LAYER START PITCH")
                group = {"name": words[1], "edge": words[2], "layer": words[3]}
                position, pitch = float(words[4]), float(words[5])
                continue
            if group is None or len(words) > 2 or words[1:] != numbers:
                raise ValueError(f"{where}: a pin line reads NAME or NAME START, after a group line")
            if len(words) == 2:
                position = float(words[1])
            names = [words[0]]
            bus = re.match(r"^(\w+)\[(\d+):(\d+)\]$", words[0])
            if bus:
                first, last = int(bus.group(2)), int(bus.group(3))
                step = 1 if last >= first else -1
                names = [f"{bus.group(1)}[{bit}]" for bit in range(first, last + step, step)]
            for name in names:
                order.append({"name": name, "group": group["name"], "edge": group["edge"],
                              "layer": group["layer"], "position": position})
                position += pitch
    if not order:
        raise ValueError(f"{path} lists no pins")
    return order


def edge_starts(design, settings):
    """Each edge's start and whether it runs along y."""
    x0, y0, x1, y1 = design.die
    corner_x, corner_y = corner_of(settings)
    return {"west": (x0, y0, True), "south": (x0, y0, False), "north": (x0, y1, False), "east": (x1, y0, True),
            "notch_west": (corner_x, corner_y, True), "notch_south": (corner_x, corner_y, False)}


def check_pin_order(design, settings, order, failures):
    starts = edge_starts(design, settings)
    signal_pins = {name: pin for name, pin in design.pins.items() if not pin["special"]}
    listed = set()
    groups = defaultdict(list)
    for entry in order:
        name, edge = entry["name"], entry["edge"]
        if name in listed:
            failures.add("pin_order", f"{name} is listed twice")
            continue
        listed.add(name)
        if edge not in starts:
            failures.add("pin_order", f"{name} is given the unknown edge {edge}")
            continue
        pin = signal_pins.get(name)
        if pin is None:
            failures.add("pin_order", f"{name} is not a pin of the layout")
            continue
        if len(pin["shapes"]) != 1:
            failures.add("pin_order", f"{name} has {len(pin['shapes'])} shapes, not one")
            continue
        layer, box = pin["shapes"][0]
        placed_edge = edge_of(box, design, settings)
        if placed_edge != edge:
            failures.add("pin_order", f"{name} is on the {placed_edge} edge, not the {edge} edge")
            continue
        if layer != entry["layer"]:
            failures.add("pin_order", f"{name} is on {layer}, not {entry['layer']}")
        start_x, start_y, along_y = starts[edge]
        offset = (box[1] + box[3]) / 2 - start_y if along_y else (box[0] + box[2]) / 2 - start_x
        if abs(offset - entry["position"]) > PIN_TOLERANCE:
            failures.add("pin_order", f"{name} lies {offset:.3f} um along the {edge} edge, not "
                                      f"{entry['position']:.3f} um")
        groups[entry["group"]].append((name, entry["position"], offset))
    for name in sorted(set(signal_pins) - listed):
        failures.add("pin_order", f"{name} is placed but not listed")
    for group, pins in groups.items():
        for (first, first_position, first_offset), (second, second_position, second_offset) in zip(pins, pins[1:]):
            if (second_offset - first_offset) * (second_position - first_position) <= 0:
                failures.add("pin_order", f"{second} does not follow {first} in the {group} group")
    print(f"pin order: {len(order)} pins listed, {len(signal_pins)} signal pins placed, "
          f"{sum(len(pins) for pins in groups.values())} on their edge")


def check_macros(design, masters, settings, failures):
    x0, y0, x1, y1 = design.die
    height = y1 - y0
    corner_x, corner_y = corner_of(settings)
    notch = notch_of(design, settings)
    macros = {name: component for name, component in design.components.items()
              if masters.get(component["master"], {}).get("class") == "BLOCK"}
    if len(macros) != 10:
        failures.add("macros", f"{len(macros)} macros, not 10")
    boxes = {}
    for name, component in macros.items():
        if component["placed"] is None:
            failures.add("macros", f"{unescape(name)} is not placed")
            continue
        orient = component["placed"][2]
        if orient not in ALLOWED_MACRO_ORIENTS:
            failures.add("macros", f"{unescape(name)} is in {orient}, only R0 (N) and MY (FN) are allowed")
        box = component_box(component, masters)
        boxes[name] = box
        if box[0] < x0 or box[1] < y0 or box[2] > x1 or box[3] > y1:
            failures.add("macros", f"{unescape(name)} lies outside the die")
        if overlaps(box, notch):
            failures.add("macros", f"{unescape(name)} lies in the notch")
    names = sorted(boxes)
    for index, name in enumerate(names):
        for other in names[index + 1:]:
            if overlaps(boxes[name], boxes[other]):
                failures.add("macros", f"{unescape(name)} overlaps {unescape(other)}")

    # facing pairs: an MY macro with an R0 macro of its kind a channel to its east
    channels = {"fakeram_256x128": [], "fakeram_256x64": []}
    for name, box in boxes.items():
        component = macros[name]
        if component["placed"][2] != "FN":
            continue
        partners = [other for other, other_box in boxes.items()
                    if macros[other]["placed"][2] == "N" and macros[other]["master"] == component["master"]
                    and abs(other_box[1] - box[1]) < 1e-3 and 0 < other_box[0] - box[2] <= 30.0]
        if len(partners) != 1:
            failures.add("macros", f"{unescape(name)} faces no R0 macro across a channel")
            continue
        channels[component["master"]].append(boxes[partners[0]][0] - box[2])
    for master, widths in channels.items():
        expected = 3 if master == "fakeram_256x128" else 2
        if len(widths) != expected:
            failures.add("macros", f"{len(widths)} facing pairs of {master}, not {expected}")

    bank_boxes = [box for name, box in boxes.items() if macros[name]["master"] == "fakeram_256x128"]
    buffer_boxes = [box for name, box in boxes.items() if macros[name]["master"] == "fakeram_256x64"]
    if not bank_boxes or not buffer_boxes:
        return
    if height >= settings["south_tier_height"]:
        form = "south strip"
        tier_centre = (min(box[0] for box in bank_boxes) + max(box[2] for box in bank_boxes)) / 2
        if max(box[1] for box in bank_boxes) - y0 > settings["core_margin_y"] + 0.1:
            failures.add("macros", "the south bank tier is not flush with the south edge")
        if abs(tier_centre - corner_x) > 0.5:
            failures.add("macros", f"the south bank tier is centred at x {tier_centre:.2f}, not {corner_x:.2f}")
        for width in channels["fakeram_256x128"]:
            if abs(width - settings["bank_channel"]) > 0.06:
                failures.add("macros", f"a bank channel is {width:.3f} um, not {settings['bank_channel']}")
    elif height >= settings["smallest_tier_height"]:
        form = "west leg"
        expected = (corner_x - settings["core_margin_x"] - 100.32) / 3
        for box in bank_boxes:
            if box[2] > corner_x + 1e-3 or not box[1] < corner_y < box[3]:
                failures.add("macros", "a bank is outside the west leg or misses the corner's height")
        for width in channels["fakeram_256x128"]:
            if abs(width - expected) > 0.1:
                failures.add("macros", f"a bank channel is {width:.3f} um, not {expected:.3f}")
    else:
        failures.add("macros", f"height {height:.3f} um is under {settings['smallest_tier_height']} um")
        return
    south_buffer = settings["smallest_tier_height"] <= height < settings["west_tier_height"]
    for box in buffer_boxes:
        in_west_leg = box[2] <= corner_x + 1e-3 and box[1] >= corner_y - 1e-3
        in_south_leg = box[0] >= corner_x - 1e-3 and box[3] <= corner_y + 1e-3
        if (south_buffer and not in_south_leg) or (not south_buffer and not in_west_leg):
            failures.add("macros", "a trajectory buffer macro is not where the tier form puts it")
    print(f"bank tier: {form}, height {height:.3f} um, channels "
          f"{', '.join(f'{width:.2f}' for width in sorted(channels['fakeram_256x128']))} um")


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if words[0] == "chain":
                chains.append({"index": int(words[1]), "clock": words[2], "length": int(words[3]),
                               "scan_in": words[4], "scan_out": words[5], "members": []})
            elif chains:
                chains[-1]["members"].append(words[0])
    return chains


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pin_net = {}
        self.driver = {}
        for net, pins in design.net_pins.items():
            for inst, pin in pins:
                self.pin_net[(inst, pin)] = net
                if inst == "PIN":
                    if design.pins.get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                else:
                    master = masters.get(design.components.get(inst, {}).get("master"), {})
                    if master.get("pins", {}).get(pin) == "OUTPUT":
                        self.driver[net] = (inst, pin)

    def master(self, inst):
        return self.design.components[inst]["master"]

    def input_pins(self, inst):
        pins = self.masters[self.master(inst)]["pins"]
        return [pin for pin, direction in pins.items() if direction == "INPUT"]

    def clock_port(self, inst):
        net = self.pin_net.get((inst, "CLK"))
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            master = self.master(driver[0])
            if master.startswith("ICG"):
                net = self.pin_net.get((driver[0], "CLK"))
            elif re.match(r"(BUF|INV|HB|CKINV)", master):
                net = self.pin_net.get((driver[0], self.input_pins(driver[0])[0]))
            else:
                return None
        return None

    def through_buffers(self, net):
        """The net and the driver pin behind any buffers and inverters."""
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PIN":
                return net, driver
            if not re.match(r"(BUF|INV|HB|CKINV)", self.master(driver[0])):
                return net, driver
            net = self.pin_net.get((driver[0], self.input_pins(driver[0])[0]))
        return net, None

    def is_crossing(self, inst, domain, domains):
        seen = set()
        queue = [self.pin_net.get((inst, "D"))]
        while queue and len(seen) < 5000:
            net = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                continue
            if driver[0] == "PIN":
                if driver[1] in ("rst_n", "ring_rst_n"):
                    return True
                continue
            if driver[0] in domains:
                if domains[driver[0]] != domain:
                    return True
                continue
            if self.masters[self.master(driver[0])]["class"] == "BLOCK":
                continue
            for pin in self.input_pins(driver[0]):
                queue.append(self.pin_net.get((driver[0], pin)))
        return False


def check_scan(design, masters, chains_path, settings, failures):
    netlist = Netlist(design, masters)
    flops = sorted(name for name, component in design.components.items()
                   if component["master"].startswith("SDFH"))
    domains = {name: netlist.clock_port(name) for name in flops}
    chains = read_chains(chains_path)
    count = int(settings["scan_chain_count"])
    ring_chain = int(settings["ring_chain"])
    if [chain["index"] for chain in chains] != list(range(count)):
        failures.add("scan", f"chains {[chain['index'] for chain in chains]}, not 0 to {count - 1}")
    seen = defaultdict(list)
    core_lengths = []
    for chain in chains:
        members = chain["members"]
        index = chain["index"]
        for member in members:
            seen[member].append(index)
        if len(members) != chain["length"]:
            failures.add("scan", f"chain {index} lists {len(members)} registers, its header {chain['length']}")
        expected_clock = "ring_clk" if index == ring_chain else "clk"
        if chain["clock"] != expected_clock:
            failures.add("scan", f"chain {index} is on {chain['clock']}, not {expected_clock}")
        wrong = [member for member in members if domains.get(member) != expected_clock]
        if wrong:
            failures.add("scan", f"chain {index} holds {len(wrong)} registers not on {expected_clock}, "
                                 f"such as {unescape(wrong[0])}")
        if index != ring_chain:
            core_lengths.append(len(members))
        if not members:
            failures.add("scan", f"chain {index} is empty")
            continue

        # the stitching in the netlist
        previous = netlist.pin_net.get(("PIN", chain["scan_in"]))
        for member in members:
            shift_in, _ = netlist.through_buffers(netlist.pin_net.get((member, "SI")))
            if shift_in is None or shift_in != previous:
                failures.add("scan", f"chain {index}: SI of {unescape(member)} is not on the previous "
                                     f"register's QN")
                break
            previous = netlist.pin_net.get((member, "QN"))
        out_net, driver = netlist.through_buffers(netlist.pin_net.get(("PIN", chain["scan_out"])))
        if out_net != previous:
            failures.add("scan", f"chain {index}: {chain['scan_out']} is not driven from "
                                 f"{unescape(members[-1])}")
        if netlist.is_crossing(members[-1], expected_clock, domains):
            failures.add("scan", f"chain {index} ends on {unescape(members[-1])}, whose data cross from "
                                 f"another clock or a reset port")
    missing = [flop for flop in flops if flop not in seen]
    doubled = [flop for flop, indices in seen.items() if len(indices) > 1]
    unknown = [flop for flop in seen if flop not in domains]
    if missing:
        failures.add("scan", f"{len(missing)} scan registers are in no chain, such as {unescape(missing[0])}")
    if doubled:
        failures.add("scan", f"{len(doubled)} registers are in several chains, such as {unescape(doubled[0])}")
    if unknown:
        failures.add("scan", f"{len(unknown)} chain entries are no scan register, such as {unescape(unknown[0])}")
    if core_lengths and max(core_lengths) - min(core_lengths) > 1:
        failures.add("scan", f"clk chains are unbalanced: {core_lengths}")
    print(f"scan: {len(flops)} scan registers, chains of {[len(chain['members']) for chain in chains]}")


def check_taps(design, masters, settings, failures):
    reach = settings["tap_reach"]
    taps = defaultdict(list)
    for component in design.components.values():
        if component["placed"] and masters[component["master"]]["class"] == "CORE WELLTAP":
            box = component_box(component, masters)
            taps[round(box[1] / 0.27)].append((box[0] + box[2]) / 2)
    for row in taps.values():
        row.sort()
    far = 0
    example = None
    for name, component in design.components.items():
        master = masters[component["master"]]
        if component["placed"] is None or master["class"] in ("BLOCK", "CORE WELLTAP"):
            continue
        box = component_box(component, masters)
        row = round(box[1] / 0.27)
        centre = (box[0] + box[2]) / 2
        for neighbour in (row - 1, row + 1):
            nearest = min((abs(tap - centre) for tap in taps.get(row, []) + taps.get(neighbour, [])),
                          default=float("inf"))
            if nearest > reach:
                far += 1
                example = example or (unescape(name), nearest)
                break
    if far:
        failures.add("taps", f"{far} cells lie over {reach} um from a tap on one of their wells, such as "
                             f"{example[0]} ({example[1]:.1f} um)")


def check_layers(design, settings, failures):
    for key in ("signal_layers", "clock_layers"):
        top = str(settings.get(key, "")).split("-")[-1]
        if top not in LAYER_ORDER or LAYER_ORDER.index(top) > LAYER_ORDER.index("M7"):
            failures.add("layers", f"{key} in the settings reaches {top}, above M7")
    for name, wires in design.net_wires.items():
        for layer, _ in wires:
            if LAYER_ORDER.index(layer) > LAYER_ORDER.index("M7"):
                failures.add("layers", f"net {unescape(name)} has a wire on {layer}")
                break


CHECKS = ["outline", "utilisation", "notch", "pins", "pin_order", "macros", "scan", "taps", "layers"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("build_dir", help="folder with 2_pdn.def, 3_place.def and scan_chains.txt")
    parser.add_argument("--settings", action="append", help="settings files, later ones overriding earlier "
                        "ones (flow/settings.tcl alone by default)")
    parser.add_argument("--floorplan", default="flow/floorplan.tcl")
    parser.add_argument("--pins", default="flow/pins.txt", help="pin order file")
    parser.add_argument("--only", help=f"comma-separated checks out of {','.join(CHECKS)}; all by default")
    parser.add_argument("--platform", default=os.environ.get(
        "PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")))
    args = parser.parse_args()
    selected = args.only.split(",") if args.only else CHECKS
    unknown = [name for name in selected if name not in CHECKS]
    if unknown:
        print(f"FAIL: no check named {', '.join(unknown)}")
        return 1

    failures = Failures()
    try:
        settings = read_settings(args.settings or ["flow/settings.tcl"])
        placed = Def(os.path.join(args.build_dir, "3_place.def"))
        masters = {}
        if set(selected) - {"outline", "pin_order", "layers"}:
            masters = read_lefs(args.platform)
        if "outline" in selected:
            check_outline(placed, settings, failures)
        if "utilisation" in selected:
            start = Def(os.path.join(args.build_dir, "2_pdn.def"))
            check_utilisation(start, masters, settings, failures)
        if "notch" in selected:
            # the notch's open strip is set in the floorplan script
            settings["notch_gap"] = read_settings([args.floorplan])["notch_gap"]
            check_notch(placed, masters, failures, settings)
        if "pins" in selected:
            check_pins(placed, masters, settings, failures)
        if "pin_order" in selected:
            check_pin_order(placed, settings, read_pin_order(args.pins), failures)
        if "macros" in selected:
            check_macros(placed, masters, settings, failures)
        if "scan" in selected:
            check_scan(placed, masters, os.path.join(args.build_dir, "scan_chains.txt"), settings, failures)
        if "taps" in selected:
            check_taps(placed, masters, settings, failures)
        if "layers" in selected:
            check_layers(placed, settings, failures)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL: the check could not run: {error!r}")
        return 1

    for check in selected:
        messages = [message for name, message in failures.items if name == check]
        for message in messages[:20]:
            print(f"FAIL {check}: {message}")
        if len(messages) > 20:
            print(f"FAIL {check}: and {len(messages) - 20} more")
        if not messages:
            print(f"pass {check}")
    if failures.items:
        print(f"floorplan check failed: {len(failures.items)} faults")
        return 1
    print("floorplan check passed" + ("" if selected == CHECKS else f" ({', '.join(selected)} only)"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
