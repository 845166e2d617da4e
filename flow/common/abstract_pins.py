#!/usr/bin/env python3
# ============================================================================
# abstract_pins.py
# Pin access openings in a block's abstract
# ============================================================================
"""Open the obstructions of an abstract LEF around its signal pins.

The abstract covers every occupied layer with one obstruction over the
whole block, pins included, so that the parent cannot reach a pin from
outside. Each pin's shape, widened by its layer's minimum spacing from
the technology LEF, is cut out of the obstruction on its own layer, and
the obstructions of the routing layers are held to the block's outline.

The opening is no wider than that spacing: the block's own wires of
other nets keep at least the spacing from its pins, so an opening that
wide shows the parent no metal that the abstract does not hold. A wider
one let two openings join between pins at the minimum pitch, and the
parent's router ran wires there over the block's vias.

The supply straps on the block's top layer are written as one rectangle
for each of the net's rails that they cross, from halfway to the rail
below to halfway to the rail above: the same metal, described where the
block draws its current. The static-drop analysis of the parent takes a
block's current at the center of each shape of its supply pins. A strap
written as one rectangle of the block's whole height would take the
current of all the rails along it at one point at mid-height, which no
rail does; one rectangle a rail takes it where each rail meets the strap.
The rails' pitch and place come from the net's own M1 pin shapes at the
block's edges.
"""

import os
import re
import sys


def layer_spacing(tech_lef):
    """Minimum spacing of each routing layer, in um, from a technology LEF."""
    spacing = {}
    layer = None
    routing = False
    for line in open(tech_lef):
        found = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
        if found:
            layer, routing = found.group(1), False
            continue
        if layer is None:
            continue
        if re.match(r"\s*TYPE\s+ROUTING\s*;", line):
            routing = True
        value = re.match(r"\s*SPACING\s+([\d.]+)\s*;", line)
        if value and routing and layer not in spacing:
            spacing[layer] = float(value.group(1))
        if re.match(rf"\s*END\s+{re.escape(layer)}\s*$", line):
            layer = None
    return spacing


def rect_minus(rect, holes):
    """Split rect into rectangles that avoid every hole."""
    x1, y1, x2, y2 = rect
    inside = [(max(a, x1), max(b, y1), min(c, x2), min(d, y2)) for a, b, c, d in holes]
    inside = [h for h in inside if h[0] < h[2] and h[1] < h[3]]
    if not inside:
        return [rect]
    xs = sorted({x1, x2, *[h[0] for h in inside], *[h[2] for h in inside]})
    ys = sorted({y1, y2, *[h[1] for h in inside], *[h[3] for h in inside]})
    rows = []
    for bottom, top in zip(ys, ys[1:]):
        row = []
        for left, right in zip(xs, xs[1:]):
            covered = any(h[0] <= left and right <= h[2] and h[1] <= bottom and top <= h[3] for h in inside)
            if covered:
                continue
            if row and abs(row[-1][2] - left) < 1e-9:
                row[-1] = (row[-1][0], bottom, right, top)
            else:
                row.append((left, bottom, right, top))
        rows.append(row)
    # Rows with the same pieces are joined upward
    pieces = []
    open_pieces = {}
    for row in rows:
        current = {}
        for left, bottom, right, top in row:
            key = (left, right)
            if key in open_pieces and abs(open_pieces[key][3] - bottom) < 1e-9:
                start = open_pieces.pop(key)
                current[key] = (left, start[1], right, top)
            else:
                current[key] = (left, bottom, right, top)
        pieces.extend(open_pieces.values())
        open_pieces = current
    pieces.extend(open_pieces.values())
    return pieces


def rail_pitch(body):
    """Pitch and one center of a supply net's rails, from its M1 pin shapes."""
    centers = set()
    layer = None
    for line in body.splitlines():
        found = re.match(r"\s*LAYER\s+(\S+)", line)
        if found:
            layer = found.group(1)
        box = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
        if box and layer == "M1":
            y1, y2 = float(box.group(2)), float(box.group(4))
            centers.add(round((y1 + y2) / 2, 4))
    centers = sorted(centers)
    steps = {}
    for low, high in zip(centers, centers[1:]):
        step = round(high - low, 4)
        if step > 0:
            steps[step] = steps.get(step, 0) + 1
    if not steps:
        return None, None
    return min(steps.items(), key=lambda item: (-item[1], item[0]))[0], centers[0]


def split_supply_straps(text, path):
    """One rectangle per rail for each supply strap on the pin's top layer."""
    pieces = []
    last = 0
    total = 0
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        body = pin.group(2)
        if not re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        layers = [int(m) for m in re.findall(r"^\s*LAYER\s+M(\d+)\s*;", body, re.M)]
        if not layers:
            continue
        top = f"M{max(layers)}"
        pitch, phase = rail_pitch(body)
        if pitch is None:
            sys.exit(f"{path}: supply pin {pin.group(1)} has no M1 shapes that show its rails")
        lines = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
            box = re.match(r"(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if not box or layer != top:
                lines.append(line)
                continue
            indent = box.group(1)
            x1, y1, x2, y2 = (float(v) for v in box.groups()[1:])
            if y2 - y1 <= 2 * pitch or y2 - y1 <= x2 - x1:
                lines.append(line)
                continue
            # Boundaries halfway between the net's rails
            first = phase + pitch / 2
            k = int((y1 - first) // pitch) + 1
            cuts = []
            while first + k * pitch < y2:
                cut = round(first + k * pitch, 3)
                # No sliver at either end of the strap
                if y1 + pitch / 4 < cut < y2 - pitch / 4:
                    cuts.append(cut)
                k += 1
            edges = [y1] + cuts + [y2]
            for low, high in zip(edges, edges[1:]):
                lines.append(f"{indent}RECT  {x1:.3f} {low:.3f} {x2:.3f} {high:.3f} ;")
                total += 1
        pieces.append(text[last:pin.start(2)])
        pieces.append("\n".join(lines) + "\n")
        last = pin.end(2)
    pieces.append(text[last:])
    return "".join(pieces), total


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: abstract_pins.py BLOCK.lef [TECH.lef]")
    path = sys.argv[1]
    text = open(path).read()
    # The technology LEF comes as the second argument or from the
    # environment that the layout's make file exports
    tech = sys.argv[2] if len(sys.argv) == 3 else os.environ.get("ABSTRACT_TECH_LEF", "")
    if not tech or not os.path.isfile(tech):
        sys.exit(f"{path}: no technology LEF (argument or ABSTRACT_TECH_LEF): '{tech}'")
    spacing = layer_spacing(tech)
    if not spacing:
        sys.exit(f"{tech}: no routing layer with a minimum spacing")

    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        sys.exit(f"{path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    # Signal pin shapes by layer
    holes = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        body = pin.group(2)
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
            box = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if box and layer:
                if layer not in spacing:
                    sys.exit(f"{path}: pin {pin.group(1)} on {layer}, which has no minimum spacing")
                clearance = spacing[layer]
                x1, y1, x2, y2 = (float(v) for v in box.groups())
                holes.setdefault(layer, []).append(
                    (x1 - clearance, y1 - clearance, x2 + clearance, y2 + clearance))

    obs = re.search(r"^(\s*OBS\s*\n)(.*?)(^\s*END\s*\n)", text, re.M | re.S)
    if not obs:
        sys.exit(f"{path}: no OBS")
    lines = []
    layer = None
    for line in obs.group(2).splitlines():
        found = re.match(r"\s*LAYER\s+(\S+)", line)
        if found:
            layer = found.group(1)
            lines.append(line)
            continue
        box = re.match(r"(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
        if box and (layer in holes or re.fullmatch(r"M[3-9]", layer or "")):
            indent = box.group(1)
            x1, y1, x2, y2 = (float(v) for v in box.groups()[1:])
            rect = (max(x1, 0.0), max(y1, 0.0), min(x2, width), min(y2, height))
            pieces = rect_minus(rect, holes.get(layer, []))
            for a, b, c, d in pieces:
                lines.append(f"{indent}RECT  {a:.3f} {b:.3f} {c:.3f} {d:.3f} ;")
            continue
        lines.append(line)

    result = text[:obs.start(2)] + "\n".join(lines) + "\n" + text[obs.end(2):]
    result, straps = split_supply_straps(result, path)
    with open(path, "w") as stream:
        stream.write(result)
    counts = ", ".join(f"{name} {len(shapes)}" for name, shapes in sorted(holes.items()))
    print(f"abstract_pins: {path}: openings by layer: {counts}; "
          f"supply strap rectangles: {straps}")


if __name__ == "__main__":
    main()
