import fnmatch
import os
import re
import sys
import time

import klayout.db as db

# METAL LAYERS
# GDS numbers of the drawing, pin, filler and filler exclusion purposes
# (SG13G2 Layout Rules, section Layer Table).
METALS = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]
DRAWING, PIN, FILLER, NO_FILL = 0, 2, 22, 23
NO_METAL_FILLER = (160, 0)

# FILL RULES
# SG13G2 Layout Rules, section Metal(n=1-5):filler (MFil.a1, MFil.a2,
# MFil.b, MFil.c) and section Metal(n=2-5) (Mn.a, Mn.e).
MIN_WIDTH = 1.00
MAX_WIDTH = 5.00
FILL_SPACE = 0.42
METAL_SPACE = 0.42
TRACK_WIDTH = 0.20
WIDE_SPACE = 0.24
GRID = 0.005

# DENSITY TARGETS
# Global and 800 um window minima are 35% and 25% (Mn.j, MFil.h), maxima
# 60% and 75% (Mn.k, MFil.k). Each layer takes the first candidate, widest
# clearance and sparsest tiles first, that meets the targets within the
# limits, so that fill sits no closer to signal wires than density needs.
GLOBAL_TARGET = 0.40
WINDOW_TARGET = 0.30
GLOBAL_LIMIT = 0.55
WINDOW_LIMIT = 0.70
WINDOW = 800.0
WINDOW_STEP = 400.0
CLEARANCES = (2.00, 1.00, METAL_SPACE)
TILES = ((3.00, 4.00), (4.58, 5.00))

PIN_KEEPOUT = 1.00
OBSTRUCTION_GAP = 1.00
THREADS = 4


def fail(message):
    print(f"FAIL metal fill: {message}")
    sys.exit(1)


def setting(name, default=None):
    value = globals().get(name, default)
    if value is None:
        fail(f"no value for {name} (give -rd {name}=...)")
    return value


# SETTINGS
input_path = setting("input")
output_path = setting("output")
block_patterns = setting("blocks").replace(",", " ").split()
abstract_path = setting("abstract")
rules_path = setting("rules", os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "rules",
                                            "manufacturability.tcl"))
threads = int(setting("threads", THREADS))
if os.path.abspath(input_path) == os.path.abspath(output_path):
    fail(f"output {output_path} would overwrite the input")

# RESERVED TRACKS
try:
    with open(rules_path) as handle:
        rules_text = handle.read()
except OSError as error:
    fail(f"cannot read the rule set {rules_path}: {error}")
rules = dict(re.findall(r"^set\s+rules_reserved_(\w+)\s+(\S+)", rules_text, re.M))
for key in ("layer", "axis", "pitch", "offset", "period"):
    if key not in rules:
        fail(f"rules_reserved_{key} is not set in {rules_path}")
if rules["layer"] not in dict(METALS) or rules["axis"] not in ("x", "y"):
    fail(f"reserved tracks on {rules['layer']} along {rules['axis']} in {rules_path}: "
         "expected a fill layer and x or y")
try:
    track_pitch = float(rules["pitch"]) * int(rules["period"])
    track_offset = float(rules["offset"])
except ValueError:
    fail(f"reserved track pitch, period or offset in {rules_path} is not a number")

# A wire of the chip on a reserved track gets the wide-line space to the
# fill, which then lies midway between two reserved tracks. The filler
# space of 0.42 um to that wire would leave no room for fill, so the chip
# must clear the fill beside any reserved track that it uses.
track_band = TRACK_WIDTH / 2 + WIDE_SPACE
if track_pitch - 2 * track_band < MIN_WIDTH:
    fail(f"no {MIN_WIDTH:.2f} um of fill fits between reserved tracks {track_pitch:.2f} um apart")

# LAYOUT
started = time.time()
layout = db.Layout()
try:
    layout.read(input_path)
except RuntimeError as error:
    fail(f"cannot read {input_path}: {str(error)[:200]}")
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{input_path} has {len(tops)} top cells, expected one")
top = tops[0]
dbu = layout.dbu
die = top.bbox()
if die.empty():
    fail(f"{top.name} in {input_path} holds no shapes")


def units(microns):
    return int(round(microns / dbu))


# A partition's fill lies in its own cell and stays, so only the top cell
# is looked at.
for name, number in METALS:
    filler = layout.find_layer(number, FILLER)
    if filler is not None and not top.shapes(filler).is_empty():
        fail(f"{input_path} already holds {name} fill in {top.name}; fill the GDS streamed from the database")

# ABSTRACT
# The level above routes wherever the level's abstract leaves a layer
# open, so fill stays inside the obstructions. Gaps under 1 um, such as
# the reserved tracks, are closed first: the slots deal with those.
try:
    with open(abstract_path) as handle:
        abstract_text = handle.read()
except OSError as error:
    fail(f"cannot read the abstract {abstract_path}: {error}")
macro = re.search(rf"^\s*MACRO\s+{re.escape(top.name)}\s*$(.*?)^\s*END\s+{re.escape(top.name)}\s*$",
                  abstract_text, re.M | re.S)
if macro is None:
    fail(f"{abstract_path} has no MACRO {top.name}")
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1), re.M)
if size is None or (units(float(size.group(1))), units(float(size.group(2)))) != (die.width(), die.height()):
    fail(f"the abstract of {top.name} in {abstract_path} is not "
         f"{die.width() * dbu:.3f} by {die.height() * dbu:.3f} um")
obstructions = {name: db.Region() for name, _ in METALS}
obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", macro.group(1), re.M | re.S)
layer_name = None
for line in (obstruction.group(1) if obstruction else "").splitlines():
    words = line.replace(";", " ").split()
    if words[:1] == ["LAYER"]:
        layer_name = words[1]
    elif words[:1] == ["RECT"] and layer_name in obstructions:
        x0, y0, x1, y1 = (units(float(word)) for word in words[-4:])
        obstructions[layer_name].insert(db.Box(die.left + x0, die.bottom + y0, die.left + x1, die.bottom + y1))
    elif words[:1] == ["POLYGON"] and layer_name in obstructions:
        fail(f"{abstract_path} has a {layer_name} obstruction polygon, which is not read")
gap = units(OBSTRUCTION_GAP / 2)
keepin = {name: region.sized(gap, 4).sized(-gap, 4).sized(-units(METAL_SPACE), 4)
          for name, region in obstructions.items()}

# BLOCKS
# Macros and partitions keep their own metal, and their outlines get no fill.
blocks = db.Region()
block_cells = set()
for pattern in block_patterns:
    found = [instance for instance in top.each_inst() if fnmatch.fnmatchcase(instance.cell.name, pattern)]
    if not found:
        fail(f"no instance in {top.name} is a {pattern}")
    for instance in found:
        block_cells.add(instance.cell_index)
        blocks.insert(instance.bbox().enlarged(units(METAL_SPACE)))

# KEEP-OUTS
inner = db.Region(die.enlarged(-units(METAL_SPACE)))
keepout = {name: blocks.dup() for name, _ in METALS}
for at, (name, number) in enumerate(METALS):
    for layer in (layout.find_layer(number, NO_FILL), layout.find_layer(*NO_METAL_FILLER)):
        if layer is not None:
            keepout[name] += db.Region(top.begin_shapes_rec(layer))

    # The chip reaches a signal pin on its own layer or through a via from
    # the next one. Supply pins on TopMetal1 are joined from TopMetal2.
    pin_layer = layout.find_layer(number, PIN)
    if pin_layer is None:
        continue
    pins = db.Region(top.shapes(pin_layer)).sized(units(PIN_KEEPOUT))
    for neighbour, _ in METALS[max(at - 1, 0):at + 2]:
        keepout[neighbour] += pins

# Fill on the reserved layer goes in slots between the reserved tracks.
if rules["axis"] == "y":
    across = (die.bottom, die.top)
else:
    across = (die.left, die.right)
first_track, last_track = (int((end * dbu - track_offset) // track_pitch) for end in across)
slots = db.Region()
for index in range(first_track - 1, last_track + 2):
    start = units(track_offset + index * track_pitch + track_band)
    end = units(track_offset + (index + 1) * track_pitch - track_band)
    if rules["axis"] == "y":
        slots.insert(db.Box(die.left, start, die.right, end))
    else:
        slots.insert(db.Box(start, die.bottom, end, die.top))

# WINDOWS
# Placed as the kit's density deck places them: a 400 um step from the
# lower left corner, and a last row and column that end on the outline.


def window_starts(low, high):
    size, step = units(WINDOW), units(WINDOW_STEP)
    if high - low <= size:
        return [low]
    starts = [low + k * step for k in range(1 + (high - low - size) // step)]
    if starts[-1] + size < high:
        starts.append(high - size)
    return starts


windows = [db.Box(x, y, min(x + units(WINDOW), die.right), min(y + units(WINDOW), die.top))
           for x in window_starts(die.left, die.right) for y in window_starts(die.bottom, die.top)]

# HELPERS


def opened(region):
    # Square corners keep the pieces rectilinear.
    reach = units(MIN_WIDTH / 2) - 1
    return region.sized(-reach, 4).sized(reach, 4)


def tiles(size, pitch, along_tracks):
    boxes = db.Region()
    step, side = units(pitch), units(size)
    if along_tracks and rules["axis"] == "y":
        for x in range(die.left, die.right, step):
            boxes.insert(db.Box(x, die.bottom, x + side, die.top))
        return boxes & slots
    if along_tracks:
        for y in range(die.bottom, die.top, step):
            boxes.insert(db.Box(die.left, y, die.right, y + side))
        return boxes & slots
    for x in range(die.left, die.right, step):
        for y in range(die.bottom, die.top, step):
            boxes.insert(db.Box(x, y, x + side, y + side))
    return boxes


def cleaned(fill):
    # Opening can leave a neck, a notch or a short gap where it cut a
    # piece off, so the pieces that break a rule are dropped.
    for _ in range(3):
        bad = fill.width_check(units(MIN_WIDTH)).polygons(1)
        bad += fill.space_check(units(FILL_SPACE)).polygons(1)
        bad += fill.grid_check(units(GRID), units(GRID)).polygons(1)
        bad += fill.non_rectilinear()
        bad += fill.with_bbox_max(units(MAX_WIDTH) + 1, None)
        if bad.is_empty():
            return fill
        fill = fill - fill.interacting(bad)
    fail("fill pieces still break the fill rules after three passes")


def percent(value):
    return f"{100 * value:.2f}%"


# FILL
store = db.DeepShapeStore()
store.threads = threads
area = die.area()
short = []
for name, number in METALS:
    layer_started = time.time()
    drawing = layout.find_layer(number, DRAWING)
    if drawing is None:
        fail(f"{input_path} has no {name}")

    # Measured as the deck measures: drawing and fill shapes of every cell.
    measured = db.Region(top.begin_shapes_rec(drawing), store)
    filler = layout.find_layer(number, FILLER)
    if filler is not None:
        measured += db.Region(top.begin_shapes_rec(filler), store)
    present_area = measured.area()
    present_windows = [measured.area(window) for window in windows]

    near = db.Region()
    for layer in (drawing, layout.find_layer(number, PIN)):
        if layer is not None:
            shapes = top.begin_shapes_rec(layer)
            shapes.unselect_cells(list(block_cells))
            near.insert(shapes)
    near.merge()
    base = (inner & keepin[name]) - keepout[name]
    along_tracks = name == rules["layer"]
    if along_tracks:
        base &= slots

    chosen = None
    free = {}
    for clearance, size, pitch in [(clearance, *tile) for clearance in CLEARANCES for tile in TILES]:
        if clearance not in free:
            free = {clearance: opened(base - near.sized(units(clearance)))}
        fill = cleaned(opened(free[clearance] & tiles(size, pitch, along_tracks)))
        total = (present_area + fill.area()) / area
        window_values = [(present + fill.area(window)) / window.area()
                         for present, window in zip(present_windows, windows)]
        if total > GLOBAL_LIMIT or max(window_values) > WINDOW_LIMIT:
            continue
        chosen = (clearance, size, pitch, fill, total, window_values)
        if total >= GLOBAL_TARGET and min(window_values) >= WINDOW_TARGET:
            break
    if chosen is None:
        fail(f"every {name} fill candidate breaks the density limits")
    clearance, size, pitch, fill, total, window_values = chosen
    top.shapes(layout.layer(number, FILLER)).insert(fill)

    before = [present / window.area() for present, window in zip(present_windows, windows)]
    print(f"{name}: global {percent(present_area / area)} -> {percent(total)}, "
          f"windows {percent(min(before))} to {percent(max(before))} -> "
          f"{percent(min(window_values))} to {percent(max(window_values))}; "
          f"{fill.count()} pieces, {fill.area() * dbu * dbu:.0f} um2, clearance {clearance:.2f} um, "
          f"tiles {size:.2f} um at {pitch:.2f} um{' between reserved tracks' if along_tracks else ''}; "
          f"{time.time() - layer_started:.0f} s")
    if total < GLOBAL_TARGET or min(window_values) < WINDOW_TARGET:
        short.append(name)

# OUTPUT
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.write_context_info = False
options.gds2_write_timestamps = False
try:
    layout.write(output_path, options)
except RuntimeError as error:
    fail(f"cannot write {output_path}: {str(error)[:200]}")
for name in short:
    print(f"SHORT {name}: below the targets of {percent(GLOBAL_TARGET)} global and {percent(WINDOW_TARGET)} "
          "in every window")
print(f"fill of {top.name} written to {output_path} in {time.time() - started:.0f} s, "
      f"{len(windows)} windows of {WINDOW:.0f} um")
