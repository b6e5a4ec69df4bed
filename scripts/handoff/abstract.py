#!/usr/bin/env python3
"""Usage: abstract.py VIEW_LEF GDS RULES TECH_LEF LAYER_MAP OUTPUT_LEF

Run with the Python that has the klayout module ($PYTHON_EXE)."""

import re
import sys

import klayout.db as db


def fail(message):
    sys.exit(f"abstract: {message}")


def rule_values(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*set\s+(rules_reserved_\w+)\s+(\S+)\s*$", line)
            if found:
                values[found.group(1)] = found.group(2)
    names = ["rules_reserved_layer", "rules_reserved_axis", "rules_reserved_pitch",
             "rules_reserved_offset", "rules_reserved_period"]
    missing = [name for name in names if name not in values]
    if missing:
        fail(f"{path} does not set {' '.join(missing)}")
    return values


# Minimum width and the smallest spacing of a routing layer, from its
# SPACING statement or the first row of its SPACINGTABLE.
def layer_width_spacing(path, layer):
    with open(path) as handle:
        text = handle.read()
    block = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}\s*$", text, re.M | re.S)
    if not block:
        fail(f"no layer {layer} in {path}")
    width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", block.group(1), re.M)
    spacing = (re.search(r"^\s*SPACING\s+([\d.]+)\s*;", block.group(1), re.M)
               or re.search(r"SPACINGTABLE.*?WIDTH\s+[\d.]+\s+([\d.]+)", block.group(1), re.S))
    if not width or not spacing:
        fail(f"no width or spacing for {layer} in {path}")
    return float(width.group(1)), float(spacing.group(1))


def gds_layers(path, layer):
    found = set()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 4 and fields[0] == layer and fields[1] != "NAME":
                found.add((int(fields[2]), int(fields[3])))
    if not found:
        fail(f"no GDS layer for {layer} in {path}")
    return found


def main():
    if len(sys.argv) != 7:
        sys.exit(__doc__)
    view_lef, gds, rules, tech_lef, layer_map, output = sys.argv[1:]

    rule = rule_values(rules)
    layer = rule["rules_reserved_layer"]
    axis = rule["rules_reserved_axis"]
    period = float(rule["rules_reserved_pitch"]) * int(rule["rules_reserved_period"])
    offset = float(rule["rules_reserved_offset"])
    width, spacing = layer_width_spacing(tech_lef, layer)

    with open(view_lef) as handle:
        lines = handle.read().split("\n")
    size = next((re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line) for line in lines
                 if re.match(r"\s*SIZE\s", line)), None)
    if not size:
        fail(f"no SIZE in {view_lef}")

    # OPEN BANDS
    # A band is left open around every reserved track, wide enough for a
    # minimum-width wire on the track and its spacing to the obstruction on
    # either side.
    layout = db.Layout()
    layout.read(gds)
    dbu = layout.dbu
    top = layout.top_cell()
    die = db.Box(0, 0, round(float(size.group(1)) / dbu), round(float(size.group(2)) / dbu))
    if top.bbox() != die:
        fail(f"{gds} spans {top.dbbox()}, the LEF's SIZE {size.group(1)} x {size.group(2)}")
    half = round((width / 2 + spacing) / dbu)
    span = die.top if axis == "y" else die.right
    bands = db.Region()
    centre = round(offset / dbu)
    tracks = 0
    while centre <= span:
        if axis == "y":
            bands.insert(db.Box(die.left, centre - half, die.right, centre + half))
        else:
            bands.insert(db.Box(centre - half, die.bottom, centre + half, die.top))
        centre += round(period / dbu)
        tracks += 1
    bands &= db.Region(die)

    # OBSTRUCTION
    # Any metal of the block, the partitions or the SRAMs that lies within a
    # band is obstructed as well, so the abstract never shows a free track
    # that the layout does not have.
    metal = db.Region()
    for number, datatype in gds_layers(layer_map, layer):
        index = layout.find_layer(number, datatype)
        if index is not None:
            metal += db.Region(top.begin_shapes_rec(index))
    if metal.is_empty():
        fail(f"no {layer} shapes in {gds}")
    intruding = metal & bands
    obstruction = ((db.Region(die) - bands) + intruding).merged()
    rectangles = []
    for polygon in obstruction.decompose_trapezoids_to_region().each():
        box = polygon.bbox()
        if not polygon.is_box():
            fail(f"{layer} obstruction piece {polygon} is not a rectangle")
        rectangles.append(
            f"     RECT  {box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f} ;")

    # LEF
    # The obstruction of the reserved layer is replaced, everything else is
    # kept as written.
    result = []
    in_obstruction = False
    in_layer = False
    replaced = False
    for line in lines:
        if re.match(r"\s*OBS\s*$", line):
            in_obstruction = True
        elif re.match(r"\s*END\s*$", line):
            in_obstruction = False
            in_layer = False
        elif in_obstruction and re.match(r"\s*LAYER\s+\S+\s*;", line):
            in_layer = re.match(rf"\s*LAYER\s+{layer}\s*;", line) is not None
            if in_layer:
                result.append(line)
                result += rectangles
                replaced = True
                continue
        if in_layer and re.match(r"\s*(RECT|POLYGON)\s", line):
            continue
        result.append(line)
    if not replaced:
        fail(f"no {layer} obstruction in {view_lef}")

    with open(output, "w") as handle:
        handle.write("\n".join(result))
    print(f"{layer}: {tracks} reserved tracks every {period:.2f} um in {axis}, "
          f"open {2 * half * dbu:.2f} um around each, {intruding.count()} pieces of metal within an open band, "
          f"{len(rectangles)} obstruction rectangles")


if __name__ == "__main__":
    main()
