#!/usr/bin/env python3

import argparse
import bisect
import collections
import re
import sys

import numpy as np

SPARE_CELLS = [
    ("flop", "SDFHx1"),
    ("inv_0", "INVx1"), ("inv_1", "INVx1"),
    ("buf_0", "BUFx2"), ("buf_1", "BUFx2"),
    ("nand2_0", "NAND2x1"), ("nand2_1", "NAND2x1"),
    ("nor2_0", "NOR2x1"), ("nor2_1", "NOR2x1"),
    ("aoi22", "AOI22x1"), ("oai22", "OAI22x1"), ("ao22", "AO22x1"), ("xor2", "XOR2x1"),
    ("tielo", "TIELOx1"), ("tiehi", "TIEHIx1"),
]
SPARE_SUFFIX = "_ASAP7_75t_R"
INVERTER = "INVx1"


def fail(message):
    print(f"spare plan: FAIL: {message}")
    sys.exit(1)


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^set\s+(\w+)\s+(\S+)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "outputs": set(), "block": False}
                elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                    masters[name]["block"] = True
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    masters[name]["outputs"].add(pin)
                elif name and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def statements(handle, first):
    """DEF statements of a section, each joined into one string, up to END."""
    text = first
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("END "):
            return
        text += " " + stripped
        if stripped.endswith(";"):
            yield text
            text = ""


def read_def(path):
    layout = {"rows": [], "components": {}, "pins": {}, "nets": {}, "blockages": []}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                layout["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                layout["die"] = numbers
            elif words[0] == "ROW":
                layout["rows"].append({"x": int(words[3]), "y": int(words[4]), "orient": words[5],
                                       "count": int(words[7]), "step": int(words[11])})
            elif words[0] == "COMPONENTS":
                for text in statements(handle, ""):
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                    if match:
                        name, master, _, x, y, orient = match.groups()
                        layout["components"][name] = (master, int(x), int(y), orient)
            elif words[0] == "PINS":
                for text in statements(handle, ""):
                    match = re.match(r"\s*-\s+(\S+).*PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                    if match:
                        layout["pins"][match.group(1)] = (int(match.group(2)), int(match.group(3)))
            elif words[0] == "BLOCKAGES":
                for text in statements(handle, ""):
                    if "PLACEMENT" in text:
                        layout["blockages"].append([int(word) for word in re.findall(r"-?\d+", text)[-4:]])
            elif words[0] == "NETS":
                for text in statements(handle, ""):
                    head = text.split(" + ", 1)
                    match = re.match(r"\s*-\s+(\S+)", head[0])
                    if not match:
                        continue
                    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0])
                    layout["nets"][match.group(1)] = {"pins": pins, "clock": "USE CLOCK" in text}
    for key in ("dbu", "die"):
        if key not in layout:
            fail(f"no {key} in {path}")
    return layout


class Hungarian:
    """Minimum-cost assignment of every row to its own column (rows <= columns)."""

    @staticmethod
    def solve(cost):
        rows, columns = cost.shape
        infinity = float("inf")
        u = [0.0] * (rows + 1)
        v = [0.0] * (columns + 1)
        match = [0] * (columns + 1)
        way = [0] * (columns + 1)
        for row in range(1, rows + 1):
            match[0] = row
            column0 = 0
            least = [infinity] * (columns + 1)
            used = [False] * (columns + 1)
            while True:
                used[column0] = True
                row0 = match[column0]
                delta = infinity
                column1 = 0
                for column in range(1, columns + 1):
                    if used[column]:
                        continue
                    current = cost[row0 - 1][column - 1] - u[row0] - v[column]
                    if current < least[column]:
                        least[column] = current
                        way[column] = column0
                    if least[column] < delta:
                        delta = least[column]
                        column1 = column
                for column in range(columns + 1):
                    if used[column]:
                        u[match[column]] += delta
                        v[column] -= delta
                    else:
                        least[column] -= delta
                column0 = column1
                if match[column0] == 0:
                    break
            while True:
                column1 = way[column0]
                match[column0] = match[column1]
                column0 = column1
                if column0 == 0:
                    break
        result = [None] * rows
        for column in range(1, columns + 1):
            if match[column]:
                result[match[column] - 1] = column - 1
        return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--reach", type=float, default=22.0)
    parser.add_argument("--register-block", default="u_csr.")
    parser.add_argument("--control-pins", default="s_axil_")
    parser.add_argument("--lite-clock", default="clk_lite")
    parser.add_argument("--min-lite", type=int, default=8)
    parser.add_argument("--cluster-allowance", type=float, default=2.0)
    parser.add_argument("--leaf-reach", type=float, default=12.0)
    parser.add_argument("--lite-leaf-reach", type=float, default=16.0)
    parser.add_argument("--start-prefix", default="")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sink_limit = int(settings["clock_sink_cluster"])
    macro_halo = float(settings["macro_row_halo"])
    masters = read_lefs(args.lef)
    layout = read_def(args.def_file)
    dbu = layout["dbu"]
    components = layout["components"]

    def size(master):
        if master not in masters or masters[master]["size"] is None:
            fail(f"no LEF size for {master}")
        width, height = masters[master]["size"]
        return round(width * dbu), round(height * dbu)

    def center(name):
        master, x, y, _ = components[name]
        width, height = size(master)
        return (x + width / 2) / dbu, (y + height / 2) / dbu

    rows = layout["rows"]
    if not rows:
        fail("the layout has no rows")
    site = rows[0]["step"]
    row_height = size(SPARE_CELLS[1][1] + SPARE_SUFFIX)[1]
    row_orient = {}
    for row in rows:
        row_orient[row["y"]] = row["orient"]

    # obstructions: keep-out and macros with their halo
    obstructions = [tuple(box) for box in layout["blockages"]]
    halo = round(macro_halo * dbu)
    for name, (master, x, y, _) in components.items():
        if master in masters and masters[master]["block"]:
            width, height = size(master)
            obstructions.append((x - halo, y - halo, x + width + halo, y + height + halo))

    def obstructed(x0, y0, x1, y1):
        return any(x0 < box[2] and x1 > box[0] and y0 < box[3] and y1 > box[1] for box in obstructions)

    # free runs of sites, from the fill
    free = collections.defaultdict(list)
    for name, (master, x, y, _) in components.items():
        if master.startswith("FILLER"):
            width = size(master)[0]
            if not obstructed(x, y, x + width, y + row_height):
                free[y].append([x, x + width])
    for y in free:
        runs = sorted(free[y])
        merged = [runs[0]]
        for start, end in runs[1:]:
            if start == merged[-1][1]:
                merged[-1][1] = end
            else:
                merged.append([start, end])
        free[y] = merged
    free_sites = sum((end - start) // site for runs in free.values() for start, end in runs)
    print(f"spare plan: {free_sites} free sites in {sum(len(runs) for runs in free.values())} runs")

    # standard-cell sites to reach, sampled along the rows
    def sample_sites(row_stride, step):
        points = []
        for row in rows:
            if round(row["y"] / row_height) % row_stride:
                continue
            y = (row["y"] + row_height / 2) / dbu
            x0 = row["x"] / dbu
            length = row["count"] * row["step"] / dbu
            points += [(x0 + offset, y) for offset in np.arange(0.0, length, step)]
            points.append((x0 + length - site / 2 / dbu, y))
        return np.array(points)

    # half the reach around the register block and the control port's pins
    block = np.array([center(name) for name in components if name.startswith(args.register_block)])
    if len(block) == 0:
        fail(f"no cell of the register block ({args.register_block}*)")
    low = np.percentile(block, 5, axis=0)
    high = np.percentile(block, 95, axis=0)
    pins = np.array([[value / dbu for value in place] for name, place in layout["pins"].items()
                     if name.startswith(args.control_pins)])
    if len(pins) == 0:
        fail(f"no pins {args.control_pins}*")

    # pins of the control port in groups along the edge, each group a box up to the block
    groups = []
    for pin in sorted(map(tuple, pins)):
        if groups and pin[0] - groups[-1][-1][0] <= args.reach / 2:
            groups[-1].append(pin)
        else:
            groups.append([pin])
    zones = [(low[0], low[1], high[0], high[1])]
    for group in groups:
        xs = [pin[0] for pin in group]
        ys = [pin[1] for pin in group]
        zones.append((min(xs) - args.reach / 4, min(ys) - args.reach / 4, max(xs) + args.reach / 4, max(ys) + args.reach / 4))

    def near_control(points):
        dense = np.zeros(len(points), dtype=bool)
        for x0, y0, x1, y1 in zones:
            dense |= (points[:, 0] >= x0) & (points[:, 0] <= x1) & (points[:, 1] >= y0) & (points[:, 1] <= y1)
        return dense

    samples = sample_sites(4, 1.0)
    required = np.full(len(samples), args.reach)
    print(f"spare plan: register block from ({low[0]:.1f}, {low[1]:.1f}) to ({high[0]:.1f}, {high[1]:.1f}) um, "
          f"{len(pins)} control pins")

    # packing of a cluster's cells into the free runs nearest its centre
    cell_widths = [(role, master + SPARE_SUFFIX, size(master + SPARE_SUFFIX)[0]) for role, master in SPARE_CELLS]
    row_ys = np.array(sorted(free))
    window = round(6.0 * dbu)

    def pack(cx, cy, widths, runs_state, commit):
        """Places cells of the given widths at the free sites nearest (cx, cy) um."""
        taken = {}
        placed = []
        near_rows = row_ys[np.abs((row_ys + row_height / 2) / dbu - cy) <= 4.0]
        for width in widths:
            best = None
            for y in near_rows:
                row_centre = (y + row_height / 2) / dbu
                runs = taken[y] if y in taken else runs_state[y]
                first = max(0, bisect.bisect_left(runs, [cx * dbu - window]) - 1)
                for start, end in runs[first:]:
                    if start > cx * dbu + window:
                        break
                    if end - start < width:
                        continue
                    # nearest site-aligned origin in the run
                    want = round((cx * dbu - width / 2 - start) / site) * site + start
                    x = min(max(want, start), end - width)
                    distance = abs((x + width / 2) / dbu - cx) + abs(row_centre - cy)
                    if best is None or distance < best[0]:
                        best = (distance, y, x)
            if best is None or best[0] > 6.0:
                return None
            _, y, x = best
            runs = [list(run) for run in (taken[y] if y in taken else runs_state[y])]
            updated = []
            for start, end in runs:
                if start <= x and x + width <= end:
                    if x > start:
                        updated.append([start, x])
                    if x + width < end:
                        updated.append([x + width, end])
                else:
                    updated.append([start, end])
            taken[y] = updated
            placed.append((x, y))
        if commit:
            for y, runs in taken.items():
                runs_state[y] = runs
        return placed

    def spread(placed, widths):
        boxes = [(x / dbu, y / dbu, (x + width) / dbu, (y + row_height) / dbu) for (x, y), width in zip(placed, widths)]
        return boxes

    def reach_of(boxes):
        """Distance from each sample to the centre of the cluster's farthest cell."""
        middles = np.array([((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for box in boxes])
        return np.max(np.abs(samples[:, None, 0] - middles[None, :, 0]) +
                      np.abs(samples[:, None, 1] - middles[None, :, 1]), axis=1)

    # cluster choice: greedy cover of the samples by candidate centres on a 2 um grid
    widths = [width for _, _, width in cell_widths]
    core_x0 = min(row["x"] for row in rows) / dbu
    core_x1 = max(row["x"] + row["count"] * row["step"] for row in rows) / dbu
    core_y0 = min(row["y"] for row in rows) / dbu
    core_y1 = max(row["y"] for row in rows) / dbu + row_height / dbu
    candidates = []
    for cx in np.arange(core_x0 + 1.0, core_x1, 2.0):
        for cy in np.arange(core_y0 + 0.5, core_y1, 2.0):
            placed = pack(cx, cy, widths, free, False)
            if placed:
                candidates.append((cx, cy, spread(placed, widths)))
    if not candidates:
        fail("no place for a cluster")
    print(f"spare plan: {len(candidates)} candidate cluster places")
    reaches = np.array([reach_of(boxes) for _, _, boxes in candidates], dtype=np.float32)
    # a site that no candidate reaches within its share takes the nearest candidates' reach
    nearest = reaches.min(axis=0)
    short = nearest > required
    if short.any():
        print(f"spare plan: {int(short.sum())} sites lie beyond the reach of every place, "
              f"up to {float(nearest[short].max()):.1f} um")
    required = np.maximum(required, nearest + 0.5 * short)
    covers = reaches <= required[None, :]
    uncovered = np.ones(len(samples), dtype=bool)
    dead = np.zeros(len(candidates), dtype=bool)
    clusters = []
    centres = np.array([(cx, cy) for cx, cy, _ in candidates])

    stage = "lattice"

    def commit(best):
        nonlocal uncovered
        cx, cy, _ = candidates[best]
        dead[best] = True
        covers[best] = False
        placed = pack(cx, cy, widths, free, True)
        if placed is None:
            return False
        boxes = spread(placed, widths)
        reached = reach_of(boxes) <= required
        clusters.append({"centre": (cx, cy), "placed": placed, "boxes": boxes, "reached": reached, "stage": stage})
        uncovered &= ~reached
        return True

    def place_near(x, y, limit):
        """A cluster at the free place nearest (x, y), if one lies within limit."""
        distances = np.abs(centres[:, 0] - x) + np.abs(centres[:, 1] - y)
        for nearest in np.argsort(distances):
            if distances[nearest] > limit:
                return False
            if not dead[nearest] and commit(int(nearest)):
                return True
        return False

    # a lattice first: rows of clusters every pitch_y, every 2 pitch_x along a row, the rows
    # offset by pitch_x, which reaches every point within the mean of the two pitches
    width = core_x1 - core_x0
    height = core_y1 - core_y0
    lattice_reach = args.reach - args.cluster_allowance
    best_lattice = None
    for columns in range(1, 40):
        for lattice_rows in range(1, 40):
            pitch_x = width / columns
            pitch_y = height / lattice_rows
            if (pitch_x + pitch_y) / 2 <= lattice_reach:
                count = (columns + 1) * (lattice_rows + 1) // 2
                if best_lattice is None or count < best_lattice[0]:
                    best_lattice = (count, pitch_x, pitch_y, columns, lattice_rows)
    _, pitch_x, pitch_y, columns, lattice_rows = best_lattice
    print(f"spare plan: lattice of {pitch_x:.1f} by {pitch_y:.1f} um")
    for row_index in range(lattice_rows + 1):
        for column in range(row_index % 2, columns + 1, 2):
            x = core_x0 + column * pitch_x
            y = core_y0 + row_index * pitch_y
            place_near(x, y, lattice_reach / 2)
    print(f"spare plan: {len(clusters)} clusters on the lattice")

    # the lattice at half the pitch around the register block and the control pins
    stage = "half"
    for row_index in range(2 * lattice_rows + 1):
        for column in range(row_index % 2, 2 * columns + 1, 2):
            x = core_x0 + column * pitch_x / 2
            y = core_y0 + row_index * pitch_y / 2
            if not near_control(np.array([[x, y]]))[0] or (row_index % 2 == 0 and column % 2 == 0 and (row_index + column) % 4 == 0):
                continue
            place_near(x, y, lattice_reach / 4)
    print(f"spare plan: {len(clusters)} clusters with those at half pitch")

    # then the sites that the lattice leaves beyond their reach
    stage = "fill"
    while uncovered.any():
        gains = (covers & uncovered[None, :]).sum(axis=1)
        best = int(np.argmax(gains))
        if gains[best] == 0:
            # the places that reached these sites were taken by earlier clusters
            required[uncovered] += 1.0
            covers = reaches <= required[None, :]
            covers[dead] = False
            continue
        commit(best)
    # leave out clusters that others make redundant, the latest first
    for cluster in reversed(list(clusters)):
        if cluster["stage"] == "half":
            continue
        others = [other for other in clusters if other is not cluster]
        if others and np.logical_or.reduce([other["reached"] for other in others]).all():
            clusters = others
    clusters.sort(key=lambda cluster: (round(cluster["centre"][0] / 10), cluster["centre"][1]))
    samples = sample_sites(1, 0.5)
    dense = near_control(samples)
    reach = np.min(np.array([reach_of(cluster["boxes"]) for cluster in clusters]), axis=0)
    worst = int(np.argmax(reach))
    dense_reach = float(reach[dense].max()) if dense.any() else 0.0
    print(f"spare plan: {len(clusters)} clusters, reach {reach[worst]:.1f} um at most "
          f"(site at {samples[worst][0]:.1f}, {samples[worst][1]:.1f} um), {dense_reach:.1f} um around the register block "
          f"and control pins")

    # chains, flops and clock leaves
    chains = collections.defaultdict(list)
    with open(args.chains) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            chain, position, _, name = line.split()
            chains[int(chain)].append((int(position), name))
    for chain in chains:
        chains[chain] = [name for _, name in sorted(chains[chain])]
        for name in chains[chain]:
            if name not in components:
                fail(f"chain flop {name} is not in the layout")

    pin_net = {}
    drivers = {}
    for net, record in layout["nets"].items():
        for inst, pin in record["pins"]:
            pin_net[(inst, pin)] = net
            if inst != "PIN" and inst in components:
                master = components[inst][0]
                if master in masters and pin in masters[master]["outputs"]:
                    drivers[net] = (inst, pin)

    def clock_root(net):
        for _ in range(64):
            ports = [pin for inst, pin in layout["nets"][net]["pins"] if inst == "PIN"]
            if ports:
                return ports[0]
            if net not in drivers:
                return None
            inst = drivers[net][0]
            source = pin_net.get((inst, "A")) or pin_net.get((inst, "CLK"))
            if source is None:
                return None
            net = source
        return None

    # clock leaves
    # A spare flop takes its clock only from an ungated leaf, one driven by a buffer or inverter
    # of the tree with no clock gate between it and the port. Behind a gate the flop would
    # capture only while the gate is enabled, and with D tied its next state would hang on the
    # enable, which the equivalence check cannot decide.
    def behind_gate(net):
        for _ in range(64):
            if net not in drivers:
                return False
            inst = drivers[net][0]
            if components[inst][0].startswith("ICG"):
                return True
            net = pin_net.get((inst, "A")) or pin_net.get((inst, "CLK"))
            if net is None:
                return False
        return False

    def leaf_record(net):
        driver = drivers.get(net, ("", ""))[0]
        sinks = [inst for inst, pin in layout["nets"][net]["pins"] if inst != "PIN" and (inst, pin) != drivers.get(net)]
        gated = behind_gate(net)
        flops = [inst for inst in sinks if re.match(r"(SDF|DFF)", components[inst][0])]
        room = sink_limit - len(sinks)
        # The start's own ECO hung its leaves on a branch of their own, which clocks
        # late already: one more sink there pushed a port register past the skew limit.
        if args.start_prefix and driver.startswith(args.start_prefix):
            room = 0
        points = [center(inst) for inst in sinks + ([driver] if driver else [])]
        return {"root": clock_root(net), "room": room, "gated": gated, "flops": len(flops), "points": np.array(points)}

    leaves = {}
    flop_leaf = {}
    for chain, names in chains.items():
        for name in names:
            net = pin_net.get((name, "CLK"))
            if net is None:
                fail(f"chain flop {name} has no clock")
            flop_leaf[name] = net
            if net not in leaves:
                leaves[net] = leaf_record(net)
    # ungated nets of the tree that clock gates hang on are leaves for a spare flop too
    for net, record in layout["nets"].items():
        if net in leaves or net not in drivers or not record["clock"]:
            continue
        master = components[drivers[net][0]][0]
        if master.startswith("ICG") or not re.match(r"(BUF|INV|CKINV)", master):
            continue
        if any(pin == "CLK" and inst in components and components[inst][0].startswith("ICG") for inst, pin in record["pins"]):
            leaves[net] = leaf_record(net)
    roots = collections.Counter(leaf["root"] for leaf in leaves.values())
    if None in roots:
        fail("a chain flop's clock reaches no port")
    clocks = sorted(roots)
    for clock in clocks:
        open_leaves = [leaf for leaf in leaves.values() if leaf["root"] == clock and not leaf["gated"] and leaf["room"] > 0]
        print(f"spare plan: {clock}: {len(open_leaves)} ungated leaves with room, "
              f"{sum(1 for leaf in open_leaves if leaf['flops'])} of them with flops, "
              f"{sum(leaf['room'] for leaf in open_leaves)} free sinks")

    # cost of each cluster's flop at each link of each chain, by clock
    # A spare flop on another leaf than a neighbour crosses leaves on that link, and one on a
    # leaf of clock gates alone clocks a gate's delay ahead of flops behind gates. The clk_lite
    # bonus outweighs the squared cost of the clk flops that it sends to farther chains.
    lite_bonus = 10000.0
    cross_leaf = 10.0
    gate_level_leaf = 6.0
    flop_place = {}
    for names in chains.values():
        for name in names:
            flop_place[name] = center(name)

    leaf_names = sorted(leaves)
    leaf_index = {net: index for index, net in enumerate(leaf_names)}
    leaf_points = [leaves[net]["points"] for net in leaf_names]
    leaf_open = np.array([not leaves[net]["gated"] for net in leaf_names])
    leaf_penalty = np.array([0.0 if leaves[net]["flops"] else gate_level_leaf for net in leaf_names])
    leaf_root = np.array([leaves[net]["root"] for net in leaf_names])
    links = {}
    for chain, names in chains.items():
        places = np.array([flop_place[name] for name in names])
        leaf_of = np.array([leaf_index[flop_leaf[name]] for name in names])
        root_of = np.array([leaves[flop_leaf[name]]["root"] for name in names])
        links[chain] = {"a": places[:-1], "b": places[1:], "leaf_a": leaf_of[:-1], "leaf_b": leaf_of[1:],
                        "clock": {clock: (root_of[:-1] == clock) & (root_of[1:] == clock) for clock in clocks}}

    def leaf_distances(point):
        px, py = point
        return np.array([float(np.min(np.abs(points[:, 0] - px) + np.abs(points[:, 1] - py))) for points in leaf_points])

    def link_options(point, distances, limit, chain, clock, rooms, used_links):
        """Links of a chain for a flop at point, cheapest first, as (cost, index, leaf)."""
        link = links[chain]
        px, py = point
        near_a = np.abs(link["a"][:, 0] - px) + np.abs(link["a"][:, 1] - py)
        near_b = np.abs(link["b"][:, 0] - px) + np.abs(link["b"][:, 1] - py)
        detour = near_a + near_b - np.abs(link["a"] - link["b"]).sum(axis=1)
        valid = link["clock"][clock].copy()
        for chain_used, index in used_links:
            if chain_used == chain:
                valid[index - 1] = False
        if clock == args.lite_clock:
            limit = args.lite_leaf_reach
        usable = leaf_open & (rooms > 0) & (leaf_root == clock) & (distances <= limit)
        if not usable.any() or not valid.any():
            return []
        leaf_cost = 2 * distances + leaf_penalty
        nearest = int(np.flatnonzero(usable)[np.argmin(leaf_cost[usable])])
        options = []
        for leaf in (link["leaf_a"], link["leaf_b"], np.full(len(detour), nearest)):
            crosses = (leaf != link["leaf_a"]).astype(float) + (leaf != link["leaf_b"]).astype(float)
            # squared, so that no flop is left with a far link while others take near ones
            cost = (detour + leaf_cost[leaf] + cross_leaf * crosses) ** 2 / args.reach
            ok = valid & usable[leaf]
            for index in np.flatnonzero(ok)[np.argsort(cost[ok])[:4]]:
                options.append((float(cost[index]), int(index) + 1, leaf_names[leaf[index]]))
        options.sort()
        return options

    rooms = np.array([leaves[net]["room"] for net in leaf_names])
    lite_reach = (6 * args.reach) ** 2 / args.reach
    flop_points = []
    for cluster in clusters:
        flop_box = cluster["boxes"][0]
        flop_points.append(((flop_box[0] + flop_box[2]) / 2, (flop_box[1] + flop_box[3]) / 2))
    cluster_distances = [leaf_distances(point) for point in flop_points]
    # clk_lite spares only in clusters beside the register block's ungated clk_lite leaves
    block_lite = np.array([leaves[net]["root"] == args.lite_clock and not leaves[net]["gated"] and leaves[net]["flops"] > 0 and
                           any(inst.startswith(args.register_block) for inst, _ in layout["nets"][net]["pins"])
                           for net in leaf_names])
    in_block = [bool((distances[block_lite] <= args.lite_leaf_reach).any()) for distances in cluster_distances]
    # Where no ungated leaf lies within the leaf reach, as in the corners and beside the
    # memories, the flop takes the nearest one with room and those within 2 um more.
    leaf_limits = []
    far = []
    for k, distances in enumerate(cluster_distances):
        nearest = float(distances[leaf_open & (rooms > 0) & (leaf_root != args.lite_clock)].min())
        leaf_limits.append(max(args.leaf_reach, nearest + 2.0))
        if nearest > args.leaf_reach:
            far.append(f"{k:02d} ({nearest:.1f} um)")
    main_clocks = " or ".join(clock for clock in clocks if clock != args.lite_clock)
    print(f"spare plan: clusters {', '.join(far) or 'none'} have no ungated {main_clocks} leaf with room "
          f"within {args.leaf_reach:.0f} um")
    print(f"spare plan: {sum(in_block)} clusters within {args.lite_leaf_reach:.0f} um of the register block's "
          f"{args.lite_clock} leaves")
    total = sum(len(names) for names in chains.values()) + len(clusters)
    chain_ids = sorted(chains)
    base = total // len(chain_ids)
    extra = total % len(chain_ids)
    low_quota = {chain: base - len(chains[chain]) for chain in chain_ids}
    if any(quota < 0 for quota in low_quota.values()):
        fail("a chain would have to lose flops")
    forbidden = set()
    for attempt in range(200):
        cost = np.full((len(clusters), len(chain_ids)), 1e6)
        kind = {}
        for k, cluster in enumerate(clusters):
            flop_box = cluster["boxes"][0]
            point = ((flop_box[0] + flop_box[2]) / 2, (flop_box[1] + flop_box[3]) / 2)
            for j, chain in enumerate(chain_ids):
                if (k, chain) in forbidden:
                    continue
                for clock in clocks:
                    options = link_options(point, cluster_distances[k], leaf_limits[k], chain, clock, rooms, set())
                    if not options:
                        continue
                    value = options[0][0]
                    if clock == args.lite_clock:
                        if not in_block[k] or value > lite_reach:
                            continue
                        value -= lite_bonus
                    if value < cost[k, j]:
                        cost[k, j] = value
                        kind[(k, chain)] = clock
        # slots: each chain's own quota first, then one more for as many chains as the total needs
        columns = []
        for chain in chain_ids:
            columns += [(chain, True)] * low_quota[chain] + [(chain, False)]
        matrix = np.zeros((len(clusters), len(columns)))
        for c, (chain, mandatory) in enumerate(columns):
            matrix[:, c] = cost[:, chain_ids.index(chain)] - (1e5 if mandatory else 0.0)
        result = Hungarian.solve(matrix)
        taken = collections.Counter(columns[c][0] for c in result)
        mandatory_left = sum(1 for c, (chain, mandatory) in enumerate(columns) if mandatory and c not in result)
        if mandatory_left:
            fail("the chains' quotas cannot all be met")
        if sum(1 for c in result if not columns[c][1]) != extra:
            fail(f"{sum(1 for c in result if not columns[c][1])} chains take an extra flop, not {extra}")
        # links in each chain, the cheapest first, with the leaves' room counted down
        assignment = {}
        trial_rooms = rooms.copy()
        used_links = set()
        broken = None
        order = sorted(range(len(clusters)), key=lambda k: cost[k, chain_ids.index(columns[result[k]][0])])
        for k in order:
            chain = columns[result[k]][0]
            if cost[k, chain_ids.index(chain)] >= 1e6:
                broken = (k, chain)
                break
            clock = kind[(k, chain)]
            flop_box = clusters[k]["boxes"][0]
            point = ((flop_box[0] + flop_box[2]) / 2, (flop_box[1] + flop_box[3]) / 2)
            options = link_options(point, cluster_distances[k], leaf_limits[k], chain, clock, trial_rooms, used_links)
            if not options:
                broken = (k, chain)
                break
            _, index, leaf = options[0]
            used_links.add((chain, index))
            trial_rooms[leaf_index[leaf]] -= 1
            assignment[k] = (chain, index, leaf, clock)
        if broken is None:
            break
        forbidden.add(broken)
    else:
        fail("no assignment of the spare flops to chain links")

    clock_wires = []
    for k, (chain, index, leaf, clock) in assignment.items():
        flop_box = clusters[k]["boxes"][0]
        px, py = (flop_box[0] + flop_box[2]) / 2, (flop_box[1] + flop_box[3]) / 2
        points = leaf_points[leaf_index[leaf]]
        clock_wires.append(float(np.min(np.abs(points[:, 0] - px) + np.abs(points[:, 1] - py))))
    print(f"spare plan: spare flops {np.mean(clock_wires):.1f} um from a sink or the driver of their leaf on average, "
          f"{max(clock_wires):.1f} um at most")
    own_leaf = 0
    for k, (chain, index, leaf, clock) in assignment.items():
        if leaves[leaf]["gated"]:
            fail(f"cluster {k:02d} has a gated leaf {leaf}")
        own_leaf += leaf in (flop_leaf[chains[chain][index - 1]], flop_leaf[chains[chain][index]])
    print(f"spare plan: {own_leaf} spare flops on a leaf of a neighbour in the chain, {len(assignment) - own_leaf} on another "
          f"ungated leaf")
    lite_count = sum(1 for value in assignment.values() if value[3] == args.lite_clock)
    lengths = collections.Counter()
    for chain in chain_ids:
        lengths[chain] = len(chains[chain]) + taken[chain]
    print(f"spare plan: {lite_count} {args.lite_clock} spare flops, chains of {min(lengths.values())} to "
          f"{max(lengths.values())} flops")
    if lite_count < args.min_lite:
        lite_chains = sorted(chain for chain in chain_ids
                             if any(leaves[flop_leaf[name]]["root"] == args.lite_clock for name in chains[chain]))
        fail(f"{lite_count} {args.lite_clock} spare flops, short of {args.min_lite}: only chains "
             f"{' '.join(map(str, lite_chains))} hold {args.lite_clock} links, and each can gain at most "
             f"{max(low_quota[chain] + 1 for chain in lite_chains)} flops while the chains stay balanced")

    # one inverter for each chain that gains an odd count, after one of its spare flops
    gains = collections.Counter(value[0] for value in assignment.values())
    with open(args.out, "w") as out:
        out.write("# generated by flow/spare_plan.py\n")
        out.write(f"reach {reach[worst]:.2f} {dense_reach:.2f}\n")
        inverted = set()
        for k, cluster in enumerate(clusters):
            number = f"{k:02d}"
            cx, cy = cluster["centre"]
            chain, index, leaf, clock = assignment[k]
            out.write(f"cluster {number} {cx:.2f} {cy:.2f} {clock}\n")
            for (role, master, width), (x, y) in zip(cell_widths, cluster["placed"]):
                orient = "R0" if row_orient[y] == "N" else "MX"
                out.write(f"cell {args.prefix}{number}_{role} {master} {x} {y} {orient}\n")
            flop = f"{args.prefix}{number}_flop"
            out.write(f"link {flop} {chain} {chains[chain][index - 1]} {chains[chain][index]} {leaf}\n")
            if gains[chain] % 2 == 1 and chain not in inverted:
                inverted.add(chain)
                flop_box = cluster["boxes"][0]
                master = INVERTER + SPARE_SUFFIX
                placed = pack((flop_box[0] + flop_box[2]) / 2, (flop_box[1] + flop_box[3]) / 2, [size(master)[0]], free, True)
                if placed is None:
                    fail(f"no place for the scan inverter of chain {chain}")
                x, y = placed[0]
                orient = "R0" if row_orient[y] == "N" else "MX"
                out.write(f"inverter {chain} {flop} {master} {x} {y} {orient}\n")
    print(f"spare plan: {len(inverted)} chains gain an odd count and get an inverter")


if __name__ == "__main__":
    main()
