#!/usr/bin/env python3
"""View consistency check of both levels."""

import argparse
import fnmatch
import os
import re
import shutil
import sys
import tomllib

from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("kantele_acl", "acl_slice")
CORNERS = ("slow", "typical", "fast")

# Ports that each mode clocks. In shift the top's clock muxes put tck on
# every register, and the slice takes tck on its core_clk port.
MODE_CLOCKS = {
    "kantele_acl": {
        "func": {"core_clk", "cfg_clk", "tck"},
        "func_off": {"core_clk", "cfg_clk", "tck"},
        "shift": {"tck"},
    },
    "acl_slice": {
        "func": {"core_clk"},
        "shift": {"core_clk"},
    },
}


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"cannot read {shown(path)}: {error.strerror}")
    except UnicodeDecodeError:
        raise Unreadable(f"cannot read {shown(path)}: not text")


def shown(path):
    path = Path(os.path.abspath(path))
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def bits(name, msb, lsb):
    """Bit names of a vector, or the name of a scalar."""
    if msb is None:
        return [name]
    step = 1 if int(msb) >= int(lsb) else -1
    return [f"{name}[{index}]" for index in range(int(lsb), int(msb) + step, step)]


# Netlist

def read_netlist(path, level):
    text = read_text(path)
    header = re.search(r"^module\s+" + re.escape(level) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        raise Unreadable(f"{shown(path)} has no module {level}")
    body_end = text.find("endmodule", header.end())
    if body_end < 0:
        raise Unreadable(f"{shown(path)}: module {level} has no endmodule")
    listed = [name.strip() for name in header.group(1).split(",") if name.strip()]
    ports = {}
    declared = set()
    pattern = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", re.M)
    for match in pattern.finditer(text, header.end(), body_end):
        direction, msb, lsb, name = match.groups()
        declared.add(name)
        for bit in bits(name, msb, lsb):
            ports[bit] = direction
    if not ports:
        raise Unreadable(f"{shown(path)}: module {level} declares no port")
    if set(listed) != declared:
        raise Unreadable(f"{shown(path)}: the port list and the declarations of {level} differ "
                         f"({' '.join(sorted(set(listed) ^ declared))})")
    return ports


# LEF

def read_lef(path, level):
    """Pins (name to direction and use), obstruction and pin rectangles, and size."""
    lines = read_text(path).splitlines()
    pins = {}
    rects = []
    size = None
    macro_found = False
    obs_found = False
    state = ["top"]
    pin = None
    layer = None
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.replace(";", " ; ").split()
        keyword = words[0]
        where = state[-1]

        def unparsed():
            raise Unreadable(f"{shown(path)} line {number}: cannot read '{line}' in {where}")

        if where == "top":
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                continue
            if keyword == "UNITS":
                state.append("units")
            elif keyword == "MACRO":
                if len(words) != 2 or words[1] != level:
                    raise Unreadable(f"{shown(path)} line {number}: macro {' '.join(words[1:])} is not {level}")
                macro_found = True
                state.append("macro")
            elif words == ["END", "LIBRARY"]:
                state.append("done")
            else:
                unparsed()
        elif where == "units":
            if words == ["END", "UNITS"]:
                state.pop()
            elif keyword != "DATABASE":
                unparsed()
        elif where == "macro":
            if keyword in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
                continue
            if keyword == "SIZE":
                if len(words) < 5 or words[2] != "BY":
                    unparsed()
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN" and len(words) == 2:
                pin = words[1]
                if pin in pins:
                    raise Unreadable(f"{shown(path)} line {number}: pin {pin} given twice")
                pins[pin] = {"direction": None, "use": "SIGNAL"}
                state.append("pin")
            elif keyword == "OBS":
                obs_found = True
                state.append("obs")
            elif words == ["END", level]:
                state.pop()
            else:
                unparsed()
        elif where == "pin":
            if keyword == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif keyword == "USE":
                pins[pin]["use"] = words[1]
            elif keyword in ("SHAPE", "PROPERTY") or keyword.startswith("ANTENNA"):
                continue
            elif keyword == "PORT":
                state.append("port")
            elif words == ["END", pin]:
                state.pop()
            else:
                unparsed()
        elif where in ("port", "obs"):
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                numbers = [word for word in words[1:] if word != ";"]
                if layer is None or len(numbers) != 4:
                    unparsed()
                rects.append((where, pin if where == "port" else None, layer, *map(float, numbers)))
            elif keyword in ("POLYGON", "VIA", "CLASS", "WIDTH"):
                continue
            elif words == ["END"]:
                state.pop()
                layer = None
            else:
                unparsed()
        else:
            unparsed()
    if not macro_found:
        raise Unreadable(f"{shown(path)} has no MACRO {level}")
    if state != ["top", "done"]:
        raise Unreadable(f"{shown(path)} ends inside {state[-1]}")
    if size is None:
        raise Unreadable(f"{shown(path)} has no SIZE")
    if not obs_found:
        raise Unreadable(f"{shown(path)} has no OBS section")
    if not pins:
        raise Unreadable(f"{shown(path)} has no PIN")
    for name, entry in pins.items():
        if entry["direction"] is None:
            raise Unreadable(f"{shown(path)}: pin {name} has no DIRECTION")
    return pins, rects, size


# Liberty

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|\n|[(){}:;,]|[^\s(){}:;,"]+|[ \t\r]+', re.S)


def liberty_tokens(path, text):
    position = 0
    tokens = []
    line = 1
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise Unreadable(f"{shown(path)} line {line}: cannot read '{text[position:position + 20]}'")
        token = match.group(0)
        position = match.end()
        if token == "\n":
            tokens.append(("\n", line))
            line += 1
        elif token.startswith("/*") or token == "\\\n" or token.isspace():
            line += token.count("\n")
        else:
            tokens.append((token[1:-1] if token.startswith('"') else token, line))
    return tokens


def read_liberty_groups(path):
    """The Liberty file as nested groups: (name, args, attributes, groups)."""
    text = read_text(path)
    tokens = liberty_tokens(path, text)
    index = 0

    def skip_newlines():
        nonlocal index
        while index < len(tokens) and tokens[index][0] == "\n":
            index += 1

    def expect(value):
        nonlocal index
        skip_newlines()
        if index >= len(tokens) or tokens[index][0] != value:
            found = tokens[index] if index < len(tokens) else ("end of file", "end")
            raise Unreadable(f"{shown(path)} line {found[1]}: expected '{value}', found '{found[0]}'")
        index += 1

    def body():
        nonlocal index
        attributes = {}
        groups = []
        while True:
            skip_newlines()
            if index >= len(tokens):
                raise Unreadable(f"{shown(path)}: a group has no end")
            name, line = tokens[index]
            if name == "}":
                index += 1
                return attributes, groups
            index += 1
            skip_newlines()
            if index >= len(tokens):
                raise Unreadable(f"{shown(path)} line {line}: {name} has no value")
            mark = tokens[index][0]
            if mark == ":":
                index += 1
                value = []
                while index < len(tokens) and tokens[index][0] not in (";", "\n", "}"):
                    value.append(tokens[index][0])
                    index += 1
                if index < len(tokens) and tokens[index][0] == ";":
                    index += 1
                attributes[name] = " ".join(value)
            elif mark == "(":
                index += 1
                arguments = []
                while index < len(tokens) and tokens[index][0] != ")":
                    if tokens[index][0] not in (",", "\n"):
                        arguments.append(tokens[index][0])
                    index += 1
                expect(")")
                while index < len(tokens) and tokens[index][0] == "\n":
                    index += 1
                if index < len(tokens) and tokens[index][0] == "{":
                    index += 1
                    group_attributes, group_groups = body()
                    groups.append((name, arguments, group_attributes, group_groups))
                elif index < len(tokens) and tokens[index][0] == ";":
                    index += 1
            else:
                raise Unreadable(f"{shown(path)} line {line}: cannot read '{name} {mark}'")

    skip_newlines()
    if index >= len(tokens) or tokens[index][0] != "library":
        raise Unreadable(f"{shown(path)} does not begin with a library group")
    index += 1
    expect("(")
    library = tokens[index][0]
    index += 1
    expect(")")
    expect("{")
    attributes, groups = body()
    skip_newlines()
    if index != len(tokens):
        raise Unreadable(f"{shown(path)} line {tokens[index][1]}: text after the library group")
    return library, attributes, groups


def read_liberty(path, level):
    """The library name, and the cell's pins: name to direction and clock flag."""
    library, _, groups = read_liberty_groups(path)
    types = {}
    for name, arguments, attributes, _ in groups:
        if name == "type" and arguments:
            types[arguments[0]] = attributes
    cells = [group for group in groups if group[0] == "cell" and group[1] == [level]]
    if len(cells) != 1:
        raise Unreadable(f"{shown(path)} has {len(cells)} cells named {level}")
    pins = {}

    def add(name, attributes, direction=None):
        direction = attributes.get("direction", direction)
        if direction is None:
            raise Unreadable(f"{shown(path)}: pin {name} has no direction")
        if name in pins:
            raise Unreadable(f"{shown(path)}: pin {name} given twice")
        pins[name] = {"direction": direction, "clock": attributes.get("clock") == "true"}

    for name, arguments, attributes, children in cells[0][3]:
        if name == "pin":
            add(arguments[0], attributes)
        elif name == "bus":
            members = [child for child in children if child[0] == "pin"]
            if members:
                for _, member_arguments, member_attributes, _ in members:
                    add(member_arguments[0], member_attributes, attributes.get("direction"))
            else:
                kind = types.get(attributes.get("bus_type"))
                if kind is None:
                    raise Unreadable(f"{shown(path)}: bus {arguments[0]} has no type")
                for bit in bits(arguments[0], kind["bit_from"], kind["bit_to"]):
                    add(bit, attributes)
    if not pins:
        raise Unreadable(f"{shown(path)}: cell {level} has no pin")
    return library, pins


# SDC

def tcl_words(text):
    """Split one Tcl command into words, keeping brackets and braces whole."""
    words = []
    current = ""
    depth = 0
    for character in text:
        if character in "[{":
            depth += 1
        elif character in "]}":
            depth -= 1
        if character.isspace() and depth == 0:
            if current:
                words.append(current)
            current = ""
        else:
            current += character
        if depth < 0:
            raise ValueError("unbalanced brackets")
    if depth:
        raise ValueError("unbalanced brackets")
    if current:
        words.append(current)
    return words


def sdc_commands(path):
    """Each command of a written SDC with its line number."""
    command = ""
    start = 0
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not command:
            start = number
        if line.endswith("\\"):
            command += line[:-1] + " "
            continue
        command = (command + line).strip()
        if command and not command.startswith("#"):
            yield start, command
        command = ""
    if command:
        raise Unreadable(f"{shown(path)} ends inside a command")


OBJECT_COMMANDS = {"get_ports", "get_clocks", "get_pins", "get_cells", "get_nets", "get_lib_cells",
                   "get_lib_pins", "all_inputs", "all_outputs", "all_clocks", "all_registers", "list"}


def objects(word):
    """(kind, name) pairs of a bracketed query, or None for a plain word."""
    if not (word.startswith("[") and word.endswith("]")):
        return None
    words = tcl_words(word[1:-1])
    if not words or words[0] not in OBJECT_COMMANDS:
        raise ValueError(f"unknown query '{word}'")
    if words[0] == "list":
        found = []
        for item in words[1:]:
            inner = objects(item)
            if inner is None:
                raise ValueError(f"unknown list item '{item}'")
            found.extend(inner)
        return found
    kind = words[0][4:] if words[0].startswith("get_") else words[0]
    found = []
    for item in words[1:]:
        if item.startswith("-"):
            continue
        item = item[1:-1] if item.startswith("{") else item.replace("\\", "")
        found.extend((kind, name) for name in item.split())
    return found


SDC_COMMANDS = {
    "current_design", "set_units", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_clock_latency", "set_clock_transition", "set_clock_groups", "set_clock_sense", "set_sense",
    "set_propagated_clock", "set_case_analysis", "set_logic_zero", "set_logic_one", "set_driving_cell",
    "set_drive", "set_input_transition", "set_input_delay", "set_output_delay", "set_load",
    "set_port_fanout_number", "set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path",
    "set_timing_derate", "set_max_transition", "set_max_capacitance", "set_max_fanout",
    "set_disable_timing", "set_operating_conditions", "set_wire_load_mode", "set_wire_load_model",
    "group_path", "set_ideal_network", "set_min_pulse_width", "set_data_check", "set_max_time_borrow",
    "set_max_area", "set_fanout_load", "set_resistance",
}
INPUT_COMMANDS = {"create_clock", "set_case_analysis", "set_logic_zero", "set_logic_one", "set_driving_cell",
                  "set_drive", "set_input_transition", "set_input_delay"}
OUTPUT_COMMANDS = {"create_generated_clock", "set_output_delay", "set_load", "set_port_fanout_number"}
FROM_OPTIONS = {"-from", "-rise_from", "-fall_from", "-source"}
TO_OPTIONS = {"-to", "-rise_to", "-fall_to"}


def read_sdc(path, level):
    """Ports that the SDC names, each with the directions it allows, and the clock ports."""
    named = []
    clock_ports = set()
    design = None
    for number, line in sdc_commands(path):
        try:
            words = tcl_words(line)
            command = words[0]
            if command not in SDC_COMMANDS:
                raise ValueError(f"unknown command {command}")
            if command == "current_design":
                design = words[1] if len(words) > 1 else None
            for position, word in enumerate(words[1:], 1):
                found = objects(word)
                if not found:
                    continue
                option = words[position - 1]
                if option in FROM_OPTIONS:
                    allowed = {"input", "inout"}
                elif option in TO_OPTIONS:
                    allowed = {"output", "inout"}
                elif option.startswith("-") and not re.fullmatch(r"-[0-9.]+", option) and option not in {
                        "-add_delay", "-max", "-min", "-rise", "-fall", "-pin_load", "-wire_load", "-hold",
                        "-setup", "-ignore_clock_latency", "-network_latency_included",
                        "-source_latency_included", "-clock_fall", "-level_sensitive"}:
                    allowed = {"input", "output", "inout"}
                elif command in INPUT_COMMANDS:
                    allowed = {"input", "inout"}
                elif command in OUTPUT_COMMANDS:
                    allowed = {"output", "inout"}
                else:
                    allowed = {"input", "output", "inout"}
                for kind, name in found:
                    if kind == "ports":
                        named.append((name, allowed, number, command))
                        if command == "create_clock" and position == len(words) - 1:
                            clock_ports.add(name)
        except (ValueError, IndexError) as error:
            raise Unreadable(f"{shown(path)} line {number}: cannot read '{line[:80]}': {error}")
    if design != level:
        raise Unreadable(f"{shown(path)} has no current_design {level}")
    return named, clock_ports


# UPF

def read_upf(path, level):
    """Supply ports with the use of the net that each one carries."""
    text = read_text(path).replace("\\\n", " ")
    ports = []
    connections = {}
    power = set()
    ground = set()
    top = None
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        try:
            words = tcl_words(line)
        except ValueError as error:
            raise Unreadable(f"{shown(path)} line {number}: {error}")
        if words[0] == "set_design_top":
            top = words[1]
        elif words[0] == "create_supply_port":
            ports.append(words[1])
        elif words[0] == "connect_supply_net" and "-ports" in words:
            for port in words[words.index("-ports") + 1].strip("{}").split():
                connections[port] = words[1]
        elif words[0] == "set_domain_supply_net":
            for option, uses in (("-primary_power_net", power), ("-primary_ground_net", ground)):
                if option in words:
                    uses.add(words[words.index(option) + 1])
    if top != level:
        raise Unreadable(f"{shown(path)} has no set_design_top {level}")
    if not ports:
        raise Unreadable(f"{shown(path)} has no create_supply_port")
    if not power or not ground:
        raise Unreadable(f"{shown(path)} has no primary power and ground nets")
    supplies = {}
    for port in ports:
        net = connections.get(port)
        if net is None:
            raise Unreadable(f"{shown(path)}: supply port {port} is connected to no net")
        if net in power:
            supplies[port] = "POWER"
        elif net in ground:
            supplies[port] = "GROUND"
        else:
            raise Unreadable(f"{shown(path)}: supply port {port} carries {net}, which no domain uses")
    return supplies


# Keep-out

def keepout(size):
    """The monitor keep-out (x1, y1, x2, y2 in um) and its layers, from the top's flow settings."""
    settings = {}
    for line in read_text(ROOT / "flow/top/config.mk").splitlines():
        match = re.match(r"\s*export\s+(KEEPOUT_\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    missing = {"KEEPOUT_SIZE", "KEEPOUT_CENTER", "KEEPOUT_LAYERS"} - settings.keys()
    if missing:
        raise Unreadable(f"flow/top/config.mk has no {' '.join(sorted(missing))}")
    # As flow/top_regions.tcl computes it, in database units
    width = round(size[0] * 1000)
    side = round(float(settings["KEEPOUT_SIZE"]) * 1000)
    x1 = round(width * float(settings["KEEPOUT_CENTER"])) - side // 2
    return (x1 / 1000, 0.0, (x1 + side) / 1000, side / 1000), settings["KEEPOUT_LAYERS"].split()


# Checks

class Check:
    def __init__(self):
        self.failures = []
        self.files = 0

    def fail(self, text):
        self.failures.append(text)
        print(f"check_views: FAIL {text}", flush=True)

    def note(self, text):
        print(f"check_views: {text}", flush=True)

    def compare(self, what, reference, view, direction_of):
        """Compare a view's signal pins with the netlist's ports."""
        bad = 0
        for name in sorted(reference.keys() - view.keys()):
            self.fail(f"{what}: port {name} of the netlist is missing")
            bad += 1
        for name in sorted(view.keys() - reference.keys()):
            self.fail(f"{what}: pin {name} is not a port of the netlist")
            bad += 1
        for name in sorted(reference.keys() & view.keys()):
            if direction_of(view[name]) != reference[name]:
                self.fail(f"{what}: pin {name} is {direction_of(view[name])}, the netlist's port is {reference[name]}")
                bad += 1
        return bad


def check_level(check, level, views, handoff):
    """Every view of one level against its netlist, SDC modes and UPF."""
    try:
        netlist_path = handoff / "netlist" / f"{level}.v"
        ports = read_netlist(netlist_path, level)
        check.files += 1
        check.note(f"{level}: netlist {shown(netlist_path)}, {len(ports)} ports")
    except Unreadable as error:
        check.fail(f"{level}: {error}")
        return

    try:
        upf_path = handoff / "upf" / f"{level}.upf"
        supplies = read_upf(upf_path, level)
        check.files += 1
        check.note(f"{level}: UPF {shown(upf_path)}, supply ports "
                   + " ".join(f"{name} ({use.lower()})" for name, use in sorted(supplies.items())))
    except Unreadable as error:
        check.fail(f"{level}: {error}")
        supplies = None

    # LEF: signal pins against the netlist, supply pins against the UPF
    for lef_path in (views / level / f"{level}.lef", handoff / "lef" / f"{level}.lef"):
        try:
            pins, rects, size = read_lef(lef_path, level)
        except Unreadable as error:
            check.fail(f"{level}: {error}")
            continue
        check.files += 1
        what = f"{level} LEF {shown(lef_path)}"
        signals = {name: entry for name, entry in pins.items() if entry["use"] not in ("POWER", "GROUND")}
        bad = check.compare(what, ports, signals, lambda entry: entry["direction"].lower())
        lef_supplies = {name: entry["use"] for name, entry in pins.items() if entry["use"] in ("POWER", "GROUND")}
        if supplies is not None:
            for name in sorted(supplies.keys() - lef_supplies.keys()):
                check.fail(f"{what}: supply port {name} of the UPF has no pin")
                bad += 1
            for name in sorted(lef_supplies.keys() - supplies.keys()):
                check.fail(f"{what}: supply pin {name} is no supply port of the UPF")
                bad += 1
            for name in sorted(lef_supplies.keys() & supplies.keys()):
                if lef_supplies[name] != supplies[name]:
                    check.fail(f"{what}: supply pin {name} is {lef_supplies[name]}, the UPF's port {supplies[name]}")
                    bad += 1
        if level == "kantele_acl":
            try:
                box, layers = keepout(size)
            except Unreadable as error:
                check.fail(f"{what}: {error}")
                continue
            inside = [rect for rect in rects if rect[2] in layers
                      and min(rect[5], box[2]) > max(rect[3], box[0]) and min(rect[6], box[3]) > max(rect[4], box[1])]
            for kind, pin, layer, *corners in inside[:10]:
                check.fail(f"{what}: {'pin ' + pin if pin else 'obstruction'} on {layer} "
                           f"{' '.join(f'{value:g}' for value in corners)} lies in the keep-out")
            bad += len(inside)
            if not inside:
                check.note(f"{what}: keep-out {' '.join(f'{value:g}' for value in box)} open on {' '.join(layers)}")
        if not bad:
            check.note(f"{what}: {len(signals)} signal pins and {len(lef_supplies)} supply pins agree")

    # Liberty at each corner: pins against the netlist, clock pins kept
    clock_pins = None
    for corner in CORNERS:
        for lib_path in (views / level / f"{level}_{corner}.lib", handoff / "lib" / f"{level}_{corner}.lib"):
            try:
                library, pins = read_liberty(lib_path, level)
            except Unreadable as error:
                check.fail(f"{level}: {error}")
                continue
            check.files += 1
            what = f"{level} Liberty {shown(lib_path)}"
            bad = 0
            if library != f"{level}_{corner}":
                check.fail(f"{what}: library {library} is not {level}_{corner}")
                bad += 1
            # The timing model gives the supply pins as inputs without arcs
            supply_pins = {name for name in pins if supplies is not None and name in supplies}
            signals = {name: entry for name, entry in pins.items() if name not in supply_pins}
            bad += check.compare(what, ports, signals, lambda entry: entry["direction"])
            clocks = {name for name, entry in pins.items() if entry["clock"]}
            if clock_pins is None:
                clock_pins = clocks
            elif clocks != clock_pins:
                check.fail(f"{what}: clock pins {' '.join(sorted(clocks))} differ from the other views' "
                           f"{' '.join(sorted(clock_pins))}")
                bad += 1
            if not bad:
                check.note(f"{what}: {len(signals)} signal pins agree, supply pins {' '.join(sorted(supply_pins)) or 'none'}, "
                           f"clocks {' '.join(sorted(clocks))}")

    # SDC of every sign-off mode
    try:
        config = tomllib.loads(read_text(ROOT / "signoff" / f"{level}.toml"))
    except (Unreadable, tomllib.TOMLDecodeError) as error:
        check.fail(f"{level}: signoff/{level}.toml: {error}")
        return
    modes = [mode["name"] for mode in config.get("mode", [])]
    if not modes:
        check.fail(f"{level}: signoff/{level}.toml has no [[mode]]")
    table = MODE_CLOCKS.get(level, {})
    used = set()
    for mode in modes:
        sdc_path = handoff / "sdc" / f"{level}_{mode}.sdc"
        try:
            named, clock_ports = read_sdc(sdc_path, level)
        except Unreadable as error:
            check.fail(f"{level}: {error}")
            continue
        check.files += 1
        what = f"{level} SDC {shown(sdc_path)}"
        bad = 0
        seen = set()
        for pattern, allowed, number, command in named:
            matched = fnmatch.filter(ports, pattern) if any(mark in pattern for mark in "*?") else (
                [pattern] if pattern in ports else [])
            if not matched:
                check.fail(f"{what} line {number}: {command} names port {pattern}, which the netlist does not have")
                bad += 1
                continue
            for name in matched:
                seen.add(name)
                if ports[name] not in allowed:
                    check.fail(f"{what} line {number}: {command} takes {name} as {' or '.join(sorted(allowed))}, "
                               f"the netlist's port is {ports[name]}")
                    bad += 1
        if mode not in table:
            check.fail(f"{what}: mode {mode} has no entry in the clock table of scripts/check_views.py")
            bad += 1
        else:
            expected = table[mode]
            used |= expected
            if clock_ports != expected:
                check.fail(f"{what}: clocks on {' '.join(sorted(clock_ports)) or 'no port'}, "
                           f"expected {' '.join(sorted(expected))}")
                bad += 1
            if clock_pins is not None:
                for name in sorted(expected - clock_pins):
                    check.fail(f"{what}: {name} is a clock in {mode} but no clock pin of the Liberty")
                    bad += 1
        if not bad:
            check.note(f"{what}: {len(seen)} ports named, each as the netlist has it, "
                       f"clocks {' '.join(sorted(clock_ports))}")
    if clock_pins is not None and modes:
        for name in sorted(clock_pins - used):
            check.fail(f"{level}: clock pin {name} of the Liberty is a clock in no mode")


def run(views, handoff):
    check = Check()
    for level in LEVELS:
        check.note(f"{level}: views in {shown(views)}, hand-off in {shown(handoff)}")
        check_level(check, level, views, handoff)
    return check


# Bad inputs

def rename_pin(path, pin):
    """Rename one pin of a LEF in place."""
    text = read_text(path)
    renamed, count = re.subn(rf"^(\s*)(PIN|END) {re.escape(pin)}$", rf"\1\2 {pin}_renamed", text, flags=re.M)
    if count != 2:
        raise Unreadable(f"{shown(path)} has no pin {pin} to rename")
    Path(path).write_text(renamed)
    print(f"check_views: pin {pin} of {shown(path)} renamed {pin}_renamed")


def flip_direction(path, pin):
    """Turn one input pin of a Liberty into an output, in place."""
    text = read_text(path)
    pattern = rf'(pin\("{re.escape(pin)}"\)\s*\{{\s*direction\s*:\s*)input'
    flipped, count = re.subn(pattern, r"\1output", text)
    if count != 1:
        raise Unreadable(f"{shown(path)} has no input pin {pin} to flip")
    Path(path).write_text(flipped)
    print(f"check_views: pin {pin} of {shown(path)} turned from input to output")


def bad_inputs(views, handoff, scratch):
    """Run the check on copies with one fault each; each must fail, and only in the damaged file."""
    cases = [
        ("pin_renamed", Path("kantele_acl/kantele_acl.lef"), lambda path: rename_pin(path, "cfg_ack"),
         "pin cfg_ack_renamed is not a port of the netlist"),
        ("direction_flipped", Path("acl_slice/acl_slice_fast.lib"), lambda path: flip_direction(path, "rst_n"),
         "pin rst_n is output, the netlist's port is input"),
    ]
    caught = 0
    for name, damaged, plant, expected in cases:
        copy = scratch / name
        shutil.rmtree(copy, ignore_errors=True)
        shutil.copytree(views, copy)
        print(f"check_views: bad input {name} in {shown(copy)}")
        plant(copy / damaged)
        check = run(copy, handoff)
        elsewhere = [line for line in check.failures if shown(copy / damaged) not in line]
        if any(expected in line for line in check.failures) and not elsewhere:
            print(f"check_views: bad input {name} failed as it must ({len(check.failures)} failures, all in {damaged})")
            caught += 1
        else:
            print(f"check_views: bad input {name} was not caught as it must: "
                  f"'{expected}' {'seen' if any(expected in line for line in check.failures) else 'not seen'}, "
                  f"{len(elsewhere)} failures in other files")
    return caught == len(cases)


parser = argparse.ArgumentParser()
parser.add_argument("--views", type=Path, default=ROOT / "views", help="committed LEF and Liberty")
parser.add_argument("--handoff", type=Path, default=ROOT / "build/handoff", help="make handoff's folder")
parser.add_argument("--bad-input", type=Path, metavar="SCRATCH",
                    help="check copies of the views with one pin renamed and one direction flipped")
parser.add_argument("--rename-pin", nargs=2, metavar=("LEF", "PIN"), help="rename a LEF pin in place, and stop")
arguments = parser.parse_args()

if arguments.rename_pin:
    try:
        rename_pin(*arguments.rename_pin)
    except Unreadable as error:
        sys.exit(f"check_views: {error}")
    sys.exit(0)

if arguments.bad_input:
    if not bad_inputs(arguments.views, arguments.handoff, arguments.bad_input):
        print("check_views: FAIL a bad input passed")
        sys.exit(1)
    print("check_views: PASS, every bad input failed")
    sys.exit(0)

result = run(arguments.views, arguments.handoff)
if result.failures:
    print(f"check_views: FAIL, {len(result.failures)} mismatches in {result.files} files read")
    sys.exit(1)
print(f"check_views: PASS, {result.files} files agree")
