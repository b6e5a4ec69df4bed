#!/usr/bin/env python3
import math
import os
import sys

import klayout.db as db

# LEVEL AND INPUTS
# CHECK_LEVEL names the level. CHECK_GDS, CHECK_LAYER_MAP and CHECK_REPORT
# default to the level's final GDS, the layer map that streamed it and the
# level's reports folder.
project = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
level = os.environ.get("CHECK_LEVEL", "")
if level not in ("thp_partition", "thp_top"):
    print(f"FAIL level: '{level}' (target: CHECK_LEVEL set to thp_partition or thp_top)")
    sys.exit(1)
gds_path = os.path.abspath(os.environ.get("CHECK_GDS", f"{project}/build/{level}/6_final.gds"))
flow_home = os.environ.get("FLOW_HOME", "")
map_path = os.environ.get("CHECK_LAYER_MAP", "")
if not map_path and flow_home:
    map_path = f"{flow_home}/platforms/ihp-sg13g2/sg13g2.map"
map_path = os.path.abspath(map_path) if map_path else ""
report_path = os.path.abspath(os.environ.get("CHECK_REPORT", f"{project}/build/{level}/reports/topmetal2.txt"))

# TM2.bR
# Lines wider than WIDE_WIDTH must keep SPACING from every other TopMetal2
# line where the two run side by side for more than PARALLEL_RUN.
LAYER_NAME = "TopMetal2"
SPACING = 5.0
WIDE_WIDTH = 5.0
PARALLEL_RUN = 50.0

# RESULTS
# Every line goes to the report file. Offender lines after the first SHOWN
# go to the file alone.
SHOWN = 10
lines = []
failures = 0


def say(line, quiet=False):
    lines.append(line)
    if not quiet:
        print(line, flush=True)


def report(status, item, measured, target):
    global failures
    if status == "FAIL":
        failures += 1
    say(f"{status} {item}: {measured} (target: {target})")


def check(item, body):
    try:
        body()
    except Exception as error:
        message = str(error).strip().split("\n")[0] or type(error).__name__
        report("FAIL", item, f"check could not run, {message}", "check runs")


def pass_or_fail(ok):
    return "PASS" if ok else "FAIL"


def list_offenders(offenders):
    for count, line in enumerate(offenders):
        say(f"  {line}", count >= SHOWN)
    if len(offenders) > SHOWN:
        say(f"  ... {len(offenders) - SHOWN} more in {report_path}")


# LAYER MAP
# A map line is: layer name, purposes, GDS layer, GDS datatype. The drawing
# datatype is the one that carries the nets.
drawing = None
datatypes = {}


def read_layer_map():
    global drawing
    if not map_path:
        raise RuntimeError("no layer map, set CHECK_LAYER_MAP or FLOW_HOME")
    if not os.path.isfile(map_path):
        raise RuntimeError(f"cannot read {map_path}")
    with open(map_path) as layer_map:
        for text in layer_map:
            fields = text.split()
            if len(fields) != 4 or fields[0] != LAYER_NAME:
                continue
            purposes = fields[1].split(",")
            key = (int(fields[2]), int(fields[3]))
            datatypes.setdefault(key, []).extend(purposes)
            if "NET" in purposes:
                drawing = key
    if drawing is None:
        raise RuntimeError(f"no {LAYER_NAME} drawing layer in {map_path}")
    report("PASS", "layer map", f"{LAYER_NAME} drawing on {drawing[0]}/{drawing[1]} in {os.path.basename(map_path)}",
           f"readable, with the {LAYER_NAME} drawing layer")


check("layer map", read_layer_map)

# LAYOUT
# The top's GDS holds the partition's own cells, placed four times, so the
# layout is measured flat from every top cell through every placement.
layout = None
top_cells = []


def read_layout():
    global layout, top_cells
    if not os.path.isfile(gds_path):
        raise RuntimeError(f"cannot read {gds_path}")
    candidate = db.Layout()
    candidate.read(gds_path)
    names = [cell.name for cell in candidate.top_cells()]
    if level not in names:
        raise RuntimeError(f"{gds_path} has top cells {', '.join(names) or 'none'}, not {level}")
    layout = candidate
    top_cells = candidate.top_cells()
    report("PASS", "layout", gds_path, f"readable GDS with top cell {level}")

    for top in top_cells:
        placements = {}
        for instance in top.each_inst():
            child = candidate.cell(instance.cell_index)
            if child.child_cells() > 0:
                placements[child.name] = placements.get(child.name, 0) + instance.size()
        blocks = ", ".join(f"{name} placed {count} times" for name, count in sorted(placements.items()))
        say(f"INFO hierarchy: {top.name} calls {len(top.called_cells())} cells"
            f"{' (' + blocks + ')' if blocks else ''}, measured flat through every placement")


check("layout", read_layout)


def um(value):
    return f"{value * layout.dbu:.2f}"


def point_text(point):
    return f"({um(point.x)}, {um(point.y)})"


def flat_region(top, key):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


# The length over which the second edge runs beside the first.
def parallel_run(first, second):
    dx = first.p2.x - first.p1.x
    dy = first.p2.y - first.p1.y
    length = math.hypot(dx, dy)
    if length == 0:
        return 0.0
    ends = [((point.x - first.p1.x) * dx + (point.y - first.p1.y) * dy) / length for point in (second.p1, second.p2)]
    return max(0.0, min(length, max(ends)) - max(0.0, min(ends)))


# SPACING
# Spaces under SPACING with a run over PARALLEL_RUN are found on the merged
# lines and kept where one edge lies on a wide part (what survives shrinking
# by half the width and growing back) for more than PARALLEL_RUN. The kit's
# deck checks the lines against their wide parts instead, which misses two
# wide lines side by side because each wide edge shields its own line's edge.
# The stream map has no inductor layer, so the kit's inductor exclusion is
# not applied.
def measure_spacing():
    if layout is None:
        raise RuntimeError("no layout")
    if drawing is None:
        raise RuntimeError("no layer map")
    half_width = round(WIDE_WIDTH / 2 / layout.dbu)
    spacing = round(SPACING / layout.dbu)
    shortest_run = round(PARALLEL_RUN / layout.dbu) + 1

    by_datatype = {}
    shapes = 0
    polygons = 0
    wide_lines = 0
    offenders = []
    for top in top_cells:
        for key in sorted(datatypes):
            by_datatype[key] = by_datatype.get(key, 0) + flat_region(top, key).count()
        lines_region = flat_region(top, drawing)
        shapes += lines_region.count()
        lines_region.merge()
        polygons += lines_region.count()
        wide = lines_region.sized(-half_width).sized(half_width)
        wide_lines += wide.count()
        wide_edges = wide.edges()
        spaces = lines_region.space_check(spacing, False, db.Region.Euclidian, None, shortest_run, None)
        for pair in spaces.each():
            wide_run = max((db.Edges([edge]) & wide_edges).length() for edge in (pair.first, pair.second))
            if wide_run < shortest_run:
                continue
            box = pair.bbox()
            run = max(parallel_run(pair.first, pair.second), parallel_run(pair.second, pair.first))
            offenders.append((run, f"{top.name}: {um(pair.distance())} um apart over {um(run)} um, "
                                   f"{point_text(box.p1)} to {point_text(box.p2)}"))

    say("INFO " + LAYER_NAME + " shapes by datatype: " + ", ".join(
        f"{layer}/{datatype} ({'/'.join(sorted(set(datatypes[(layer, datatype)])))}) {count}"
        for (layer, datatype), count in sorted(by_datatype.items())))
    say(f"INFO {LAYER_NAME} drawn: {shapes} shapes on {drawing[0]}/{drawing[1]}, {polygons} lines after merging, "
        f"{wide_lines} wider than {WIDE_WIDTH:.2f} um")
    report(pass_or_fail(not offenders), f"{LAYER_NAME} wide spacing",
           f"{len(offenders)} pairs closer than {SPACING:.2f} um",
           f"0 where a line wider than {WIDE_WIDTH:.2f} um runs beside another for more than {PARALLEL_RUN:.2f} um, "
           "the kit's TM2.bR")
    list_offenders([text for _, text in sorted(offenders, key=lambda item: -item[0])])


check(f"{LAYER_NAME} wide spacing", measure_spacing)

# RESULT
if failures > 0:
    say(f"{LAYER_NAME} of {level}: {failures} failures")
else:
    say(f"{LAYER_NAME} of {level}: pass")
try:
    os.makedirs(os.path.dirname(report_path), exist_ok=True)
    with open(report_path, "w") as output:
        output.write("\n".join(lines) + "\n")
except OSError as error:
    print(f"FAIL report file: cannot write {report_path}, {error.strerror} (target: written)")
    sys.exit(1)
sys.exit(1 if failures > 0 else 0)
