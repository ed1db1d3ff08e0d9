#!/usr/bin/env python3

import argparse
import re
import sys

CLOSED_LAYERS = {"M1", "M2", "M3", "M4"}
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--width-share", type=float, default=0.25)
    parser.add_argument("--height-share", type=float, default=1.0 / 3.0)
    return parser.parse_args()


def statements(lines, start, end):
    """Yields the statements ('- ... ;') between two section keywords."""
    inside = False
    text = []
    for line in lines:
        word = line.split()[0] if line.split() else ""
        if word == start:
            inside = True
            continue
        if word == "END" and line.split()[1:2] == [end]:
            break
        if not inside:
            continue
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def segments(statement):
    """Yields (layer, x0, y0, x1, y1) for each wire piece and via of a routed net."""
    for part in re.split(r"\+ ROUTED |\+ FIXED |\+ COVER |\bNEW ", statement)[1:]:
        words = part.split()
        if not words:
            continue
        layer = words[0]
        points = []
        last = None
        for match in POINT.finditer(part):
            x, y = match.group(1), match.group(2)
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            last = (x, y)
            points.append(last)
        if not points:
            continue
        rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", part)
        if rect:
            x, y = points[0]
            dx0, dy0, dx1, dy1 = (int(value) for value in rect.groups())
            yield layer, x + dx0, y + dy0, x + dx1, y + dy1
            continue
        if len(points) == 1:
            yield layer, points[0][0], points[0][1], points[0][0], points[0][1]
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            yield layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


def main():
    args = parse_args()
    try:
        with open(args.def_file) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"FAIL: cannot read {args.def_file}: {error}")
        return 1

    die = None
    for line in lines:
        match = re.match(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if match:
            die = tuple(int(value) for value in match.groups())
            break
    if die is None:
        print("FAIL: no DIEAREA in the DEF")
        return 1
    kx0 = die[0] + (die[2] - die[0]) * (1 - args.width_share)
    ky0 = die[1] + (die[3] - die[1]) * (1 - args.height_share)
    kx1, ky1 = die[2], die[3]

    def inside(x0, y0, x1, y1):
        return x0 < kx1 and x1 > kx0 and y0 < ky1 and y1 > ky0

    failures = []

    cells = 0
    for statement in statements(lines, "COMPONENTS", "COMPONENTS"):
        cells += 1
        match = re.search(r"\+ (?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if match and inside(int(match.group(1)), int(match.group(2)), int(match.group(1)) + 1, int(match.group(2)) + 1):
            failures.append(f"cell {statement.split()[1]} is placed in the keep-out")
    if cells == 0:
        failures.append("the DEF has no components")

    pieces = 0
    for section in ("NETS", "SPECIALNETS"):
        for statement in statements(lines, section, section):
            net = statement.split()[1]
            for layer, x0, y0, x1, y1 in segments(statement):
                pieces += 1
                if layer in CLOSED_LAYERS and inside(x0, y0, x1, y1):
                    failures.append(f"{section.lower()} {net} has a {layer} shape at ({x0}, {y0}) ({x1}, {y1}) in the keep-out")
    if pieces == 0:
        failures.append("the DEF has no routed wires")

    for message in failures[:20]:
        print(f"FAIL: {message}")
    if len(failures) > 20:
        print(f"FAIL: {len(failures) - 20} more")
    print(f"check_keepout: keep-out from ({kx0 / 1000:.3f}, {ky0 / 1000:.3f}) um, {cells} cells and {pieces} wire pieces read")
    print("check_keepout: FAIL" if failures else "check_keepout: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
