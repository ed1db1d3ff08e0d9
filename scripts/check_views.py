#!/usr/bin/env python3

import argparse
import ast
import math
import operator
import os
import re
import sys

# port budgets from the rle_slice interface document, section Port timing
# (mode, interface, port pattern, budget clock, input budget ps, output budget ps)
BUDGETS = [
    ("func", "s_axis_", r"s_axis_", "clk", 450, 450),
    ("func", "m_axis_", r"m_axis_", "clk", 600, 600),
    ("func", "s_axil_ irq", r"s_axil_|irq$", "clk_lite", 1100, 1100),
    ("func", "rst_n", r"rst_n$", "clk", 450, None),
    ("func", "scan_", r"scan_", "clk", 450, 600),
    ("shift", "scan_", r"scan_", "clk", 3000, 3000),
    ("shift", "s_axil_ irq", r"s_axil_|irq$", "clk_lite", 450, 600),
    ("shift", "other", r"", "clk", 450, 600),
]
HOLD_BUDGET = 0.0

# The budgets are the same at every speed grade. The functional periods follow the grade's
# core clock, CLK_PERIOD_PS, and clk_lite runs at half its rate; shift has the 10 ns test clock.
SHIFT_PERIOD = 10000.0

# ports that a mode's SDC holds, but whose arcs that mode's models keep
TIMED_IN_MODEL = {"shift": {"scan_en"}}

# Liberty tables are read at an ideal clock edge on the clock pin, as the latency report
# was made with no driving cell, at the 5 fF output load of sign-off, and at the worst
# input transition from 0 to 20 ps (the sign-off input driver gives about 11 ps).
CLOCK_TRANSITION = 0.0
DATA_TRANSITION = (0.0, 20.0)
OUTPUT_LOAD_FF = 5.0

# layers that the chip leaves to the block over the whole outline, keep-out included
OUTLINE_LAYERS = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

# Each named port's clock-to-output arcs must agree with its sign-off timing: the late arc
# at SS with the setup path, the early arc at FF with the hold path. The derate moves an
# arc by 5%, so half of that is the tolerance; the rest covers the layout's own extraction,
# on which the models rest, against the one sign-off makes.
SIGNOFF_SIDES = {"ss": ("SS", "late"), "ff": ("FF", "early")}
SIGNOFF_TOLERANCE = 0.025

CHECK_TYPES = {"setup_rising", "hold_rising"}
EDGE_TYPES = {"rising_edge"}
CLOCK_TYPES = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}


class ParseError(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top")
    parser.add_argument("--settings", action="append")
    parser.add_argument("--tech", help="KLayout technology file with the layer map")
    parser.add_argument("--lef")
    parser.add_argument("--netlist")
    parser.add_argument("--spef")
    parser.add_argument("--gds")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE")
    parser.add_argument("--liberty", action="append", default=[], metavar="MODE:CORNER=FILE")
    parser.add_argument("--latency", action="append", default=[], metavar="MODE:CORNER=FILE")
    parser.add_argument("--signoff-timing", help="timing folder of the sign-off run, MODE/CORNER below it")
    parser.add_argument("--signoff-port", action="append", default=[], metavar="MODE:PORT",
                        help="output whose arcs are compared with its sign-off timing")
    parser.add_argument("--write-gds", nargs=2, metavar=("DESCRIPTION", "GDS"))
    return parser.parse_args()


def read_text(path):
    with open(path) as handle:
        return handle.read()


def pairs(items):
    found = {}
    for item in items:
        key, _, path = item.partition("=")
        if not path:
            raise SystemExit(f"FAIL: argument {item} is not KEY=FILE")
        found[key] = path
    return found


def bits(name, high, low):
    return [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]


# settings
def arithmetic(text):
    operators = {ast.Add: operator.add, ast.Sub: operator.sub, ast.Mult: operator.mul, ast.Div: operator.truediv}

    def walk(node):
        if isinstance(node, ast.Constant) and isinstance(node.value, (int, float)):
            return node.value
        if isinstance(node, ast.BinOp) and type(node.op) in operators:
            return operators[type(node.op)](walk(node.left), walk(node.right))
        raise ParseError(f"cannot evaluate {text}")

    return walk(ast.parse(text, mode="eval").body)


def read_settings(paths):
    wanted = {"frozen_die", "core_margin", "site_width", "row_height", "keepout_width_share",
              "keepout_height_share", "keepout_route_layers"}
    values = {}
    # a later file overrides an earlier one, as the flow sources them
    lines = [line for path in paths for line in read_text(path).splitlines()]
    for line in lines:
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if not match or match.group(1) not in wanted:
            continue
        value = match.group(2)
        expr = re.fullmatch(r"\[expr\s*\{(.+)\}\]", value)
        if expr:
            values[match.group(1)] = arithmetic(expr.group(1))
        elif value.startswith("{"):
            values[match.group(1)] = value.strip("{}").split()
        else:
            values[match.group(1)] = float(value)
    missing = wanted - set(values)
    if missing:
        raise ParseError(f"{' '.join(paths)} set no {' '.join(sorted(missing))}")
    return values


# LEF
def read_lef(path, top):
    lef = {"pins": {}, "obstructions": {}, "size": None, "macro": None}
    words = re.sub(r"#[^\n]*", "", read_text(path)).split()
    index = 0

    def statement():
        nonlocal index
        end = words.index(";", index)
        found = words[index:end]
        index = end + 1
        return found

    # A shape is a box of four numbers; obstructions may also be polygons, given by their points.
    def geometry(where, polygons=False):
        nonlocal index
        shapes = []
        layer = None
        while words[index] != "END":
            found = statement()
            if found[0] == "LAYER" and len(found) == 2:
                layer = found[1]
            elif found[0] == "RECT" and len(found) == 5 and layer:
                shapes.append((layer, tuple(float(value) for value in found[1:])))
            elif found[0] == "POLYGON" and polygons and layer and len(found) >= 7 and len(found) % 2 == 1:
                shapes.append((layer, tuple(float(value) for value in found[1:])))
            else:
                raise ParseError(f"{path}: unparsed {' '.join(found)} in {where}")
        index += 1
        return shapes

    while index < len(words):
        word = words[index]
        if word == "UNITS" or word == "PROPERTYDEFINITIONS":
            index = words.index(word, index + 1) + 1
        elif word == "END" and words[index + 1] == "LIBRARY":
            index += 2
        elif word == "MACRO":
            lef["macro"] = words[index + 1]
            index += 2
            while words[index] != "END":
                if words[index] == "SIZE":
                    found = statement()
                    if len(found) != 4 or found[2] != "BY":
                        raise ParseError(f"{path}: unparsed {' '.join(found)}")
                    lef["size"] = (float(found[1]), float(found[3]))
                elif words[index] == "PIN":
                    name = words[index + 1]
                    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                    lef["pins"][name] = pin
                    index += 2
                    while words[index] != "END":
                        if words[index] == "PORT":
                            index += 1
                            pin["shapes"].extend(geometry(f"pin {name}"))
                        elif words[index] == "DIRECTION":
                            pin["direction"] = statement()[1].lower()
                        elif words[index] == "USE":
                            pin["use"] = statement()[1]
                        else:
                            statement()
                    if words[index + 1] != name:
                        raise ParseError(f"{path}: pin {name} closed as {words[index + 1]}")
                    index += 2
                elif words[index] == "OBS":
                    index += 1
                    for layer, box in geometry("OBS", polygons=True):
                        lef["obstructions"].setdefault(layer, []).append(box)
                else:
                    statement()
            if words[index + 1] != lef["macro"]:
                raise ParseError(f"{path}: macro {lef['macro']} closed as {words[index + 1]}")
            index += 2
        else:
            statement()
    if lef["macro"] != top:
        raise ParseError(f"{path} has macro {lef['macro']}, not {top}")
    if lef["size"] is None or not lef["pins"]:
        raise ParseError(f"{path} has no SIZE or no pins")
    for name, pin in lef["pins"].items():
        if pin["direction"] is None or not pin["shapes"]:
            raise ParseError(f"{path}: pin {name} has no direction or no shape")
    return lef


# netlist
def read_netlist(path, top):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read_text(path), flags=re.S)
    modules = {match.group(1): match.group(2) for match in
               re.finditer(r"\bmodule\s+(\S+)\s*\(.*?\);(.*?)\bendmodule\b", text, flags=re.S)}
    if top not in modules:
        raise ParseError(f"{path} has no module {top}")
    ports = {}
    loaded = set()
    for number, statement in enumerate(modules[top].split(";"), 1):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.fullmatch(r"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.+)", statement, flags=re.S)
        if declaration:
            kind, high, low, names = declaration.groups()
            if kind == "wire":
                continue
            for name in (part.strip() for part in names.split(",")):
                members = [name] if high is None else bits(name, int(high), int(low))
                for member in members:
                    ports[member] = kind
            continue
        assignment = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, flags=re.S)
        instance = re.fullmatch(r"(\\\S+|[\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)", statement, flags=re.S)
        if assignment:
            sources = [assignment.group(2)]
        elif instance:
            sources = re.findall(r"\.[\w$]+\s*\(([^()]*)\)", instance.group(3))
        else:
            raise ParseError(f"{path}: unparsed statement {number} of {top}: {statement[:80]}")
        for source in sources:
            for name, index in re.findall(r"(\\\S+|[A-Za-z_][\w$]*)\s*(\[\d+\])?", source):
                loaded.add(name + index)
    if not ports:
        raise ParseError(f"{path}: {top} has no ports")
    unread = set()
    for name, kind in ports.items():
        if kind == "input" and name not in loaded and name.split("[")[0] not in loaded:
            unread.add(name)
    return ports, unread


# SPEF
def read_spef_ports(path, top):
    ports = {}
    design = None
    inside = False
    directions = {"I": "input", "O": "output", "B": "inout"}
    with open(path) as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            if line.startswith("*PORTS"):
                inside = True
                continue
            if inside:
                words = line.split()
                if not words or words[0].startswith("*") and not words[0][1:].isdigit():
                    break
                if len(words) < 2 or words[1] not in directions:
                    raise ParseError(f"{path}: unparsed port line {line.strip()}")
                ports[words[0]] = directions[words[1]]
    if design != top or not ports:
        raise ParseError(f"{path}: design {design} with {len(ports)} ports")
    if any(name.startswith("*") for name in ports):
        raise ParseError(f"{path}: ports given through the name map")
    return ports


# SDC
def read_sdc(path):
    sdc = {"periods": {}, "clock_ports": {}, "uncertainty": {}, "delays": {}, "constant": set()}
    ports_of = r"\[get_ports \{([^}]*)\}\]"
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        command = words[0]
        if command == "create_clock":
            match = re.fullmatch(r"create_clock -name (\S+) -period ([\d.]+)(?: -waveform \{[^}]*\})? " + ports_of, line.strip())
            if not match:
                raise ParseError(f"{path}:{number}: unparsed {line.strip()}")
            sdc["periods"][match.group(1)] = float(match.group(2))
            sdc["clock_ports"][match.group(3).strip()] = match.group(1)
        elif command == "set_clock_uncertainty":
            single = re.fullmatch(r"set_clock_uncertainty -(setup|hold) ([\d.]+) (\S+)", line.strip())
            between = re.fullmatch(r"set_clock_uncertainty -(rise|fall)_from \[get_clocks \{(\S+)\}\] "
                                   r"-(rise|fall)_to \[get_clocks \{(\S+)\}\]\s+-(setup|hold) ([\d.]+)", line.strip())
            if single:
                sdc["uncertainty"][(single.group(3), single.group(3), single.group(1))] = float(single.group(2))
            elif between:
                if between.group(1) == "rise" and between.group(3) == "rise":
                    key = (between.group(2), between.group(4), between.group(5))
                    sdc["uncertainty"][key] = float(between.group(6))
            else:
                raise ParseError(f"{path}:{number}: unparsed {line.strip()}")
        elif command in ("set_input_delay", "set_output_delay"):
            match = re.fullmatch(command + r" ([-\d.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay"
                                 r"(?: -reference_pin \[get_pins \{[^}]+\}\])? " + ports_of, line.strip())
            if not match:
                raise ParseError(f"{path}:{number}: unparsed {line.strip()}")
            side = "input" if command == "set_input_delay" else "output"
            for port in match.group(4).split():
                sdc["delays"][(port, side, match.group(3))] = (match.group(2), float(match.group(1)))
        elif command == "set_case_analysis":
            match = re.fullmatch(r"set_case_analysis (0|1) " + ports_of, line.strip())
            if not match:
                raise ParseError(f"{path}:{number}: unparsed {line.strip()}")
            sdc["constant"].update(match.group(2).split())
    if not sdc["periods"]:
        raise ParseError(f"{path} creates no clock")
    return sdc


# Liberty
TOKEN = re.compile(r'\s*(?:"((?:[^"\\]|\\.)*)"|([(){}:;,])|([^\s(){}:;,"]+))')


def tokens(path):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), read_text(path), flags=re.S)
    text = text.replace("\\\n", " \n")
    position = 0
    line = 1
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ParseError(f"{path}:{line}: unparsed text {text[position:position + 40].strip()!r}")
        line += text.count("\n", position, match.end())
        position = match.end()
        if match.group(1) is not None:
            yield ("string", match.group(1), line)
        elif match.group(2):
            yield (match.group(2), match.group(2), line)
        else:
            yield ("word", match.group(3), line)
    if text[position:].strip():
        raise ParseError(f"{path}:{line}: unparsed text {text[position:position + 40].strip()!r}")


def parse_liberty(path):
    stream = list(tokens(path))
    index = 0

    def take(kind=None):
        nonlocal index
        if index >= len(stream):
            raise ParseError(f"{path}: unexpected end of file")
        token = stream[index]
        if kind and token[0] != kind:
            raise ParseError(f"{path}:{token[2]}: unparsed line, expected {kind!r} before {token[1]!r}")
        index += 1
        return token

    def group_body():
        children = []
        attributes = {}
        while True:
            token = take()
            if token[0] == "}":
                return attributes, children
            if token[0] != "word":
                raise ParseError(f"{path}:{token[2]}: unparsed line at {token[1]!r}")
            name = token[1]
            after = take()
            if after[0] == ":":
                value = take()
                if value[0] not in ("word", "string"):
                    raise ParseError(f"{path}:{value[2]}: unparsed line, no value of {name}")
                if stream[index][0] == ";":
                    take(";")
                attributes.setdefault(name, []).append(value[1])
                continue
            if after[0] != "(":
                raise ParseError(f"{path}:{after[2]}: unparsed line at {after[1]!r}")
            arguments = []
            while stream[index][0] != ")":
                token = take()
                if token[0] in ("word", "string"):
                    arguments.append(token[1])
                elif token[0] != ",":
                    raise ParseError(f"{path}:{token[2]}: unparsed line at {token[1]!r}")
            take(")")
            if stream[index][0] == "{":
                take("{")
                child_attributes, grandchildren = group_body()
                children.append({"type": name, "args": arguments, "attrs": child_attributes,
                                 "children": grandchildren})
            else:
                if stream[index][0] == ";":
                    take(";")
                attributes.setdefault(name, []).append(arguments)

    head = take("word")
    if head[1] != "library":
        raise ParseError(f"{path}:{head[2]}: no library group")
    take("(")
    name = take()[1]
    take(")")
    take("{")
    attributes, children = group_body()
    if index != len(stream):
        raise ParseError(f"{path}:{stream[index][2]}: text after the library group")
    return {"type": "library", "args": [name], "attrs": attributes, "children": children}


def numbers(text):
    return [float(value) for value in text.replace("\\", " ").replace(",", " ").split()]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    position = 0
    while position < len(axis) - 2 and point > axis[position + 1]:
        position += 1
    low, high = axis[position], axis[position + 1]
    share = (point - low) / (high - low)
    return values[position] + share * (values[position + 1] - values[position])


def table_value(table, templates, conditions, pick):
    template = table["args"][0] if table["args"] else "scalar"
    rows = [numbers(text) for text in sum(table["attrs"].get("values", []), [])]
    if not rows:
        raise ParseError(f"table {table['type']} has no values")
    if template == "scalar" and len(rows) == 1 and len(rows[0]) == 1:
        return rows[0][0]
    if template not in templates:
        raise ParseError(f"no template {template}")
    variables, axes = [], []
    for number in (1, 2, 3):
        variable = templates[template]["attrs"].get(f"variable_{number}")
        if not variable:
            break
        index = table["attrs"].get(f"index_{number}") or templates[template]["attrs"].get(f"index_{number}")
        if not index:
            raise ParseError(f"template {template} has no index_{number}")
        variables.append(variable[0])
        axes.append(numbers(index[0][0]))
    candidates = []
    for variable, axis in zip(variables, axes):
        if variable not in conditions:
            raise ParseError(f"template {template} has variable {variable}, which the check does not read")
        wanted = conditions[variable]
        if isinstance(wanted, tuple):
            candidates.append([wanted[0], wanted[1]] + [value for value in axis if wanted[0] < value < wanted[1]])
        else:
            candidates.append([wanted])
    if len(axes) == 1:
        if len(rows) != 1 or len(rows[0]) != len(axes[0]):
            raise ParseError(f"table {table['type']} does not fit template {template}")
        found = [interpolate(axes[0], rows[0], point) for point in candidates[0]]
    elif len(axes) == 2:
        if len(rows) != len(axes[0]) or any(len(row) != len(axes[1]) for row in rows):
            raise ParseError(f"table {table['type']} does not fit template {template}")
        found = []
        for first in candidates[0]:
            for second in candidates[1]:
                column = [interpolate(axes[1], row, second) for row in rows]
                found.append(interpolate(axes[0], column, first))
    else:
        raise ParseError(f"template {template} has {len(axes)} axes")
    return pick(found)


def scale(text, units):
    match = re.fullmatch(r"\s*([\d.]+)\s*(\w+)\s*", text)
    if not match or match.group(2) not in units:
        raise ParseError(f"unit {text}")
    return float(match.group(1)) * units[match.group(2)]


def read_model(path, top):
    library = parse_liberty(path)
    time_ps = scale(library["attrs"].get("time_unit", ["1ns"])[0], {"ps": 1.0, "ns": 1000.0})
    load = library["attrs"].get("capacitive_load_unit")
    if not load:
        raise ParseError(f"{path} has no capacitive_load_unit")
    load_ff = float(load[0][0]) * {"ff": 1.0, "pf": 1000.0}[load[0][1].lower()]
    templates = {group["args"][0]: group for group in library["children"] if group["type"] == "lu_table_template"}
    types = {group["args"][0]: group for group in library["children"] if group["type"] == "type"}
    cells = [group for group in library["children"] if group["type"] == "cell"]
    if len(cells) != 1 or cells[0]["args"][0] != top:
        raise ParseError(f"{path} holds cells {[cell['args'][0] for cell in cells]}, not {top} alone")
    conditions = {"related_pin_transition": CLOCK_TRANSITION / time_ps,
                  "constrained_pin_transition": (DATA_TRANSITION[0] / time_ps, DATA_TRANSITION[1] / time_ps),
                  "input_net_transition": CLOCK_TRANSITION / time_ps,
                  "total_output_net_capacitance": OUTPUT_LOAD_FF / load_ff}

    pins = {}
    clocks = set()

    def add_pin(group, direction):
        name = group["args"][0]
        direction = group["attrs"].get("direction", [direction])[0]
        if group["attrs"].get("clock", ["false"])[0] == "true":
            clocks.add(name)
        arcs = []
        for timing in (child for child in group["children"] if child["type"] == "timing"):
            kind = timing["attrs"].get("timing_type", ["combinational"])[0]
            related = timing["attrs"].get("related_pin", [name])[0]
            early = "sdf_cond" in timing["attrs"]
            tables = {child["type"]: child for child in timing["children"]}
            if kind in CHECK_TYPES:
                pick = max
                names = ("rise_constraint", "fall_constraint")
            elif kind in EDGE_TYPES:
                pick = min if early else max
                names = ("cell_rise", "cell_fall")
            elif kind in CLOCK_TYPES:
                pick = min if kind == "min_clock_tree_path" else max
                names = ("cell_rise", "cell_fall") if kind.endswith("tree_path") else ("rise_constraint", "fall_constraint")
            else:
                raise ParseError(f"{path}: pin {name} has a {kind} arc, which the check does not handle")
            found = [table_value(tables[table], templates, conditions, pick) * time_ps
                     for table in names if table in tables]
            if not found:
                raise ParseError(f"{path}: pin {name} {kind} arc has no table")

            # the arc at another clock transition and load, both in ps and fF
            def at(transition, load, tables=tables, names=names, pick=pick):
                other = dict(conditions, input_net_transition=transition / time_ps,
                             total_output_net_capacitance=load / load_ff)
                return pick(table_value(tables[table], templates, other, pick) * time_ps
                            for table in names if table in tables)

            arcs.append({"type": kind, "related": related, "early": early, "value": pick(found), "at": at})
        pins[name] = {"direction": direction, "arcs": arcs}

    for group in cells[0]["children"]:
        if group["type"] == "pin":
            add_pin(group, None)
        elif group["type"] == "bus":
            bus_type = group["attrs"].get("bus_type", [None])[0]
            if bus_type not in types:
                raise ParseError(f"{path}: bus {group['args'][0]} has no type")
            width = types[bus_type]["attrs"]
            expected = set(bits(group["args"][0], int(width["bit_from"][0]), int(width["bit_to"][0])))
            members = [child for child in group["children"] if child["type"] == "pin"]
            if {member["args"][0] for member in members} != expected:
                raise ParseError(f"{path}: bus {group['args'][0]} does not hold bits {width['bit_from'][0]} to {width['bit_to'][0]}")
            for member in members:
                add_pin(member, group["attrs"].get("direction", [None])[0])
        elif group["type"] not in ("pg_pin", "leakage_power", "internal_power"):
            raise ParseError(f"{path}: cell group {group['type']} is not read by the check")
    for name, pin in pins.items():
        if pin["direction"] not in ("input", "output", "inout"):
            raise ParseError(f"{path}: pin {name} has no direction")
    return pins, clocks


def read_latency(path, mode, corner):
    if path is None:
        raise ParseError("none given")
    found = {}
    for line in read_text(path).splitlines():
        match = re.fullmatch(r"views: (\w+) (\w+) at (\w+), mean register arrival ([-\d.]+) ps, "
                             r"early ([-\d.]+) ps, late ([-\d.]+) ps", line.strip())
        if not match or match.group(1) != mode or match.group(3) != corner:
            raise ParseError(f"{path}: unparsed line {line.strip()}")
        mean, early, late = (float(value) for value in match.group(4, 5, 6))
        if abs(mean - (early + late) / 2) > 0.15:
            raise ParseError(f"{path}: mean register arrival of {match.group(2)} is not midway between early and late")
        found[match.group(2)] = {"mean": mean, "early": early, "late": late}
    if not found:
        raise ParseError(f"{path} holds no arrival")
    return found


# sign-off timing, in ps and fF
def read_signoff(folder, mode, corner):
    if folder is None:
        raise ParseError("no --signoff-timing given")
    here = os.path.join(folder, mode, corner)
    facts = {"clocks": {}, "sources": {}, "uncertainty": {}, "delays": {}, "loads": {}, "references": {},
             "slacks": {}, "drivers": {}}
    ended = False
    path = os.path.join(here, "sta.tsv")
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "clock":
                facts["clocks"][fields[1]] = float(fields[2]) * 1000
                for source in fields[4:]:
                    facts["sources"][source] = fields[1]
            elif fields[0] == "reference":
                facts["references"][(fields[1], fields[2])] = float(fields[3]) * 1000
            elif fields[0] == "slack" and fields[2] in ("output setup", "output hold"):
                key = (fields[5], fields[2].split()[1])
                value = float(fields[4]) * 1000
                facts["slacks"][key] = min(value, facts["slacks"].get(key, value))
            elif fields[0] == "sdc" and fields[1] == "set_clock_uncertainty":
                words = fields[2:]
                if len(words) == 3:
                    facts["uncertainty"][(words[2], words[2], words[0][1:])] = float(words[1]) * 1000
                elif words[0] == "-rise_from" and words[2] == "-rise_to":
                    key = (words[1].removeprefix("clocks:"), words[3].removeprefix("clocks:"), words[4][1:])
                    facts["uncertainty"][key] = float(words[5]) * 1000
            elif fields[0] == "sdc" and fields[1] == "set_output_delay":
                words = fields[2:]
                reference = words[words.index("-reference_pin") + 1].removeprefix("pins:") \
                    if "-reference_pin" in words else None
                bound = "max" if "-max" in words else "min" if "-min" in words else None
                for port in words[-1].removeprefix("ports:").split():
                    facts["delays"][(port, bound)] = (words[2].removeprefix("clocks:"), float(words[0]) * 1000,
                                                      reference)
            elif fields[0] == "sdc" and fields[1] == "set_load":
                for port in fields[-1].removeprefix("ports:").split():
                    facts["loads"][port] = float(fields[3])
            elif fields[0] == "end":
                ended = True
        except (IndexError, ValueError):
            raise ParseError(f"{path}:{number}: unparsed {fields[0]} line")
    if not ended or not facts["clocks"]:
        raise ParseError(f"{path} is cut short or names no clock")

    # Each clock pin's driver, late and early, as the path reports show it at the pin.
    pin_line = re.compile(r"\s*\d+\s+[\d.]+\s+([\d.]+)\s+([\d.]+)\s+[\d.]+\s+\^ (\S+) \(in\)")
    for report in ("setup.rpt", "hold.rpt"):
        for line in read_text(os.path.join(here, report)).splitlines():
            match = pin_line.fullmatch(line)
            if match and match.group(3) in facts["sources"]:
                slew, delay = float(match.group(1)) * 1000, float(match.group(2)) * 1000
                facts["drivers"].setdefault(match.group(3), set()).add((delay, slew))
    for source in facts["sources"]:
        found = sorted(facts["drivers"].get(source, []))
        if len(found) < 2 or found[0][0] == found[-1][0]:
            raise ParseError(f"{here}: the path reports do not give the early and late driver of {source}")
        facts["drivers"][source] = {"early": found[0], "late": found[-1]}
    return facts


def check_signoff_port(mode, corner, model, facts, arrival, port, fail):
    """Compares an output's arc, at the sign-off clock slew and load, with its arrival from the clock pin."""
    signoff_corner, side = SIGNOFF_SIDES[corner]
    where = f"{mode} {corner}: {port}"
    pin = model[0].get(port)
    arcs = [arc for arc in (pin or {"arcs": []})["arcs"]
            if arc["type"] in EDGE_TYPES and arc["early"] == (side == "early")]
    if pin is None or pin["direction"] != "output" or len({arc["related"] for arc in arcs}) != 1:
        fail(f"{where} is no output with {side} arcs from one clock")
        return
    bound, check = ("max", "setup") if side == "late" else ("min", "hold")
    launch = facts["sources"].get(arcs[0]["related"])
    delay = facts["delays"].get((port, bound))
    slack = facts["slacks"].get((port, check))
    if launch is None or delay is None or delay[2] is None or slack is None or port not in facts["loads"]:
        fail(f"{where}: the sign-off timing of {signoff_corner} has no {check} path, output delay or load")
        return
    capture, budget, reference = delay
    if (capture, reference) not in facts["references"] or capture not in arrival:
        fail(f"{where}: no latency of the reference pin {reference}")
        return
    if facts["clocks"][launch] != facts["clocks"][capture]:
        fail(f"{where}: launch clock {launch} and capture clock {capture} differ in period")
        return
    uncertainty = facts["uncertainty"].get((launch, capture, check),
                                           facts["uncertainty"].get((capture, capture, check), 0.0))
    capture_pin = next(source for source, clock in facts["sources"].items() if clock == capture)
    launch_driver = facts["drivers"][arcs[0]["related"]][side]
    capture_driver = facts["drivers"][capture_pin]

    # The sign-off record holds the reference register's latency midway between early and
    # late. Its own spread is taken as the mean spread of the block's registers in the model's
    # session, and its driver's spread from the path reports.
    spread = (arrival[capture]["late"] - arrival[capture]["early"]) / 2 + \
        (capture_driver["late"][0] - capture_driver["early"][0]) / 2
    midway = facts["references"][(capture, reference)]
    if side == "late":
        signoff = facts["clocks"][capture] - uncertainty - budget - slack + midway + spread - launch_driver[0]
    else:
        signoff = slack + uncertainty - budget + midway - spread - launch_driver[0]
    load = facts["loads"][port]
    value = (max if side == "late" else min)(arc["at"](launch_driver[1], load) for arc in arcs)
    share = value / signoff - 1
    print(f"check_views: {mode} {corner} {port} {side} arc {value:.1f} ps at {launch_driver[1]:.1f} ps and "
          f"{load:g} fF, sign-off {signoff:.1f} ps at {signoff_corner} ({100 * share:+.1f}%)")
    if abs(share) > SIGNOFF_TOLERANCE:
        fail(f"{where} {side} arc {value:.1f} ps is {100 * share:+.1f}% from the sign-off {signoff:.1f} ps, "
             f"over {100 * SIGNOFF_TOLERANCE:g}%")


# GDS
def label_layers(tech):
    layers = {}
    for name, layer, datatype in re.findall(r"'(\w+)\.LABEL\s*:\s*(\d+)/(\d+)'", read_text(tech)):
        layers[(int(layer), int(datatype))] = name
    if not layers:
        raise ParseError(f"{tech} maps no label layers")
    return layers


def read_gds(path, top, layers):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        raise ParseError(f"{path} has no cell {top}")
    labels = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layer = layers.get((info.layer, info.datatype))
        if layer is None:
            continue
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            text = shape.dtext
            labels.append((text.string, layer, text.x, text.y))
    box = cell.dbbox()
    return labels, (box.left, box.bottom, box.right, box.top)


def write_gds(description, path):
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.00025
    cell = None
    for number, line in enumerate(read_text(description).splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "cell" and len(words) == 2:
            cell = layout.create_cell(words[1])
        elif words[0] in ("box", "text") and cell is not None:
            layer, datatype = (int(value) for value in words[1].split("/"))
            index = layout.layer(layer, datatype)
            if words[0] == "box" and len(words) == 6:
                cell.shapes(index).insert(db.DBox(*(float(value) for value in words[2:6])))
            elif words[0] == "text" and len(words) == 5:
                cell.shapes(index).insert(db.DText(words[2], db.DTrans(float(words[3]), float(words[4]))))
            else:
                raise SystemExit(f"{description}:{number}: unparsed {line}")
        else:
            raise SystemExit(f"{description}:{number}: unparsed {line}")
    layout.write(path)


# shapes in um on a 1 nm grid: boxes of four numbers and polygons of their points
def region(shapes):
    import klayout.db as db
    found = db.Region()
    for shape in shapes:
        values = [round(value * 1000) for value in shape]
        if len(values) == 4:
            found.insert(db.Box(*values))
        else:
            found.insert(db.Polygon([db.Point(x, y) for x, y in zip(values[0::2], values[1::2])]))
    return found


def crossing_period(launch, capture):
    launch_ps, capture_ps = round(launch), round(capture)
    common = launch_ps * capture_ps // math.gcd(launch_ps, capture_ps)
    gaps = []
    for edge in range(0, common, launch_ps):
        following = (edge // capture_ps + 1) * capture_ps
        gaps.append(following - edge)
    return min(gaps)


def check_pins(ports, views, fail):
    for view, found in views:
        missing = sorted(set(ports) - set(found))
        extra = sorted(set(found) - set(ports))
        turned = sorted(name for name in set(ports) & set(found) if ports[name] != found[name])
        messages = [f"pin {name} of the netlist is missing in the {view}" for name in missing]
        messages += [f"pin {name} of the {view} is not in the netlist" for name in extra]
        messages += [f"pin {name} is {found[name]} in the {view} and {ports[name]} in the netlist" for name in turned]
        for message in messages[:20]:
            fail(message)
        if len(messages) > 20:
            fail(f"{len(messages) - 20} more pins disagree between the {view} and the netlist")


def check_labels(lef, labels, extent, fail):
    if not labels:
        fail("the GDS carries no pin labels")
    named = {}
    for name, layer, x, y in labels:
        named.setdefault(name, []).append((layer, x, y))
    messages = [f"pin {name} has no label in the GDS" for name in sorted(set(lef["pins"]) - set(named))]
    messages += [f"GDS label {name} names no pin of the LEF" for name in sorted(set(named) - set(lef["pins"]))]
    for name, places in sorted(named.items()):
        shapes = lef["pins"].get(name, {"shapes": None})["shapes"]
        for layer, x, y in places if shapes is not None else []:
            if not any(shape_layer == layer and box[0] - 1e-3 <= x <= box[2] + 1e-3
                       and box[1] - 1e-3 <= y <= box[3] + 1e-3 for shape_layer, box in shapes):
                messages.append(f"GDS label {name} on {layer} at ({x:.3f}, {y:.3f}) "
                                f"is on no {layer} shape of the LEF pin")
    for message in messages[:20]:
        fail(message)
    if len(messages) > 20:
        fail(f"{len(messages) - 20} more pins disagree between the GDS labels and the LEF")
    if any(abs(a - b) > 1e-3 for a, b in zip(extent, (0.0, 0.0) + lef["size"])):
        fail(f"GDS extent ({extent[0]:.3f}, {extent[1]:.3f}) ({extent[2]:.3f}, {extent[3]:.3f}) "
             f"differs from the LEF size")
    print(f"check_views: GDS {len(labels)} pin labels, LEF {len(lef['pins'])} pins")


def check_outline(lef, settings, fail):
    die = tuple(float(value) for value in settings["frozen_die"])
    if any(abs(a - b) > 1e-3 for a, b in zip(lef["size"], die)):
        fail(f"LEF outline {lef['size'][0]:.3f} x {lef['size'][1]:.3f} um, "
             f"not the frozen die {die[0]:.3f} x {die[1]:.3f} um")
    else:
        print(f"check_views: LEF outline {die[0]:.3f} x {die[1]:.3f} um, the frozen die")

    # keep-out snapped outward to the site and row grid, as the floorplan places it
    def snapped(length, share, step):
        margin = settings["core_margin"]
        return margin + math.floor((length * (1 - share) - margin) / step + 1e-9) * step

    keepout_x = snapped(die[0], settings["keepout_width_share"], settings["site_width"])
    keepout_y = snapped(die[1], settings["keepout_height_share"], settings["row_height"])
    corner = f"({keepout_x:.3f}, {keepout_y:.3f})"
    outline = region([(0.0, 0.0) + die])
    keepout = region([(keepout_x, keepout_y) + die])
    footprint = outline - keepout

    # The chip places its cells in the keep-out and routes there on M1 to M4, so no layer
    # below the block's own straps may enter it.
    obstructions = lef["obstructions"]
    for layer, shapes in sorted(obstructions.items()):
        if layer != "OVERLAP" and layer not in OUTLINE_LAYERS and not (region(shapes) & keepout).is_empty():
            fail(f"LEF obstruction on {layer} enters the keep-out from {corner}")
    for name, pin in sorted(lef["pins"].items()):
        for layer in sorted({layer for layer, box in pin["shapes"] if layer not in OUTLINE_LAYERS
                             and not (region([box]) & keepout).is_empty()}):
            fail(f"LEF pin {name} has a {layer} shape in the keep-out from {corner}")
    for layer in settings["keepout_route_layers"]:
        if not (footprint - region(obstructions.get(layer, []))).is_empty():
            fail(f"LEF obstructions on {layer} leave part of the block outside the keep-out open")
    for layer in OUTLINE_LAYERS:
        if not (outline - region(obstructions.get(layer, []))).is_empty():
            fail(f"LEF obstructions on {layer} leave part of the outline open")
    if "OVERLAP" not in obstructions:
        fail("LEF has no OVERLAP footprint")
    elif not (region(obstructions["OVERLAP"]) ^ footprint).is_empty():
        fail("LEF OVERLAP footprint is not the outline less the keep-out")
    print(f"check_views: keep-out from {corner} to the northeast corner, open up to "
          f"{settings['keepout_route_layers'][-1]}; {OUTLINE_LAYERS[0]} to {OUTLINE_LAYERS[-1]} over the outline "
          f"and the OVERLAP footprint checked")


def budget_periods():
    text = os.environ.get("CLK_PERIOD_PS", "")
    try:
        period = float(text)
    except ValueError:
        raise ParseError(f"CLK_PERIOD_PS is {text!r}, not the core clock period in ps")
    return {("func", "clk"): period, ("func", "clk_lite"): 2 * period,
            ("shift", "clk"): SHIFT_PERIOD, ("shift", "clk_lite"): SHIFT_PERIOD}


def budget_of(mode, name, side, periods):
    for entry_mode, interface, pattern, clock, input_budget, output_budget in BUDGETS:
        if entry_mode == mode and re.match(pattern, name):
            return interface, clock, periods[(mode, clock)], input_budget if side == "input" else output_budget
    return None


def check_sdc(mode, sdc, ports, periods, fail):
    for name, side in sorted(ports.items()):
        if name in sdc["clock_ports"]:
            continue
        found = budget_of(mode, name, side, periods)
        if found is None or found[3] is None:
            fail(f"{mode}: {side} {name} has no budget")
            continue
        _, clock, period, budget = found
        if abs(sdc["periods"].get(clock, -1.0) - period) > 1e-3:
            fail(f"{mode}: {clock} period {sdc['periods'].get(clock)} ps in the SDC, {period} ps in the budgets")
        for bound, value in (("max", budget), ("min", HOLD_BUDGET)):
            given = sdc["delays"].get((name, side, bound))
            if given != (clock, value):
                text = f"{given[1]:g} ps on {given[0]}" if given else "not set"
                fail(f"{mode}: SDC {side} delay -{bound} of {name} is {text}, the budget {value:g} ps on {clock}")


def check_model(mode, corner, model, sdc, arrival, unread, periods, fail):
    pins, clocks = model
    if clocks != set(sdc["clock_ports"]):
        fail(f"{mode} {corner}: clock pins {sorted(clocks)} in the Liberty, {sorted(sdc['clock_ports'])} in the SDC")
    for port, clock in sdc["clock_ports"].items():
        arcs = {arc["type"]: arc["value"] for arc in pins.get(port, {"arcs": []})["arcs"]}
        if arcs.get("minimum_period", 0.0) > sdc["periods"][clock]:
            fail(f"{mode} {corner}: minimum period {arcs['minimum_period']:.1f} ps of {port} "
                 f"is over {sdc['periods'][clock]:.0f} ps")
        if clock not in arrival:
            fail(f"{mode} {corner}: no mean register arrival of {clock}")
        elif "min_clock_tree_path" not in arcs or "max_clock_tree_path" not in arcs:
            fail(f"{mode} {corner}: {port} has no clock tree arcs")
        elif not arcs["min_clock_tree_path"] <= arrival[clock]["early"] <= arrival[clock]["late"] \
                <= arcs["max_clock_tree_path"]:
            fail(f"{mode} {corner}: mean register arrival of {clock}, early {arrival[clock]['early']:.1f} and late "
                 f"{arrival[clock]['late']:.1f} ps, lies outside the model's tree, "
                 f"{arcs['min_clock_tree_path']:.1f} to {arcs['max_clock_tree_path']:.1f} ps")

    # An input must meet S + L + D + U <= T and H + U <= L, an output C_late + D + U <= T + L and
    # C_early >= L + U, with L the mean register arrival of the budget's clock, D the port's budget,
    # U the clock uncertainty and T the time from launch to capture edge, all at the clock pin.
    worst = {}
    for name, pin in sorted(pins.items()):
        side = pin["direction"]
        found = budget_of(mode, name, side, periods)
        if name in sdc["clock_ports"] or found is None or found[3] is None:
            continue
        interface, budget_clock, _, budget = found
        checks = [arc for arc in pin["arcs"] if arc["type"] in CHECK_TYPES | EDGE_TYPES]
        if (name in sdc["constant"] and name not in TIMED_IN_MODEL.get(mode, set())) or name in unread:
            if checks:
                fail(f"{mode} {corner}: {name} has timing arcs, though the SDC holds it or no cell reads it")
            continue
        if budget_clock not in arrival:
            continue
        latency = arrival[budget_clock]["mean"]
        kinds = {arc["type"] if side == "input" else ("early" if arc["early"] else "late") for arc in checks}
        for kind in ("setup_rising", "hold_rising") if side == "input" else ("late", "early"):
            if kind not in kinds:
                fail(f"{mode} {corner}: {side} {name} has no {kind} arc")
        for arc in checks:
            clock = sdc["clock_ports"].get(arc["related"])
            if clock is None:
                fail(f"{mode} {corner}: {name} has an arc to {arc['related']}, which is no clock of the SDC")
                continue
            launch, capture = (budget_clock, clock) if side == "input" else (clock, budget_clock)
            period = crossing_period(sdc["periods"][launch], sdc["periods"][capture])
            setup = sdc["uncertainty"].get((launch, capture, "setup"), 0.0)
            hold = sdc["uncertainty"].get((launch, capture, "hold"), 0.0)
            if arc["type"] == "setup_rising":
                margin, what = period - (arc["value"] + latency + budget + setup), "setup"
            elif arc["type"] == "hold_rising":
                margin, what = latency + HOLD_BUDGET - (arc["value"] + hold), "hold"
            elif arc["early"]:
                margin, what = arc["value"] - (latency - HOLD_BUDGET + hold), "hold"
            else:
                margin, what = period + latency - (arc["value"] + budget + setup), "setup"
            key = (interface, side, what)
            if key not in worst or margin < worst[key][0]:
                worst[key] = (margin, name, period)
            if margin < 0:
                fail(f"{mode} {corner}: {side} {name} {what} misses its budget by {-margin:.1f} ps")
    for (interface, side, what), (margin, name, period) in sorted(worst.items()):
        print(f"check_views: {mode} {corner} {interface} {side}s, worst {what} margin {margin:.1f} ps "
              f"at {name} ({period:.0f} ps)")
    means = ", ".join(f"{clock} {value['mean']:.1f} ps" for clock, value in sorted(arrival.items()))
    print(f"check_views: {mode} {corner} mean register arrival {means}")


def main():
    args = parse_args()
    if args.write_gds:
        write_gds(*args.write_gds)
        return 0
    missing = [name for name in ("top", "settings", "tech", "lef", "netlist", "gds") if getattr(args, name) is None]
    if missing:
        print(f"FAIL: no --{' --'.join(missing)} given")
        return 1
    failures = []

    def attempt(what, action):
        try:
            return action()
        except (OSError, ImportError, ParseError, ValueError, IndexError, KeyError, ZeroDivisionError) as error:
            failures.append(f"cannot read {what}: {error}")
            return None

    # views
    settings = attempt("the settings", lambda: read_settings(args.settings))
    lef = attempt("the LEF", lambda: read_lef(args.lef, args.top))
    netlist = attempt("the netlist", lambda: read_netlist(args.netlist, args.top))
    spef = attempt("the SPEF", lambda: read_spef_ports(args.spef, args.top)) if args.spef else None
    layers = attempt("the layer map", lambda: label_layers(args.tech))
    gds = attempt("the GDS", lambda: read_gds(args.gds, args.top, layers)) if layers else None
    sdcs = {mode: attempt(f"the {mode} SDC", lambda path=path: read_sdc(path)) for mode, path in pairs(args.sdc).items()}
    latency_files = pairs(args.latency)
    models = {}
    latencies = {}
    for key, path in pairs(args.liberty).items():
        mode, _, corner = key.partition(":")
        models[(mode, corner)] = attempt(f"the {mode} {corner} Liberty", lambda path=path: read_model(path, args.top))
        latencies[(mode, corner)] = attempt(f"the {mode} {corner} latency report",
                                            lambda: read_latency(latency_files.get(key), mode, corner))
        if mode not in sdcs:
            failures.append(f"no SDC for mode {mode}")
        if not any(entry[0] == mode for entry in BUDGETS):
            failures.append(f"no budgets for mode {mode}")
    if not models:
        failures.append("no Liberty model given")

    # pins and directions
    if netlist:
        ports, unread = netlist
        views = [("SPEF", spef)] if spef else []
        if lef:
            views.append(("LEF", {name: pin["direction"] for name, pin in lef["pins"].items()
                                  if pin["use"] not in ("POWER", "GROUND")}))
        for (mode, corner), model in sorted(models.items()):
            if model:
                views.append((f"{mode} {corner} Liberty", {name: pin["direction"] for name, pin in model[0].items()}))
        check_pins(ports, views, failures.append)
        print(f"check_views: netlist {len(ports)} ports, {len(unread)} inputs read by no cell; "
              f"compared with {', '.join(view for view, _ in views)}")
    if lef and gds:
        check_labels(lef, *gds, failures.append)

    # outline and keep-out
    if lef and settings:
        check_outline(lef, settings, failures.append)

    # budgets
    periods = attempt("the speed grade", budget_periods)
    for mode, sdc in sorted(sdcs.items()):
        if sdc and netlist and periods:
            check_sdc(mode, sdc, netlist[0], periods, failures.append)
    for (mode, corner), model in sorted(models.items()):
        if model and sdcs.get(mode) and latencies.get((mode, corner)) and netlist and periods:
            check_model(mode, corner, model, sdcs[mode], latencies[(mode, corner)], netlist[1], periods,
                        failures.append)

    # output arcs against sign-off
    named = [item.partition(":")[::2] for item in args.signoff_port]
    if models and not named:
        failures.append("no --signoff-port given")
    for (mode, corner), model in sorted(models.items()):
        ports = [port for port_mode, port in named if port_mode == mode]
        if not model or not latencies.get((mode, corner)) or not ports or corner not in SIGNOFF_SIDES:
            continue
        signoff_corner = SIGNOFF_SIDES[corner][0]
        facts = attempt(f"the sign-off timing of {mode} {signoff_corner}",
                        lambda: read_signoff(args.signoff_timing, mode, signoff_corner))
        for port in ports if facts else []:
            check_signoff_port(mode, corner, model, facts, latencies[(mode, corner)], port, failures.append)

    for message in failures[:40]:
        print(f"FAIL: {message}")
    if len(failures) > 40:
        print(f"FAIL: {len(failures) - 40} more")
    print("check_views: FAIL" if failures else "check_views: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
