#!/usr/bin/env python3

import argparse
import re
import sys


class ViewError(Exception):
    pass


def read_text(path):
    with open(path) as handle:
        return handle.read()


def number(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


# abstract
def tech_layers(path):
    text = re.sub(r"#[^\n]*", "", read_text(path))
    layers = []
    for match in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, flags=re.M | re.S):
        kind = re.search(r"^\s*TYPE\s+(\w+)\s*;", match.group(2), flags=re.M)
        if not kind:
            raise ViewError(f"{path}: layer {match.group(1)} has no TYPE")
        layers.append((match.group(1), kind.group(1)))
    if not layers:
        raise ViewError(f"{path} defines no layers")
    return layers


def route_layers(path):
    match = re.search(r"^\s*set\s+keepout_route_layers\s+\{([^}]*)\}", read_text(path), flags=re.M)
    if not match or not match.group(1).split():
        raise ViewError(f"{path} sets no keepout_route_layers")
    return match.group(1).split()


def read_keepout(path):
    lines = [line for line in read_text(path).splitlines() if line.strip()]
    match = re.fullmatch(r"views: keep-out from \(([\d.]+), ([\d.]+)\) to \(([\d.]+), ([\d.]+)\) um", lines[0].strip()) \
        if len(lines) == 1 else None
    if not match:
        raise ViewError(f"{path}: not one keep-out line")
    return tuple(float(value) for value in match.groups())


def layer_plan(layers, open_routing):
    """Splits the tech layers into those left open over the keep-out and those closed over the whole outline."""
    routing = [name for name, kind in layers if kind == "ROUTING"]
    missing = [name for name in open_routing if name not in routing]
    if missing:
        raise ViewError(f"the technology has no routing layer {' '.join(missing)}")
    top_open = max(routing.index(name) for name in open_routing)
    opened = {name for name, kind in layers if kind == "IMPLANT"} | set(routing[:top_open + 1])
    closed = set(routing[top_open + 1:])
    names = [name for name, _ in layers]
    for position, (name, kind) in enumerate(layers):
        if kind != "CUT":
            continue
        below = [other for other in names[:position] if other in routing]
        above = [other for other in names[position + 1:] if other in routing]
        if below and above and below[-1] in opened and above[0] in opened:
            opened.add(name)
        elif below and above:
            closed.add(name)
    return opened, closed, names


def abstract(args):
    text = read_text(args.lef)
    keepout = read_keepout(args.keepout)
    opened, closed, order = layer_plan(tech_layers(args.tech), route_layers(args.settings))

    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, flags=re.M)
    size = re.findall(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, flags=re.M)
    sections = list(re.finditer(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, flags=re.M | re.S))
    if len(macros) != 1 or len(size) != 1 or len(sections) != 1:
        raise ViewError(f"{args.lef}: {len(macros)} macros, {len(size)} sizes, {len(sections)} OBS sections, not one each")
    width, height = (float(value) for value in size[0])
    x0, y0, x1, y1 = keepout
    if abs(x1 - width) > 5e-4 or abs(y1 - height) > 5e-4 or not (0 < x0 < width and 0 < y0 < height):
        raise ViewError(f"keep-out ({x0}, {y0}) to ({x1}, {y1}) does not reach the northeast corner of {width} x {height}")

    # The bloated abstract blocks each occupied layer with one rectangle over the die.
    raw = []
    layer = None
    for statement in (part.strip() for part in sections[0].group(1).split(";")):
        words = statement.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
            raw.append(layer)
        elif words[0] == "RECT" and len(words) == 5 and layer:
            if [float(value) for value in words[1:]] != [0.0, 0.0, width, height]:
                raise ViewError(f"{args.lef}: obstruction on {layer} is not the whole outline: {statement}")
        else:
            raise ViewError(f"{args.lef}: unparsed obstruction statement {statement!r}")
    unknown = [name for name in raw if name not in opened and name not in closed]
    if unknown:
        raise ViewError(f"{args.lef}: obstruction layers {' '.join(unknown)} are neither open nor closed over the keep-out")
    if not any(name in closed for name in raw):
        raise ViewError(f"{args.lef}: no obstruction above {route_layers(args.settings)[-1]}")

    whole = f"RECT 0 0 {number(width)} {number(height)} ;"
    south = f"RECT 0 0 {number(width)} {number(y0)} ;"
    west = f"RECT 0 {number(y0)} {number(x0)} {number(height)} ;"
    footprint = " ".join(number(value) for value in (0, 0, width, 0, width, y0, x0, y0, x0, height, 0, height))
    # cuts between the closed layers, and the one below the lowest, are closed too
    low = min(order.index(name) for name in raw if name in closed)
    high = max(order.index(name) for name in raw if name in closed)
    covered = [name for name in order if name in raw or (name in closed and low - 1 <= order.index(name) <= high)]
    lines = ["  OBS", "    LAYER OVERLAP ;", f"      POLYGON {footprint} ;"]
    for name in covered:
        lines.append(f"    LAYER {name} ;")
        lines.extend([f"      {whole}"] if name in closed else [f"      {south}", f"      {west}"])
    lines.append("  END")

    note = (f"# the keep-out from ({number(x0)}, {number(y0)}) is open up to {route_layers(args.settings)[-1]}, "
            f"and OVERLAP is the outline less the keep-out\n")
    start, end = sections[0].span()
    body = text[:start] + "\n".join(lines) + "\n" + text[end:].lstrip("\n")
    first = body.index("\n") + 1 if body.startswith("#") else 0
    with open(args.out, "w") as handle:
        handle.write(body[:first] + note + body[first:])
    print(f"views: {args.out}, keep-out open on {' '.join(name for name in covered if name in opened)}, "
          f"closed on {' '.join(name for name in covered if name in closed)}")


# timing model
def design_derates(path):
    """The design's late and early derate, which must be one factor for cells and nets."""
    found = {}
    for line_number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words or words[0] != "set_timing_derate":
            continue
        head, _, objects = line.partition("[")
        words = head.split()[1:]
        sides = [word[1:] for word in words if word in ("-early", "-late")]
        kinds = [word for word in words if word in ("-cell_delay", "-net_delay")]
        values = [word for word in words if re.fullmatch(r"[\d.]+", word)]
        if len(sides) != 1 or len(values) != 1 or len(sides) + len(kinds) + len(values) != len(words):
            raise ViewError(f"{path}:{line_number}: unparsed {line.strip()}")
        if objects:
            # The memories' own derate stays out of the scaling; views.tcl stops where a
            # memory lies on a path to an output.
            if not objects.startswith("get_lib_cells "):
                raise ViewError(f"{path}:{line_number}: derate on [{objects}, which the scaling cannot carry")
            continue
        for kind in kinds or ["-cell_delay", "-net_delay"]:
            found[(sides[0], kind)] = float(values[0])
    factors = {}
    for side in ("early", "late"):
        cell, net = found.get((side, "-cell_delay")), found.get((side, "-net_delay"))
        if cell is None or net is None or cell != net:
            raise ViewError(f"{path}: {side} derate of cells {cell} and nets {net}, not one factor")
        factors[side] = cell
    return factors


SCALED = {"rising_edge", "min_clock_tree_path", "max_clock_tree_path"}
UNSCALED = {"setup_rising", "hold_rising", "min_pulse_width", "minimum_period"}
LINE = {
    "open": re.compile(r"\s*(\w+)\s*\(([^()]*)\)\s*\{\s*"),
    "close": re.compile(r"\s*\}\s*"),
    "simple": re.compile(r"\s*(\w+)\s*:\s*(.*?)\s*;\s*"),
    "complex": re.compile(r"\s*(\w+)\s*\(.*\)\s*;\s*"),
    "comment": re.compile(r"\s*/\*.*\*/\s*|\s*"),
}


def scale_values(lines, factor, where):
    text = "\n".join(lines)

    def scaled(match):
        try:
            return '"' + ",".join(number(float(value) * factor) for value in match.group(1).split(",")) + '"'
        except ValueError:
            raise ViewError(f"{where}: values {match.group(0)[:40]} do not parse")

    body = re.fullmatch(r'(\s*values\s*\()(.*)(\)\s*;\s*)', text, flags=re.S)
    if not body or not re.fullmatch(r'(\s*"[^"]*"\s*,?\s*\\?\s*)+', body.group(2)):
        raise ViewError(f"{where}: unparsed values")
    return (body.group(1) + re.sub(r'"([^"]*)"', scaled, body.group(2)) + body.group(3)).split("\n")


def derate_timing(lines, factors, where):
    """Scales the delay tables of one timing group; the first line opens it, the last closes it."""
    attributes = {}
    tables = []
    index = 1
    while index < len(lines) - 1:
        line = lines[index]
        group = LINE["open"].fullmatch(line)
        simple = LINE["simple"].fullmatch(line)
        if simple:
            attributes[simple.group(1)] = simple.group(2).strip('"')
        elif group:
            end = index + 1
            while end < len(lines) - 1 and not LINE["close"].fullmatch(lines[end]):
                end += 1
            if end == len(lines) - 1 or not re.match(r"\s*values\s*\(", lines[index + 1]):
                raise ViewError(f"{where}: table {group.group(1)} is not one value list")
            tables.append((group.group(1), index, end))
            index = end
        elif not LINE["complex"].fullmatch(line):
            raise ViewError(f"{where}: unparsed line {line.strip()[:60]!r} in a timing group")
        index += 1
    kind = attributes.get("timing_type")
    if kind in UNSCALED:
        return lines, None
    if kind not in SCALED:
        raise ViewError(f"{where}: timing_type {kind} is not handled")
    side = "early" if kind == "min_clock_tree_path" or (kind == "rising_edge" and "sdf_cond" in attributes) else "late"
    if not any(name in ("cell_rise", "cell_fall") for name, _, _ in tables):
        raise ViewError(f"{where}: {kind} arc without a delay table")
    output = list(lines)
    for name, first, last in tables:
        if name in ("cell_rise", "cell_fall"):
            output[first + 1:last] = scale_values(lines[first + 1:last], factors[side], f"{where} {name}")
        elif name not in ("rise_transition", "fall_transition"):
            raise ViewError(f"{where}: table {name} in a {kind} arc is not handled")
    return output, side


def derate(args):
    factors = design_derates(args.sdc)
    lines = read_text(args.lib).split("\n")
    output = []
    stack = []
    counts = {"early": 0, "late": 0}
    index = 0
    while index < len(lines):
        line = lines[index]
        where = f"{args.lib}:{index + 1}"
        group = LINE["open"].fullmatch(line)
        if group and group.group(1) == "timing":
            depth = 1
            end = index
            while depth:
                end += 1
                if end == len(lines):
                    raise ViewError(f"{where}: timing group never closes")
                depth += lines[end].count("{") - lines[end].count("}")
            block, side = derate_timing(lines[index:end + 1], factors, where)
            output += block
            if side:
                counts[side] += 1
            index = end + 1
            continue
        if group:
            stack.append(group.group(1))
        elif LINE["close"].fullmatch(line):
            if not stack:
                raise ViewError(f"{where}: closing brace without a group")
            stack.pop()
        elif re.match(r"\s*(values|index_\d)\s*\(", line) and not line.rstrip().endswith(";"):
            while not lines[index].rstrip().endswith(";"):
                output.append(lines[index])
                index += 1
                if index == len(lines):
                    raise ViewError(f"{where}: value list never closes")
            line = lines[index]
        elif not any(LINE[kind].fullmatch(line) for kind in ("simple", "complex", "comment")):
            raise ViewError(f"{where}: unparsed line {line.strip()[:60]!r}")
        output.append(line)
        index += 1
    if stack:
        raise ViewError(f"{args.lib}: groups {' '.join(stack)} never close")
    if not counts["early"] or not counts["late"]:
        raise ViewError(f"{args.lib}: {counts['late']} late and {counts['early']} early arcs to scale")

    note = (f"/* clock-to-output and clock tree delays scaled by the design's derates, late {factors['late']:g} and "
            f"early {factors['early']:g} */")
    first = 1 if output and LINE["comment"].fullmatch(output[0]) and output[0].strip() else 0
    with open(args.out, "w") as handle:
        handle.write("\n".join(output[:first] + [note] + output[first:]))
    print(f"views: {args.out}, {counts['late']} late arcs by {factors['late']:g}, "
          f"{counts['early']} early arcs by {factors['early']:g}")


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("abstract", help="open the keep-out in the abstract below the block's own layers")
    step.add_argument("--tech", required=True)
    step.add_argument("--settings", required=True)
    step.add_argument("--keepout", required=True, help="keep-out report of the abstract's session")
    step.add_argument("lef")
    step.add_argument("out")
    step = steps.add_parser("derate", help="scale a timing model's clock-to-output and clock tree arcs")
    step.add_argument("--sdc", required=True, help="hand-off constraints of the model's mode")
    step.add_argument("lib")
    step.add_argument("out")
    args = parser.parse_args()
    try:
        (abstract if args.step == "abstract" else derate)(args)
    except (OSError, ViewError, ValueError, IndexError) as error:
        print(f"views: FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
