#!/usr/bin/env python3
# ============================================================================
# bump_sources.py
# Bump feed points of the top's supply mesh
# ============================================================================
"""Print the power.sources table of the top's sign-off configuration.

Each rail has its own bump grid on a 50 um pitch. The straps of M8 and M9
alternate between the rails every 5 um, each rail's on a 10 um pitch, so
a bump stands on every fifth strap of its rail in each direction: VSS's
from the first VSS strap of each layer, VDD's 25 um east and 15 um north
of them, so that no two pads of 16 um overlap and the top row of VDD
bumps stays inside the die. A bump feeds the M9 strap under its pad at
several points.
"""

import re
import sys

PAD_UM = 16.0
POINTS = 5
BUMP_PITCH_UM = 50.0
# Offset of the VDD bump grid from the VSS one (east, north)
VDD_OFFSET_UM = (25.0, 15.0)


def straps(def_path):
    units = 1000
    height = None
    found = {}
    net = None
    inside = False
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            die = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if die:
                height = int(die.group(4)) / units
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                net = start.group(1)
                found.setdefault(net, {"M8": set(), "M9": set()})
            shape = re.search(r"\b(M8|M9)\s+\d+\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)", line)
            if shape and net:
                layer = shape.group(1)
                x1, y1 = int(shape.group(2)), int(shape.group(3))
                x2 = x1 if shape.group(4) == "*" else int(shape.group(4))
                y2 = y1 if shape.group(5) == "*" else int(shape.group(5))
                if layer == "M9" and x1 == x2:
                    found[net]["M9"].add(x1 / units)
                if layer == "M8" and y1 == y2:
                    found[net]["M8"].add(y1 / units)
    return found, height


def bump_rows(positions, first):
    """The straps that lie on the bump pitch from the given first one."""
    kept = []
    for position in positions:
        steps = (position - first) / BUMP_PITCH_UM
        if position >= first - 1e-6 and abs(steps - round(steps)) < 1e-6:
            kept.append(position)
    return kept


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: bump_sources.py TOP.def")
    found, height = straps(sys.argv[1])
    if height is None:
        sys.exit("no DIEAREA in the DEF")
    status = 0
    ground = found.get("VSS")
    if not ground or not ground["M9"] or not ground["M8"]:
        sys.exit("# no M8 and M9 straps of VSS")
    origin = {
        "VSS": (min(ground["M9"]), min(ground["M8"])),
        "VDD": (min(ground["M9"]) + VDD_OFFSET_UM[0], min(ground["M8"]) + VDD_OFFSET_UM[1]),
    }
    for net in ("VDD", "VSS"):
        layers = found.get(net)
        if not layers or not layers["M9"] or not layers["M8"]:
            print(f"# no M8 and M9 straps of {net}", file=sys.stderr)
            status = 1
            continue
        step = PAD_UM / (POINTS - 1) * 0.8
        first_x, first_y = origin[net]
        if first_x not in layers["M9"] or first_y not in layers["M8"]:
            print(f"# {net}: no strap at the bump grid's origin ({first_x}, {first_y})", file=sys.stderr)
            status = 1
            continue
        rows = bump_rows(sorted(layers["M8"]), first_y)
        columns = bump_rows(sorted(layers["M9"]), first_x)
        if len(rows) < 2 or len(columns) < 2:
            print(f"# {net}: fewer than two bump rows or columns", file=sys.stderr)
            status = 1
            continue
        points = []
        for x in columns:
            for y in rows:
                for k in range(POINTS):
                    point = y + (k - (POINTS - 1) / 2) * step
                    if 0.8 <= point <= height - 0.8:
                        points.append((x, point))
        print(f"# {net}: {len(columns)} x {len(rows)} bumps, {POINTS} points each")
        print(f"sources.{net} = [")
        for first in range(0, len(points), POINTS):
            row = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points[first:first + POINTS])
            print(f"  {row},")
        print("]")
    sys.exit(status)


if __name__ == "__main__":
    main()
