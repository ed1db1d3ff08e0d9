#!/usr/bin/env python3

import argparse
import ast
import bisect
import math
import operator
import re
import sys

# spare cells of a cluster by name, with their masters less the threshold voltage suffix,
# where the settings give no spare_cells
SPARE_CELLS = {
    "flop": "SDFHx1",
    "inv_0": "INVx1",
    "inv_1": "INVx1",
    "buf_0": "BUFx2",
    "buf_1": "BUFx2",
    "nand2_0": "NAND2x1",
    "nand2_1": "NAND2x1",
    "nor2_0": "NOR2x1",
    "nor2_1": "NOR2x1",
    "aoi22": "AOI22x1",
    "oai22": "OAI22x1",
    "ao22": "AO22x1",
    "xor2": "XOR2x1",
    "tielo": "TIELOx1",
    "tiehi": "TIEHIx1",
}
TIE_CELLS = ("tielo", "tiehi")
SPARE_NAME = re.compile(r"spare_(\d{2})_(\w+)$")
SPARE_LIKE = re.compile(r"spare_\d+_")
FLAVORED = re.compile(r"(\w+)_ASAP7_75t_(?:R|L|SL)$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

# the specification's limit on the reach of the spare clusters, where the settings give no
# spare_reach
REACH_LIMIT_UM = 25.0

STANDARD_CLASSES = {"CORE", "ENDCAP"}
ROTATED = {"E", "W", "FE", "FW"}
UPRIGHT = {"N", "S", "FN", "FS"}


class ParseError(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--without-each", action="store_true",
                        help="also report the cluster whose removal raises the reach most")
    return parser.parse_args()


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


def spare_mix(path, text):
    """Role and master pairs of a Tcl list, one cluster's cells."""
    words = text.split()
    if not words or len(words) % 2 or any(re.search(r"[{}\[\]$]", word) for word in words):
        raise ParseError(f"{path}: cannot read spare_cells")
    mix = dict(zip(words[0::2], words[1::2]))
    if len(mix) != len(words) // 2:
        raise ParseError(f"{path}: spare_cells names a role twice")
    return mix


def read_settings(paths):
    wanted = {"macro_row_halo", "keepout_width_share", "keepout_height_share"}
    optional = {"spare_cells", "spare_reach"}
    values = {}
    # a later file overrides an earlier one, as the flow sources them
    for path in paths:
        with open(path) as handle:
            lines = iter(handle)
            for line in lines:
                match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
                if not match or match.group(1) not in wanted | optional:
                    continue
                value = match.group(2)
                if match.group(1) == "spare_cells":
                    # a braced list, possibly over several lines
                    text = value
                    while text.count("{") > text.count("}"):
                        try:
                            text += " " + next(lines).split("#", 1)[0]
                        except StopIteration:
                            raise ParseError(f"{path}: spare_cells has no closing brace")
                    braced = re.fullmatch(r"\{(.*)\}", text.strip(), re.S)
                    if not braced:
                        raise ParseError(f"{path}: cannot read spare_cells")
                    values["spare_cells"] = spare_mix(path, braced.group(1))
                    continue
                expr = re.fullmatch(r"\[expr\s*\{(.+)\}\]", value)
                try:
                    values[match.group(1)] = arithmetic(expr.group(1)) if expr else float(value)
                except (ValueError, SyntaxError) as error:
                    raise ParseError(f"{path}: cannot read {match.group(1)}: {error}")
    missing = wanted - set(values)
    if missing:
        raise ParseError(f"{' '.join(paths)} set no {' '.join(sorted(missing))}")
    return values


# LEF
def read_lefs(paths):
    sites = {}
    masters = {}
    for path in paths:
        macro = pin = site = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                try:
                    if words[0] == "MACRO" and words[-1] != ";":
                        macro = words[1]
                        masters[macro] = {"class": None, "size": None, "pins": {}}
                    elif words[0] == "SITE" and macro is None and words[-1] != ";":
                        site = words[1]
                    elif words[0] == "END" and len(words) > 1:
                        if words[1] == pin:
                            pin = None
                        elif words[1] == macro:
                            macro = None
                        elif words[1] == site:
                            site = None
                    elif words[0] == "SIZE" and (macro or site):
                        size = (float(words[1]), float(words[3]))
                        if macro:
                            masters[macro]["size"] = size
                        else:
                            sites[site] = size
                    elif macro and words[0] == "CLASS":
                        masters[macro]["class"] = words[1]
                    elif macro and words[0] == "PIN":
                        pin = words[1]
                        masters[macro]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                    elif pin and words[0] == "DIRECTION":
                        masters[macro]["pins"][pin]["direction"] = words[1]
                    elif pin and words[0] == "USE":
                        masters[macro]["pins"][pin]["use"] = words[1]
                except (IndexError, ValueError):
                    raise ParseError(f"{path}:{number}: unparsed line")
    for name, master in masters.items():
        if master["class"] is None or master["size"] is None:
            raise ParseError(f"LEF macro {name} has no CLASS or SIZE")
    return sites, masters


# DEF
def placement(words):
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            return int(words[index + 2]), int(words[index + 3]), words[index + 5]
    return None


def read_def(path, masters, spare_cells):
    design = {"units": None, "die": None, "rows": [], "macros": [], "spares": {}, "misnamed": [],
              "unknown": {}, "components": 0, "nets": {}, "spare_pins": {}}
    section = None
    listed = None
    pending = ""
    net = None
    connecting = False
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            try:
                if section == "COMPONENTS":
                    text = pending + line if pending else line
                    stripped = text.strip()
                    if stripped.startswith("END COMPONENTS"):
                        section = None
                        continue
                    if not stripped.endswith(";"):
                        pending = text
                        continue
                    pending = ""
                    words = stripped.split()
                    if words[0] != "-":
                        raise ParseError("unparsed component")
                    design["components"] += 1
                    name, master = words[1], words[2]
                    kind = masters.get(master)
                    if kind is None:
                        design["unknown"].setdefault(master, name)
                        continue
                    if kind["class"] in STANDARD_CLASSES and not name.startswith("spare_"):
                        continue
                    place = placement(words)
                    if kind["class"] not in STANDARD_CLASSES:
                        design["macros"].append((name, master, place))
                    elif SPARE_NAME.match(name) and SPARE_NAME.match(name).group(2) in spare_cells:
                        design["spares"][name] = (master, place)
                    elif SPARE_LIKE.match(name):
                        design["misnamed"].append(name)
                    continue

                if section == "NETS":
                    stripped = line.strip()
                    if stripped.startswith("- "):
                        net = stripped.split(None, 2)[1]
                        connecting = True
                        design["nets"][net] = None
                    elif stripped.startswith("END NETS"):
                        section = None
                        continue
                    if not connecting:
                        continue
                    # connections end at the first option or at the end of the statement
                    end = 0 if stripped.startswith("+") else stripped.find(" + ")
                    if end >= 0 or stripped.endswith(";"):
                        connecting = False
                    pairs = CONNECTION.findall(stripped if end < 0 else stripped[:end])
                    if pairs:
                        total, spare = design["nets"][net] or (0, [])
                        spare = spare + [pair for pair in pairs if pair[0].startswith("spare_")]
                        design["nets"][net] = (total + len(pairs), spare)
                    continue

                words = line.split()
                if not words:
                    continue
                keyword = words[0]
                if keyword == "UNITS":
                    design["units"] = int(words[3])
                elif keyword == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    design["die"] = tuple(numbers[:4])
                elif keyword == "ROW":
                    step = (0, 0)
                    if "STEP" in words:
                        index = words.index("STEP")
                        step = (int(words[index + 1]), int(words[index + 2]))
                    count = (1, 1)
                    if "DO" in words:
                        index = words.index("DO")
                        count = (int(words[index + 1]), int(words[index + 3]))
                    if words[5] not in UPRIGHT:
                        raise ParseError(f"row {words[1]} has orientation {words[5]}")
                    if (count[0] > 1 and step[0] <= 0) or (count[1] > 1 and step[1] <= 0):
                        raise ParseError(f"row {words[1]} has no step")
                    design["rows"].append((words[1], words[2], int(words[3]), int(words[4]), count, step))
                elif keyword == "COMPONENTS":
                    section = "COMPONENTS"
                    listed = int(words[1])
                elif keyword == "NETS":
                    section = "NETS"
                    design["nets_listed"] = True
                elif keyword == "END" and words[1:2] == ["DESIGN"]:
                    ended = True
            except (IndexError, ValueError, ParseError) as error:
                raise ParseError(f"{path}:{number}: unparsed line ({error})")
    if not ended:
        raise ParseError(f"{path} has no END DESIGN")
    if design["units"] is None or design["die"] is None or len(design["die"]) != 4:
        raise ParseError(f"{path} has no UNITS or DIEAREA")
    if listed is None:
        raise ParseError(f"{path} has no COMPONENTS section")
    if listed != design["components"]:
        raise ParseError(f"{path} lists {listed} components but holds {design['components']}")
    if "nets_listed" not in design:
        raise ParseError(f"{path} has no NETS section")
    for net, found in design["nets"].items():
        for instance, pin in (found[1] if found else []):
            design["spare_pins"].setdefault(instance, {})[pin] = net
    return design


# reach
def bounds(points):
    """Returns min and max of x + y and of x - y, which give the Manhattan distance to the farthest point."""
    return (min(x + y for x, y in points), max(x + y for x, y in points),
            min(x - y for x, y in points), max(x - y for x, y in points))


def distance(bound, x, y):
    low_sum, high_sum, low_diff, high_diff = bound
    return max(x + y - low_sum, high_sum - x - y, x - y - low_diff, high_diff - x + y)


def row_shapes(bound_list, y):
    """Along a row at height y, the distance to each group is r + |x - m|; returns sorted (m, r, group)."""
    shapes = []
    for group, (low_sum, high_sum, low_diff, high_diff) in enumerate(bound_list):
        rise = max(y - low_sum, -y - low_diff)
        fall = max(high_sum - y, high_diff + y)
        shapes.append(((fall - rise) / 2, (fall + rise) / 2, group))
    shapes.sort()
    return shapes


def reach(segments, bound_list):
    """Largest distance from a site centre of the segments to its nearest group.

    Between two neighbouring shape centres along a row, the distance to the nearest group is
    min(x + P, S - x), with P the least r - m of the shapes to the left and S the least r + m of
    those to the right. Each such piece peaks once, so only the two sites around its peak and
    the ends of the segment are evaluated."""
    worst = (-1.0, None, None)
    shapes_at = {}
    for y, first, step, low, high in segments:
        if y not in shapes_at:
            shapes = row_shapes(bound_list, y)
            centres = [shape[0] for shape in shapes]
            left = [math.inf]
            for centre, base, _ in shapes:
                left.append(min(left[-1], base - centre))
            right = [math.inf]
            for centre, base, _ in reversed(shapes):
                right.append(min(right[-1], base + centre))
            right.reverse()
            shapes_at[y] = (centres, left, right)
        centres, left, right = shapes_at[y]
        start = bisect.bisect_right(centres, first + low * step)
        stop = bisect.bisect_right(centres, first + high * step)
        for piece in range(start, stop + 1):
            lower = low if piece == start else max(low, math.ceil((centres[piece - 1] - first) / step))
            upper = high if piece == stop else min(high, math.ceil((centres[piece] - first) / step) - 1)
            if lower > upper:
                continue
            before, after = left[piece], right[piece]
            if before == math.inf:
                candidates = (lower,)
            elif after == math.inf:
                candidates = (upper,)
            else:
                peak = math.floor(((after - before) / 2 - first) / step)
                candidates = (min(max(peak, lower), upper), min(max(peak + 1, lower), upper))
            for index in candidates:
                x = first + index * step
                value = min(x + before, after - x)
                if value > worst[0]:
                    worst = (value, x, y)
    return worst


def excluded(intervals, first, step, width, count):
    """Site index ranges of a row that overlap any of the x intervals."""
    ranges = []
    for low, high in intervals:
        start = max(0, math.floor((low - width - first) / step) + 1)
        stop = min(count - 1, math.ceil((high - first) / step) - 1)
        if start <= stop:
            ranges.append((start, stop))
    return ranges


def subtract(count, ranges):
    kept = []
    position = 0
    for start, stop in sorted(ranges):
        if start > position:
            kept.append((position, start - 1))
        position = max(position, stop + 1)
    if position <= count - 1:
        kept.append((position, count - 1))
    return kept


def sites_in_ranges(ranges):
    return sum(stop - start + 1 for start, stop in ranges)


def main():
    args = parse_args()
    failures = []
    try:
        settings = read_settings(args.settings)
        sites, masters = read_lefs(args.lef)
        spare_cells = settings.get("spare_cells", SPARE_CELLS)
        limit = settings.get("spare_reach", REACH_LIMIT_UM)
        design = read_def(args.def_file, masters, spare_cells)
    except (OSError, ParseError) as error:
        print(f"FAIL: cannot read the inputs: {error}")
        print("check_spare_reach: FAIL")
        return 1

    unit = design["units"]

    def um(value):
        return value / unit

    def dbu(value):
        return round(value * unit)

    # The reach is exact in DEF units and is printed rounded up to 0.01 um, so that a printed
    # 25.00 never hides a failure.
    def rounded(value):
        return f"{math.ceil(um(value) * 100 - 1e-9) / 100:.2f}"

    def point(x, y):
        return f"({um(x):.3f}, {um(y):.3f})"

    for master, instance in sorted(design["unknown"].items()):
        failures.append(f"master {master} of {instance} is in no LEF read")
    for name in design["misnamed"]:
        failures.append(f"{name} is named as a spare but is none of the spare names")

    # macros and halos, keep-out
    halo = dbu(settings["macro_row_halo"])
    blocked = []
    for name, master, place in design["macros"]:
        if place is None:
            failures.append(f"macro {name} is not placed")
            continue
        width, height = (dbu(size) for size in masters[master]["size"])
        if place[2] in ROTATED:
            width, height = height, width
        blocked.append((place[0] - halo, place[1] - halo, place[0] + width + halo, place[1] + height + halo))
    die = design["die"]
    keepout = (die[0] + (die[2] - die[0]) * (1 - settings["keepout_width_share"]),
               die[1] + (die[3] - die[1]) * (1 - settings["keepout_height_share"]), die[2], die[3])

    # clusters
    clusters = {}
    for name, (master, place) in design["spares"].items():
        index, cell = SPARE_NAME.match(name).groups()
        clusters.setdefault(index, {})[cell] = (name, master, place)
    complete = {}
    for index in sorted(clusters):
        faults = []
        cells = clusters[index]
        for cell, expected in spare_cells.items():
            if cell not in cells:
                faults.append(f"no spare_{index}_{cell}")
                continue
            name, master, place = cells[cell]
            flavor = FLAVORED.match(master)
            if not flavor or flavor.group(1) != expected:
                faults.append(f"{name} is {master}, not {expected}")
            elif place is None:
                faults.append(f"{name} is not placed")
        if faults:
            failures.append(f"cluster {index} is incomplete: {', '.join(faults)}")
            continue
        boxes = []
        for cell, (name, master, place) in cells.items():
            width, height = (dbu(size) for size in masters[master]["size"])
            if place[2] in ROTATED:
                width, height = height, width
            boxes.append((place[0], place[1], place[0] + width, place[1] + height))
        complete[index] = boxes

    # cells still tied off and open
    pins = design["spare_pins"]
    nets = design["nets"]
    unused = {}
    for index, cells in clusters.items():
        ties = set()
        for cell in TIE_CELLS:
            if cell in cells:
                ties.update(pins.get(cells[cell][0], {}).values())
        unused[index] = 0
        for cell, (name, master, place) in cells.items():
            own = pins.get(name, {})
            directions = {pin: entry["direction"] for pin, entry in masters[master]["pins"].items()
                          if entry["use"] not in ("POWER", "GROUND")}
            if cell in TIE_CELLS:
                # a tie cell is unused while its net reaches only spares of its own cluster
                spare_only = all(nets[net][0] == len(nets[net][1]) and
                                 all(SPARE_NAME.match(other).group(1) == index for other, _ in nets[net][1])
                                 for net in own.values())
                unused[index] += spare_only
            elif cell == "flop":
                # the clock, scan enable and scan chain are connected from the start
                unused[index] += own.get("D") in ties
            else:
                inputs = [pin for pin, direction in directions.items() if direction == "INPUT"]
                outputs = [pin for pin, direction in directions.items() if direction != "INPUT"]
                unused[index] += all(own.get(pin) in ties for pin in inputs) and not any(pin in own for pin in outputs)

    # standard-cell sites left once the macros, their halos and the keep-out are taken out
    segments = []
    total = under_macros = in_keepout = 0
    names = {}
    for name, site, x, y, (count_x, count_y), (step_x, step_y) in design["rows"]:
        if site not in sites:
            failures.append(f"row {name} has site {site}, which is in no LEF read")
            continue
        width, height = (dbu(size) for size in sites[site])
        step_x = step_x or width
        for offset in range(count_y):
            bottom = y + offset * step_y
            first = x + width / 2
            total += count_x
            over = [box for box in blocked + [keepout] if box[1] < bottom + height and box[3] > bottom]
            macro_ranges = excluded([(box[0], box[2]) for box in over if box is not keepout], x, step_x, width, count_x)
            keepout_ranges = excluded([(box[0], box[2]) for box in over if box is keepout], x, step_x, width, count_x)
            under_macros += sites_in_ranges(macro_ranges)
            in_keepout += sites_in_ranges(subtract(count_x, macro_ranges)) - sites_in_ranges(
                subtract(count_x, macro_ranges + keepout_ranges))
            for low, high in subtract(count_x, macro_ranges + keepout_ranges):
                segments.append((bottom + height / 2, first, step_x, low, high))
                names[(bottom + height / 2, first)] = name
    segments.sort()
    print(f"spare reach: {total} sites in {len(design['rows'])} rows, {under_macros} under the macros and their "
          f"{settings['macro_row_halo']:.3f} um halo (macro_row_halo), {in_keepout} in the keep-out "
          f"from {point(keepout[0], keepout[1])} um")
    if not design["rows"]:
        failures.append("the DEF has no rows")
    elif not segments:
        failures.append("no standard-cell site lies outside the macros and the keep-out")

    # each cluster, then the reach to the farthest cell of the nearest cluster
    indices = sorted(complete)
    bound_list = []
    for index in indices:
        boxes = complete[index]
        bound_list.append(bounds([((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for box in boxes]))
        low_x, low_y = min(box[0] for box in boxes), min(box[1] for box in boxes)
        high_x, high_y = max(box[2] for box in boxes), max(box[3] for box in boxes)
        print(f"spare reach: cluster {index} centre {point((low_x + high_x) / 2, (low_y + high_y) / 2)} um, "
              f"extent {um(high_x - low_x):.3f} x {um(high_y - low_y):.3f} um, {unused[index]} of {len(spare_cells)} unused")
    spare_count = len(design["spares"])
    used = spare_count - sum(unused.values())
    print(f"spare reach: {sum(unused.values())} spare cells unused, {used} used")
    if not indices:
        failures.append("no complete spare cluster")

    if indices and segments:
        value, worst_x, worst_y = reach(segments, bound_list)
        print(f"spare reach: {len(indices)} clusters, {spare_count} spare cells, reach {rounded(value)} um at "
              f"{point(worst_x, worst_y)}, limit {limit:g} um")
        nearest = min(range(len(indices)), key=lambda group: (distance(bound_list[group], worst_x, worst_y), group))
        row = max((key for key in names if key[0] == worst_y and key[1] <= worst_x), default=None)
        print(f"spare reach: worst site in row {names.get(row, '?')} at {point(worst_x, worst_y)} um, "
              f"nearest cluster {indices[nearest]}")
        cells = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for index in indices for box in complete[index]]
        nearest_cell, _, _ = reach(segments, [bounds([cell]) for cell in cells])
        print(f"spare reach: {rounded(nearest_cell)} um to the nearest spare cell of any cluster (information)")
        if value > dbu(limit):
            failures.append(f"reach {rounded(value)} um at {point(worst_x, worst_y)} um is over the limit "
                            f"of {limit:g} um")

        if args.without_each and len(indices) > 1:
            results = []
            for group, index in enumerate(indices):
                rest = bound_list[:group] + bound_list[group + 1:]
                results.append((reach(segments, rest), index))
            (raised, raised_x, raised_y), index = max(results, key=lambda item: (item[0][0], -int(item[1])))
            print(f"spare reach: without cluster {index} the reach is {rounded(raised)} um at "
                  f"{point(raised_x, raised_y)}, the largest rise")

    for message in failures[:20]:
        print(f"FAIL: {message}")
    if len(failures) > 20:
        print(f"FAIL: {len(failures) - 20} more")
    print("check_spare_reach: FAIL" if failures else "check_spare_reach: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
