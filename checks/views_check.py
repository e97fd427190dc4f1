#!/usr/bin/env python3
"""Hand-off views of the block held to its netlist, its pin order and its constraints."""

import argparse
import fnmatch
import os
import re
import sys
from collections import Counter, defaultdict

EDGES = {"west", "south", "east", "north", "notch_west", "notch_south"}
SETUP_TYPES = {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"}
HOLD_TYPES = {"hold_rising", "hold_falling", "removal_rising", "removal_falling"}
OUTPUT_TYPES = {"rising_edge", "falling_edge"}
POSITION_TOLERANCE_UM = 0.001
SHOWN = 12


class Unreadable(Exception):
    pass


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}es" if noun.endswith("ch") else f"{number} {noun}s"


def bit_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def read_text(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} does not exist")
    with open(path) as handle:
        return handle.read()


# netlist

def read_netlist(path, top):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", read_text(path), flags=re.S)
    match = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise Unreadable(f"{path}: no module {top} with a port list")
    listed = [name.strip() for name in match.group(1).split(",")]
    if not all(re.fullmatch(r"[A-Za-z_][\w$]*", name) for name in listed):
        raise Unreadable(f"{path}: cannot read the port list of {top}")

    ports = {}
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words or words[0] not in {"input", "output", "inout"}:
            continue
        declaration = re.fullmatch(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)",
                                   statement.strip())
        if not declaration:
            raise Unreadable(f"{path}: cannot read '{statement.strip()}'")
        direction, msb, lsb, names = declaration.groups()
        for name in (name.strip() for name in names.split(",")):
            if name in ports:
                raise Unreadable(f"{path}: port {name} is declared twice")
            bits = (int(msb), int(lsb)) if msb is not None else None
            ports[name] = (direction, bits)
    missing = [name for name in listed if name not in ports]
    extra = [name for name in ports if name not in listed]
    if missing or extra:
        raise Unreadable(f"{path}: ports listed and declared differ: {' '.join(missing + extra)}")
    return ports


def port_bits(ports):
    bits = {}
    for name, (direction, range_bits) in ports.items():
        if range_bits is None:
            bits[name] = direction
            continue
        high, low = max(range_bits), min(range_bits)
        for index in range(low, high + 1):
            bits[f"{name}[{index}]"] = direction
    return bits


# LEF

def lef_tokens(text):
    text = re.sub(r"#[^\n]*", " ", text)
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


def read_statement(tokens, position):
    words = []
    while position < len(tokens) and tokens[position] != ";":
        words.append(tokens[position])
        position += 1
    if position == len(tokens):
        raise Unreadable(f"statement '{' '.join(words[:6])}' has no ';'")
    return words, position + 1


def read_shapes(tokens, position, owner):
    shapes = []
    layer = None
    while True:
        if position >= len(tokens):
            raise Unreadable(f"{owner} has no END")
        keyword = tokens[position]
        if keyword == "END":
            return shapes, position + 1
        words, position = read_statement(tokens, position)
        if keyword == "LAYER":
            layer = words[1]
        elif keyword in {"RECT", "POLYGON"}:
            values = words[1:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            try:
                numbers = [float(value) for value in values]
            except ValueError:
                raise Unreadable(f"{owner}: cannot read '{' '.join(words)}'")
            if layer is None or (keyword == "RECT" and len(numbers) != 4):
                raise Unreadable(f"{owner}: cannot read '{' '.join(words)}'")
            shapes.append((layer, keyword, numbers))
        elif keyword not in {"CLASS", "VIA", "WIDTH"}:
            raise Unreadable(f"{owner}: cannot read '{' '.join(words)}'")


def read_lef(path, top):
    tokens = lef_tokens(read_text(path))
    macro = None
    position = 0
    try:
        while position < len(tokens):
            keyword = tokens[position]
            if keyword == "END" and tokens[position + 1:position + 2] == ["LIBRARY"]:
                break
            if keyword == "UNITS":
                end = tokens.index("END", position)
                if tokens[end + 1] != "UNITS":
                    raise Unreadable("UNITS has no END UNITS")
                position = end + 2
            elif keyword == "MACRO":
                name = tokens[position + 1]
                parsed, position = read_macro(tokens, position + 2, name)
                if name == top:
                    macro = parsed
            elif keyword in {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}:
                _, position = read_statement(tokens, position)
            else:
                raise Unreadable(f"cannot read '{' '.join(tokens[position:position + 4])}'")
    except (Unreadable, IndexError, ValueError) as error:
        raise Unreadable(f"{path}: {error or 'ends early'}")
    if macro is None:
        raise Unreadable(f"{path}: no MACRO {top}")
    return macro


def read_macro(tokens, position, name):
    macro = {"size": None, "pins": {}, "obstructions": Counter()}
    while True:
        keyword = tokens[position]
        if keyword == "END":
            if tokens[position + 1] != name:
                raise Unreadable(f"MACRO {name} ends with END {tokens[position + 1]}")
            return macro, position + 2
        if keyword == "PIN":
            pin_name = tokens[position + 1]
            pin, position = read_pin(tokens, position + 2, pin_name)
            if pin_name in macro["pins"]:
                raise Unreadable(f"PIN {pin_name} appears twice")
            macro["pins"][pin_name] = pin
        elif keyword == "OBS":
            shapes, position = read_shapes(tokens, position + 1, "OBS")
            for layer, _, _ in shapes:
                macro["obstructions"][layer] += 1
        else:
            words, position = read_statement(tokens, position)
            if keyword == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise Unreadable(f"cannot read '{' '.join(words)}'")
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword not in {"CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY", "EEQ"}:
                raise Unreadable(f"MACRO {name}: cannot read '{' '.join(words)}'")


def read_pin(tokens, position, name):
    pin = {"direction": None, "use": "SIGNAL", "ports": []}
    while True:
        keyword = tokens[position]
        if keyword == "END":
            if tokens[position + 1] != name:
                raise Unreadable(f"PIN {name} ends with END {tokens[position + 1]}")
            return pin, position + 2
        if keyword == "PORT":
            shapes, position = read_shapes(tokens, position + 1, f"PIN {name}")
            pin["ports"].append(shapes)
            continue
        words, position = read_statement(tokens, position)
        if keyword == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif keyword == "USE":
            pin["use"] = words[1]
        elif keyword not in {"SHAPE", "MUSTJOIN", "PROPERTY", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                             "GROUNDSENSITIVITY"} and not keyword.startswith("ANTENNA"):
            raise Unreadable(f"PIN {name}: cannot read '{' '.join(words)}'")


# Liberty

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\r?\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


def liberty_tokens(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Unreadable(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        token = match.group(0)
        if not (token[0].isspace() or token.startswith("/*") or token.startswith("\\")):
            tokens.append((token, position))
        position = match.end()
    return tokens


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read_liberty_group(tokens, position, text, path):
    group = {"attributes": {}, "complex": {}, "groups": []}
    while True:
        if position >= len(tokens):
            raise Unreadable(f"{path}: a group has no closing brace")
        token, offset = tokens[position]
        if token == "}":
            return group, position + 1
        following = tokens[position + 1][0] if position + 1 < len(tokens) else ""
        if following == ":":
            value = []
            position += 2
            while position < len(tokens) and tokens[position][0] != ";":
                if tokens[position][0] in "{}":
                    break
                value.append(unquote(tokens[position][0]))
                position += 1
            if position >= len(tokens) or tokens[position][0] != ";":
                line = text.count("\n", 0, offset) + 1
                raise Unreadable(f"{path}:{line}: attribute {token} has no ';'")
            group["attributes"][token] = " ".join(value)
            position += 1
        elif following == "(":
            arguments = []
            position += 2
            while position < len(tokens) and tokens[position][0] != ")":
                if tokens[position][0] != ",":
                    arguments.append(unquote(tokens[position][0]))
                position += 1
            position += 1
            after = tokens[position][0] if position < len(tokens) else ""
            if after == "{":
                child, position = read_liberty_group(tokens, position + 1, text, path)
                child["kind"] = token
                child["arguments"] = arguments
                group["groups"].append(child)
            elif after == ";":
                group["complex"].setdefault(token, arguments)
                position += 1
            else:
                line = text.count("\n", 0, offset) + 1
                raise Unreadable(f"{path}:{line}: {token}(...) is followed by '{after}'")
        else:
            line = text.count("\n", 0, offset) + 1
            raise Unreadable(f"{path}:{line}: cannot read '{token} {following}'")


def expand_pin_names(argument):
    match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", argument)
    if not match:
        return [argument]
    first, last = int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return [f"{match.group(1)}[{index}]" for index in range(first, last + step, step)]


def timing_arcs(group):
    arcs = []
    for timing in group["groups"]:
        if timing["kind"] != "timing":
            continue
        kind = timing["attributes"].get("timing_type", "combinational")
        for related in timing["attributes"].get("related_pin", "").split():
            arcs.append((related, kind))
    return arcs


def read_liberty(path, top):
    text = read_text(path)
    tokens = liberty_tokens(text, path)
    if len(tokens) < 4 or tokens[0][0] != "library" or tokens[1][0] != "(":
        raise Unreadable(f"{path}: does not start with a library group")
    close = next((index for index, token in enumerate(tokens) if token[0] == ")"), None)
    if close is None or close + 1 >= len(tokens) or tokens[close + 1][0] != "{":
        raise Unreadable(f"{path}: cannot read the library group")
    library, position = read_liberty_group(tokens, close + 2, text, path)
    if position != len(tokens):
        raise Unreadable(f"{path}: text after the library group")
    library_name = unquote(tokens[2][0])

    types = {}
    for group in library["groups"]:
        if group["kind"] == "type":
            attributes = group["attributes"]
            try:
                types[group["arguments"][0]] = (int(attributes["bit_from"]), int(attributes["bit_to"]),
                                                int(attributes["bit_width"]))
            except (KeyError, ValueError):
                raise Unreadable(f"{path}: bus type {group['arguments'][0]} lacks its bit range")
    cells = [group for group in library["groups"] if group["kind"] == "cell" and group["arguments"] == [top]]
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells named {top}")

    view = {"library": library_name, "pins": {}, "buses": {}, "supplies": []}
    for group in cells[0]["groups"]:
        if group["kind"] == "pg_pin":
            view["supplies"].append(group["arguments"][0])
        elif group["kind"] == "pin":
            for argument in group["arguments"]:
                for name in expand_pin_names(argument):
                    add_liberty_pin(view, name, group, group["attributes"].get("direction"), [], path)
        elif group["kind"] == "bus":
            name = group["arguments"][0]
            bus_type = group["attributes"].get("bus_type")
            if bus_type not in types:
                raise Unreadable(f"{path}: bus {name} has no known bus_type")
            first, last, width = types[bus_type]
            direction = group["attributes"].get("direction")
            view["buses"][name] = (direction, (first, last), width)
            shared = timing_arcs(group)
            members = [child for child in group["groups"] if child["kind"] == "pin"]
            for child in members:
                for argument in child["arguments"]:
                    for member in expand_pin_names(argument):
                        add_liberty_pin(view, member, child, child["attributes"].get("direction", direction),
                                        shared, path)
            step = 1 if last >= first else -1
            for index in range(first, last + step, step):
                member = f"{name}[{index}]"
                if member not in view["pins"]:
                    view["pins"][member] = {"direction": direction, "clock": False, "arcs": list(shared),
                                            "tree": {}}
        elif group["kind"] == "bundle":
            raise Unreadable(f"{path}: bundle {group['arguments'][0]} is not read by this check")
    return view


def add_liberty_pin(view, name, group, direction, shared, path):
    if name in view["pins"]:
        raise Unreadable(f"{path}: pin {name} appears twice")

    # clock tree paths at the smallest input transition, rising edge
    tree = {}
    for timing in group["groups"]:
        kind = timing["attributes"].get("timing_type")
        if timing["kind"] != "timing" or kind not in {"min_clock_tree_path", "max_clock_tree_path"}:
            continue
        for table in timing["groups"]:
            values = table["complex"].get("values")
            if table["kind"] == "cell_rise" and values:
                try:
                    tree[kind] = float(values[0].split(",")[0])
                except ValueError:
                    raise Unreadable(f"{path}: cannot read the {kind} table of {name}")
    view["pins"][name] = {"direction": direction, "clock": group["attributes"].get("clock") == "true",
                          "arcs": list(shared) + timing_arcs(group), "tree": tree}


# constraints

def tcl_commands(text):
    commands = []
    words = []
    word = ""
    depth_brace = depth_bracket = 0
    quoted = False
    started = False
    position = 0
    while position < len(text):
        char = text[position]
        if char == "\\" and position + 1 < len(text):
            if text[position + 1] == "\n" and not depth_brace:
                if depth_bracket or quoted:
                    word += " "
                elif started:
                    words.append(word)
                    word, started = "", False
                position += 2
                continue
            word += text[position:position + 2]
            started = True
            position += 2
            continue
        at_top = not depth_brace and not depth_bracket and not quoted
        if at_top and not words and not started and char == "#":
            end = text.find("\n", position)
            position = len(text) if end < 0 else end
            continue
        if at_top and char in " \t\r":
            if started:
                words.append(word)
                word, started = "", False
        elif at_top and char in "\n;":
            if started:
                words.append(word)
                word, started = "", False
            if words:
                commands.append(words)
            words = []
        else:
            if char == "{" and not depth_bracket and not quoted:
                depth_brace += 1
            elif char == "}" and not depth_bracket and not quoted:
                depth_brace -= 1
            elif char == "[" and not depth_brace and not quoted:
                depth_bracket += 1
            elif char == "]" and not depth_brace and not quoted:
                depth_bracket -= 1
            elif char == '"' and not depth_brace and not depth_bracket:
                quoted = not quoted
            word += char
            started = True
        position += 1
    if depth_brace or depth_bracket or quoted:
        raise Unreadable("unbalanced braces, brackets or quotes")
    if started:
        words.append(word)
    if words:
        commands.append(words)
    return commands


def literal(word):
    if word.startswith("{") and word.endswith("}"):
        return word[1:-1]
    if word.startswith('"') and word.endswith('"'):
        return word[1:-1]
    return word


class Constraints:
    IGNORED = {"current_design", "set_clock_uncertainty", "set_propagated_clock", "set_max_delay", "set_min_delay",
               "set_multicycle_path", "set_timing_derate", "set_load", "set_driving_cell", "set_input_transition",
               "set_clock_latency", "set_clock_transition", "set_clock_groups", "set_max_fanout",
               "set_max_transition", "set_max_capacitance", "set_units", "set_max_area", "set_disable_timing",
               "set_operating_conditions", "set_wire_load_model", "set_ideal_network", "set_dont_touch",
               "group_path", "set_clock_sense", "set_sense"}

    def __init__(self, path, bits):
        self.path = path
        self.bits = bits
        self.clocks = {}
        self.inputs = defaultdict(lambda: defaultdict(set))
        self.outputs = defaultdict(lambda: defaultdict(set))
        self.no_setup = set()
        self.no_hold = set()
        self.constants = set()
        try:
            commands = tcl_commands(read_text(path))
        except Unreadable as error:
            raise Unreadable(f"{path}: {error}")
        for words in commands:
            try:
                self.command(words)
            except Unreadable as error:
                raise Unreadable(f"{path}: {error} in '{' '.join(words)[:120]}'")

    def objects(self, word):
        word = word.strip()
        if not (word.startswith("[") and word.endswith("]")):
            return [("name", name) for name in literal(word).split()]
        inner = tcl_commands(word[1:-1])
        if len(inner) != 1:
            raise Unreadable(f"cannot read {word}")
        name, *arguments = inner[0]
        if name == "list":
            return [item for argument in arguments for item in self.objects(argument)]
        if name == "all_inputs":
            return [("port", bit) for bit, direction in self.bits.items() if direction == "input"]
        if name == "all_outputs":
            return [("port", bit) for bit, direction in self.bits.items() if direction == "output"]
        if name == "all_clocks":
            return [("clock", clock) for clock in self.clocks]
        kinds = {"get_ports": "port", "get_clocks": "clock", "get_pins": "pin", "get_cells": "cell",
                 "get_nets": "net", "get_lib_cells": "lib_cell"}
        if name not in kinds:
            raise Unreadable(f"cannot read {word}")
        patterns = [pattern for argument in arguments if not argument.startswith("-")
                    for pattern in literal(argument).split()]
        if kinds[name] != "port":
            return [(kinds[name], pattern) for pattern in patterns]
        ports = []
        for pattern in patterns:
            if pattern in self.bits:
                ports.append(("port", pattern))
                continue
            matched = [bit for bit in self.bits
                       if "*" in pattern and fnmatch.fnmatchcase(bit, pattern.replace("[", "[[]"))]
            if not matched:
                raise Unreadable(f"get_ports {pattern} matches no port of the netlist")
            ports.extend(("port", bit) for bit in matched)
        return ports

    def options(self, words, flags, valued):
        found = {}
        positional = []
        index = 1
        while index < len(words):
            word = words[index]
            if word in valued:
                if index + 1 >= len(words):
                    raise Unreadable(f"{word} has no value")
                found[word] = words[index + 1]
                index += 2
                continue
            if word in flags:
                found[word] = True
            elif word.startswith("-") and not re.fullmatch(r"-[\d.]+(e[-+]?\d+)?", word):
                raise Unreadable(f"unknown option {word}")
            else:
                positional.append(word)
            index += 1
        return found, positional

    def ports_of(self, word):
        items = self.objects(word)
        if any(kind != "port" for kind, _ in items):
            raise Unreadable(f"{word} holds more than ports")
        return [name for _, name in items]

    def command(self, words):
        name = words[0]
        if name in self.IGNORED:
            return
        if name == "create_clock":
            found, positional = self.options(words, {"-add"}, {"-name", "-period", "-waveform", "-comment"})
            sources = [item for word in positional for item in self.objects(word)]
            ports = [item for kind, item in sources if kind == "port"]
            clock = literal(found.get("-name", ports[0] if ports else ""))
            if not clock:
                raise Unreadable("a clock without a name")
            self.clocks[clock] = ports
        elif name in {"set_input_delay", "set_output_delay"}:
            found, positional = self.options(
                words, {"-min", "-max", "-rise", "-fall", "-add_delay", "-clock_fall", "-level_sensitive",
                        "-network_latency_included", "-source_latency_included"},
                {"-clock", "-reference_pin"})
            if "-clock" not in found:
                raise Unreadable("a port delay without a clock")
            if len(positional) != 2:
                raise Unreadable("expected a delay and its ports")
            clocks = [item for kind, item in self.objects(found["-clock"]) if kind in {"clock", "name"}]
            sides = [side for side in ("min", "max") if f"-{side}" in found] or ["min", "max"]
            table = self.inputs if name == "set_input_delay" else self.outputs
            for port in self.ports_of(positional[1]):
                for clock in clocks:
                    if clock not in self.clocks:
                        raise Unreadable(f"clock {clock} is not defined before its use")
                    table[port][clock].update(sides)
        elif name == "set_false_path":
            found, positional = self.options(words, {"-setup", "-hold", "-rise", "-fall"},
                                             {"-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to",
                                              "-fall_to", "-comment"})
            if positional:
                raise Unreadable("unexpected words")
            if "-from" not in found or set(found) & {"-to", "-through", "-rise_to", "-fall_to"}:
                return
            items = self.objects(found["-from"])
            ports = [item for kind, item in items if kind == "port"]
            both = "-setup" not in found and "-hold" not in found
            if both or "-setup" in found:
                self.no_setup.update(ports)
            if both or "-hold" in found:
                self.no_hold.update(ports)
        elif name == "set_case_analysis":
            _, positional = self.options(words, set(), set())
            if len(positional) != 2:
                raise Unreadable("expected a value and its objects")
            self.constants.update(item for kind, item in self.objects(positional[1]) if kind == "port")
        else:
            raise Unreadable(f"command {name} is not read by this check")


# pin order

def read_pin_order(path):
    pins = {}
    problems = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        words = line.split()
        try:
            if len(words) != 5:
                raise ValueError
            name, edge, layer = words[:3]
            x, y = float(words[3]), float(words[4])
            if edge not in EDGES:
                raise ValueError
        except ValueError:
            problems.append(f"{path}:{number}: cannot read '{line.strip()}'")
            continue
        if name in pins:
            problems.append(f"{path}:{number}: {name} is listed twice")
            continue
        pins[name] = (edge, layer, x, y)
    if not pins:
        problems.append(f"{path}: lists no pin")
    return pins, problems


# comparisons

class Report:
    def __init__(self):
        self.failures = 0

    def section(self, title, compared, problems, summary):
        if problems:
            self.failures += len(problems)
            print(f"{title}: {count(len(problems), 'mismatch')} in {compared}")
            for problem in problems[:SHOWN]:
                print(f"  MISMATCH {problem}")
            if len(problems) > SHOWN:
                print(f"  ... and {len(problems) - SHOWN} more")
        else:
            print(f"{title}: {compared}, {summary}")

    def unreadable(self, error):
        self.failures += 1
        print(f"UNREADABLE {error}")


def grouped(names):
    buses = defaultdict(list)
    for name in names:
        base, index = bit_name(name)
        buses[base].append(index)
    return buses


def compare_ports(ports, view_bits, view_name, direction_of):
    problems = []
    netlist_bits = port_bits(ports)
    for bit, direction in sorted(netlist_bits.items()):
        if bit not in view_bits:
            problems.append(f"{bit}: in the netlist, not in {view_name}")
        elif direction_of(view_bits[bit]) != direction:
            problems.append(f"{bit}: {direction} in the netlist, {direction_of(view_bits[bit])} in {view_name}")
    for bit in sorted(set(view_bits) - set(netlist_bits)):
        problems.append(f"{bit}: in {view_name}, not in the netlist")
    for base, indices in sorted(grouped(view_bits).items()):
        if base not in ports:
            continue
        range_bits = ports[base][1]
        if range_bits is None:
            if indices != [None]:
                problems.append(f"{base}: a single bit in the netlist, a bus of {len(indices)} in {view_name}")
            continue
        width = abs(range_bits[0] - range_bits[1]) + 1
        if None in indices or len(indices) != width:
            problems.append(f"{base}: {width} bits in the netlist, {len(indices)} in {view_name}")
    return problems


def compare_liberty_buses(ports, view, view_name):
    problems = []
    for name, (direction, (first, last), width) in sorted(view["buses"].items()):
        if name not in ports or ports[name][1] is None:
            continue
        netlist_direction, (msb, lsb) = ports[name]
        if (first, last) != (msb, lsb) or width != abs(msb - lsb) + 1:
            problems.append(f"{name}: [{msb}:{lsb}] in the netlist, [{first}:{last}] of width {width} "
                            f"in {view_name}")
        if direction != netlist_direction:
            problems.append(f"{name}: bus {netlist_direction} in the netlist, {direction} in {view_name}")
    return problems


def pin_edge(rect, width, height):
    x0, y0, x1, y1 = rect
    corner_x, corner_y = width / 2, height / 2
    near = lambda a, b: abs(a - b) < 1e-6
    if near(x0, 0):
        return "west"
    if near(y0, 0):
        return "south"
    if near(x1, width):
        return "east"
    if near(y1, height):
        return "north"
    if near(x1, corner_x) and y0 >= corner_y - 1e-6:
        return "notch_west"
    if near(y1, corner_y) and x0 >= corner_x - 1e-6:
        return "notch_south"
    return "inside"


def compare_pin_order(macro, order, lef_name, order_name):
    problems = []
    width, height = macro["size"]
    signal = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in {"POWER", "GROUND"}}
    edges = Counter()
    for name, pin in sorted(signal.items()):
        shapes = [shape for port in pin["ports"] for shape in port]
        if len(shapes) != 1 or shapes[0][1] != "RECT":
            problems.append(f"{name}: {len(shapes)} shapes in {lef_name}, one rectangle expected")
            continue
        layer, _, rect = shapes[0]
        edge = pin_edge(rect, width, height)
        x, y = (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2
        if name not in order:
            problems.append(f"{name}: in {lef_name} ({edge} {layer} {x:.3f} {y:.3f}), not in {order_name}")
            continue
        order_edge, order_layer, order_x, order_y = order[name]
        differences = []
        if edge != order_edge:
            differences.append(f"edge {edge} against {order_edge}")
        if layer != order_layer:
            differences.append(f"layer {layer} against {order_layer}")
        if abs(x - order_x) > POSITION_TOLERANCE_UM or abs(y - order_y) > POSITION_TOLERANCE_UM:
            differences.append(f"centre {x:.3f} {y:.3f} against {order_x:.3f} {order_y:.3f}")
        if differences:
            problems.append(f"{name}: {', '.join(differences)}")
        else:
            edges[(edge, layer)] += 1
    for name in sorted(set(order) - set(signal)):
        problems.append(f"{name}: in {order_name}, not a signal pin of {lef_name}")
    return problems, edges


def compare_arcs(constraints, view, view_name):
    problems = []
    clock_port = {}
    for clock, ports in constraints.clocks.items():
        for port in ports:
            clock_port[clock] = port
            pin = view["pins"].get(port)
            if pin is None:
                problems.append(f"{port}: clock {clock} of the constraints, no pin in {view_name}")
            elif not pin["clock"]:
                problems.append(f"{port}: clock {clock} of the constraints, not a clock pin in {view_name}")

    counts = Counter()
    expected = ((constraints.inputs, "input", {"max": (SETUP_TYPES, "setup"), "min": (HOLD_TYPES, "hold")}),
                (constraints.outputs, "output", {"max": (OUTPUT_TYPES, "clock to output"),
                                                 "min": (OUTPUT_TYPES, "clock to output")}))
    for table, direction, arc_kinds in expected:
        for port, by_clock in sorted(table.items()):
            pin = view["pins"].get(port)
            if pin is None:
                problems.append(f"{port}: constrained, no pin in {view_name}")
                continue
            for clock, sides in sorted(by_clock.items()):
                related = clock_port.get(clock)
                if related is None:
                    problems.append(f"{port}: clock {clock} has no port, so no arc can be related to it")
                    continue
                for side in sorted(sides):
                    excepted = constraints.no_setup if side == "max" else constraints.no_hold
                    if direction == "input" and port in excepted:
                        continue
                    kinds, label = arc_kinds[side]
                    if any(arc_related == related and kind in kinds for arc_related, kind in pin["arcs"]):
                        counts[(direction, side)] += 1
                    else:
                        problems.append(f"{port}: {side} {direction} delay on {clock} in the constraints, no {label} "
                                        f"arc from {related} in {view_name}")
    return problems, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", help="folder of the hand-off views (build/pnr)")
    parser.add_argument("--pin-order", required=True, help="pin order: port edge layer x_um y_um a line")
    parser.add_argument("--top", default="retimer")
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--sdc", help="constraints of the views, final.sdc beside them unless given")
    args = parser.parse_args()

    netlist_path = os.path.join(args.views, "final.v")
    lef_path = os.path.join(args.views, "final.lef")
    sdc_path = args.sdc or os.path.join(args.views, "final.sdc")
    liberty_paths = [os.path.join(args.views, f"{args.top}_{corner}.lib") for corner in args.corners]
    report = Report()
    print(f"views check of {args.views}, pin order {args.pin_order}")

    # inputs
    ports = macro = order = constraints = None
    views = {}
    try:
        ports = read_netlist(netlist_path, args.top)
        bits = port_bits(ports)
        directions = Counter(bits.values())
        print(f"read {netlist_path}: module {args.top}, {len(ports)} ports, {len(bits)} bits "
              f"({directions['input']} in, {directions['output']} out, {directions['inout']} inout)")
    except Unreadable as error:
        report.unreadable(error)
    try:
        macro = read_lef(lef_path, args.top)
        if macro["size"] is None:
            raise Unreadable(f"{lef_path}: MACRO {args.top} has no SIZE")
        supplies = {name: len(pin["ports"]) for name, pin in macro["pins"].items()
                    if pin["use"] in {"POWER", "GROUND"}}
        supply_text = ", ".join(f"{name} ({count(number, 'port')})" for name, number in sorted(supplies.items()))
        signals = len(macro["pins"]) - len(supplies)
        print(f"read {lef_path}: {macro['size'][0]:.3f} x {macro['size'][1]:.3f} um, {signals} signal pins, "
              f"supply pins {supply_text}; obstructions on {' '.join(sorted(macro['obstructions']))}")
    except Unreadable as error:
        report.unreadable(error)
    for path in liberty_paths:
        try:
            views[path] = read_liberty(path, args.top)
            view = views[path]
            clocks = [name for name, pin in view["pins"].items() if pin["clock"]]
            print(f"read {path}: library {view['library']}, {len(view['pins'])} pins, {len(view['buses'])} buses, "
                  f"clock pins {' '.join(sorted(clocks)) or 'none'}, supply pins {' '.join(view['supplies'])}")
            for clock in sorted(clocks):
                tree = view["pins"][clock]["tree"]
                if len(tree) == 2:
                    print(f"  {clock}: clock tree path {tree['min_clock_tree_path']:.1f} to "
                          f"{tree['max_clock_tree_path']:.1f} ps at the smallest input transition (rise)")
        except Unreadable as error:
            report.unreadable(error)
    try:
        order, problems = read_pin_order(args.pin_order)
        for problem in problems:
            report.unreadable(problem)
        print(f"read {args.pin_order}: {len(order)} pins")
    except Unreadable as error:
        report.unreadable(error)
    if ports is not None:
        try:
            constraints = Constraints(sdc_path, port_bits(ports))
            clocks = ", ".join(f"{name} on {' '.join(sources) or 'no port'}"
                               for name, sources in constraints.clocks.items())
            print(f"read {sdc_path}: clocks {clocks}; {len(constraints.inputs)} inputs and "
                  f"{len(constraints.outputs)} outputs with delays, "
                  f"{count(len(constraints.constants), 'port')} held by case analysis")
        except Unreadable as error:
            report.unreadable(error)

    # ports of each view against the netlist
    if ports is not None and macro is not None:
        lef_bits = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in {"POWER", "GROUND"}}
        problems = compare_ports(ports, lef_bits, "final.lef", lambda pin: pin["direction"])
        report.section("ports, netlist against final.lef", f"{len(lef_bits)} pins", problems,
                       "names, directions and bus widths match")
    for path, view in views.items():
        if ports is None:
            continue
        name = os.path.basename(path)
        problems = compare_ports(ports, view["pins"], name, lambda pin: pin["direction"])
        problems += compare_liberty_buses(ports, view, name)
        report.section(f"ports, netlist against {name}", f"{len(view['pins'])} pins", problems,
                       "names, directions and bus widths match")

    # pin positions against the pin order
    if macro is not None and order is not None:
        problems, edges = compare_pin_order(macro, order, "final.lef", os.path.basename(args.pin_order))
        summary = ", ".join(f"{edge} {layer} {number}" for (edge, layer), number in sorted(edges.items()))
        report.section("pins, final.lef against the pin order", f"{len(order)} pins", problems,
                       f"edge, layer and centre match ({summary})")

    # clocks and arcs of the constrained ports
    if constraints is not None:
        constrained = set(constraints.inputs) | set(constraints.outputs)
        for path, view in views.items():
            name = os.path.basename(path)
            problems, counts = compare_arcs(constraints, view, name)
            summary = (f"clock pins {' '.join(sorted(constraints.clocks))}; setup arcs {counts[('input', 'max')]}, "
                       f"hold arcs {counts[('input', 'min')]}, clock to output arcs for "
                       f"{counts[('output', 'max')]} late and {counts[('output', 'min')]} early delays")
            report.section(f"arcs, constraints against {name}", f"{len(constrained)} constrained ports", problems,
                           summary)
        loose = sorted(bit for bit in port_bits(ports) if bit not in constrained
                       and not any(bit in table for table in constraints.clocks.values()))
        print(f"ports without a clock or delay in the constraints: {' '.join(loose) or 'none'}")

    if report.failures:
        print(f"VIEWS CHECK FAIL: {count(report.failures, 'mismatch')} or unreadable inputs")
        sys.exit(1)
    print("VIEWS CHECK PASS")


if __name__ == "__main__":
    main()
