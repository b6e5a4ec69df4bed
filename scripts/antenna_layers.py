#!/usr/bin/env python3
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# LEVEL AND INPUTS
# CHECK_RESULTS is the deck's report, CHECK_GDS and CHECK_TOP the layout it
# ran on, CHECK_GATES the gate list written for the naming step.
level = os.environ.get("CHECK_LEVEL", "")
if level not in ("thp_partition", "thp_top"):
    print(f"FAIL level: '{level}' (target: CHECK_LEVEL set to thp_partition or thp_top)")
    sys.exit(1)
results_path = os.environ.get("CHECK_RESULTS", "")
gds_path = os.environ.get("CHECK_GDS", "")
top_name = os.environ.get("CHECK_TOP", "") or level
gates_path = os.environ.get("CHECK_GATES", "")
block_name = "thp_partition" if level == "thp_top" else ""

# RULES OF THE KIT'S DECK
# The stricter copy forces has_diode to 0, so every metal marker is an
# Ant.b marker, and it zeroes a layer's term on a net that already joins
# diffusion at that layer. A marker's ratio is the cumulative value that
# its category tests: the sum of the per-layer terms from Metal1 up to the
# flagged layer, each the net's metal area on that layer over the net's
# whole gate area.
RULE_LIMIT = 200.0
METALS = [("Metal1", "m1_ratio", "m1_ratio"), ("Metal2", "sum_m1_m2", "m2_ratio"),
          ("Metal3", "sum_m1_m3", "m3_ratio"), ("Metal4", "sum_m1_m4", "m4_ratio"),
          ("Metal5", "sum_m1_m5", "m5_ratio"), ("TopMetal1", "sum_m1_tm1", "tm1_ratio"),
          ("TopMetal2", "sum_m1_tm2", "tm2_ratio")]
VIAS = [("Via1", "sum_v1", "v1_ratio"), ("Via2", "sum_v1_v2", "v2_ratio"), ("Via3", "sum_v1_v3", "v3_ratio"),
        ("Via4", "sum_v1_v4", "v4_ratio"), ("TopVia1", "sum_v1_tv1", "tv1_ratio"),
        ("TopVia2", "sum_v1_tv2", "tv2_ratio")]
categories = {"Ant.a": ("GatPoly", None, None), "Ant.c": ("Cont", None, None)}
for layer_name, total, term in METALS:
    categories[f"Ant.b_{layer_name}"] = (layer_name, total, term)
    categories[f"Ant.e_{layer_name}"] = (layer_name, total, term)
for layer_name, total, term in VIAS:
    categories[f"Ant.d_{layer_name}"] = (layer_name, total, term)
    categories[f"Ant.f_{layer_name}"] = (layer_name, total, term)
for name in ("Ant.g", "Ant.h", "Ant.i"):
    categories[name] = ("diode", None, None)
layer_order = ["GatPoly", "Cont"] + [name for name, _, _ in METALS] + [name for name, _, _ in VIAS] + ["diode"]
property_names = {"has_diode"} | {name for _, total, term in METALS + VIAS for name in (total, term)}

# GDS layers for tracing a gate to its pin
GATPOLY = (5, 0)
CONDUCTORS = [("Cont", (6, 0)), ("Metal1", (8, 0)), ("Via1", (19, 0)), ("Metal2", (10, 0)), ("Via2", (29, 0)),
              ("Metal3", (30, 0)), ("Via3", (49, 0)), ("Metal4", (50, 0)), ("Via4", (66, 0)),
              ("Metal5", (67, 0)), ("TopVia1", (125, 0)), ("TopMetal1", (126, 0)), ("TopVia2", (133, 0)),
              ("TopMetal2", (134, 0))]
TRACE_MARGIN = 60.0
TRACE_SHAPES = 400

failures = 0


def report(status, item, measured, target):
    global failures
    if status == "FAIL":
        failures += 1
    print(f"{status} {item}: {measured} (target: {target})", flush=True)


def finish():
    sys.exit(1 if failures > 0 else 0)


def number(text):
    return float(text.strip())


# REPORT
# Every element of the report is read. A category, value or property that
# the deck does not write is a parse failure, as is a missing category.
unparsed = []
limits = {}
markers = []
placed_cells = set()

try:
    if not results_path or not os.path.isfile(results_path):
        raise RuntimeError(f"no report at '{results_path}'")
    if os.path.getsize(results_path) == 0:
        raise RuntimeError(f"{results_path} is empty")
    root = ElementTree.parse(results_path).getroot()
    if root.tag != "report-database":
        raise RuntimeError(f"{results_path} opens with <{root.tag}>, not <report-database>")
    reported_top = (root.findtext("top-cell") or "").strip()
    if reported_top != top_name:
        raise RuntimeError(f"report is of top cell '{reported_top}', not {top_name}")

    category_list = root.find("categories")
    if category_list is None:
        raise RuntimeError("report has no categories")
    for category in category_list.findall("category"):
        name = (category.findtext("name") or "").strip().strip("'")
        description = (category.findtext("description") or "").strip()
        if name not in categories:
            unparsed.append(f"category '{name}'")
            continue
        found = re.search(r"[=:] *([0-9]+(?:\.[0-9]+)?)\.?$", description)
        limits[name] = float(found.group(1)) if found else None
    missing = [name for name in categories if name not in limits]
    if missing:
        raise RuntimeError(f"{len(missing)} of the deck's {len(categories)} categories missing, "
                           f"first {', '.join(missing[:4])}")
    for name, limit in limits.items():
        if name.startswith("Ant.b_") and limit != RULE_LIMIT:
            unparsed.append(f"category {name} tests {limit}, not the kit's {RULE_LIMIT:g}")

    cell_list = root.find("cells")
    for cell in (cell_list.findall("cell") if cell_list is not None else []):
        name = (cell.findtext("name") or "").strip()
        placed_cells.add(name)
        for reference in cell.iter("ref"):
            trans_text = (reference.findtext("trans") or "").strip()
            try:
                db.DCplxTrans.from_s(trans_text)
            except Exception:
                unparsed.append(f"placement '{trans_text}' of cell {name}")

    item_list = root.find("items")
    if item_list is None:
        raise RuntimeError("report has no item list")
    for index, item in enumerate(item_list.findall("item")):
        name = (item.findtext("category") or "").strip().strip("'")
        cell = (item.findtext("cell") or "").strip().strip("'")
        if name not in categories:
            unparsed.append(f"item {index}: category '{name}'")
            continue
        if cell != top_name and cell not in placed_cells:
            unparsed.append(f"item {index}: cell '{cell}' without a placement")
            continue
        shape = None
        properties = {}
        values = item.find("values")
        for value in (values if values is not None else []):
            text = (value.text or "").strip()
            shape_match = re.fullmatch(r"(polygon|box): \((.*)\)", text)
            property_match = re.fullmatch(r"\[#(\w+)\] (?:float|int): (\S+)", text)
            if shape_match and shape is None:
                points = [db.DPoint(*map(number, pair.split(",")))
                          for pair in re.split(r"[;/]", shape_match.group(2)) if pair]
                shape = db.DBox()
                for point in points:
                    shape += point
            elif property_match and property_match.group(1) in property_names:
                properties[property_match.group(1)] = number(property_match.group(2))
            else:
                unparsed.append(f"item {index} ({name}): value '{text[:60]}'")
        if shape is None or shape.empty():
            unparsed.append(f"item {index} ({name}): no marker shape")
            continue
        if properties.get("has_diode", 0) != 0:
            unparsed.append(f"item {index} ({name}): has_diode set, not a report of the stricter deck")
            continue
        layer_name, total, term = categories[name]
        ratio = None
        if total is not None:
            if total not in properties or term not in properties:
                unparsed.append(f"item {index} ({name}): no {total} or {term}")
                continue
            ratio = properties[total]
            if limits[name] is not None and ratio < limits[name]:
                unparsed.append(f"item {index} ({name}): ratio {ratio:.1f} under the category's "
                                f"{limits[name]:g}")
        markers.append({"category": name, "layer": layer_name, "cell": cell, "box": shape,
                        "ratio": ratio, "term": properties.get(term) if term else None})
except Exception as error:
    message = str(error).strip().split("\n")[0] or type(error).__name__
    report("FAIL", "deck report", f"cannot be read, {message}", "a complete report of the deck")
    finish()

report("PASS", "deck report", f"{results_path}, {len(limits)} rules, {len(markers)} markers",
       "a complete report of the deck")
if unparsed:
    report("FAIL", "report contents", f"{len(unparsed)} entries not understood, first {unparsed[0]}",
           "every entry read")
    for text in unparsed[1:10]:
        print(f"  {text}")

# MARKERS
# The location is the marked gate's centre in the cell that the deck
# reports it in. A net wholly inside the partition is reported once, in the
# partition's cell, and stands for each placement of it.
markers.sort(key=lambda marker: (marker["cell"] != top_name, -(marker["ratio"] or 0.0),
                                 layer_order.index(marker["layer"]), marker["box"].left, marker["box"].bottom))
for marker in markers:
    point = marker["box"].center()
    where = "" if marker["cell"] == top_name else f" in each {marker['cell']}"
    ratio = "no ratio in the report" if marker["ratio"] is None else f"ratio {marker['ratio']:.1f}"
    term = "" if marker["term"] is None else f", {marker['layer']} alone {marker['term']:.1f}"
    limit = limits[marker["category"]]
    rule = "" if limit is None else f", rule {limit:g}"
    print(f"  {marker['category']:<17} {marker['layer']:<9} ({point.x:.2f}, {point.y:.2f}){where} "
          f"{ratio}{term}{rule}")

over = [marker for marker in markers if marker["category"].startswith("Ant.b_")]
worst = max((marker["ratio"] for marker in over), default=0.0)
report("PASS" if not over else "FAIL", "cumulative metal over gate area",
       f"{len(over)} marker{'s' if len(over) > 1 else ''}, worst {worst:.1f}" if over else "0 markers",
       f"0 markers at {RULE_LIMIT:g}, the kit's Ant.b, each layer counting only diffusion joined at or below it")
others = [marker for marker in markers if not marker["category"].startswith("Ant.b_")]
report("PASS" if not others else "FAIL", "other antenna rules",
       f"{len(others)} markers" + (f", first {others[0]['category']}" if others else ""),
       "0 markers of Ant.a, Ant.c to Ant.i")

# GATES FOR NAMING
# Each marked gate is traced through its own net in a window round it, so
# that the naming step can match the net to a pin of the instance that
# holds the gate. The window's edge cuts the net, which is enough to reach
# a macro's pin but no farther.
gates = {}
for marker in markers:
    key = (marker["cell"], marker["box"].left, marker["box"].bottom, marker["box"].right, marker["box"].top)
    gate = gates.setdefault(key, {"cell": marker["cell"], "box": marker["box"], "ratio": 0.0, "layers": []})
    gate["ratio"] = max(gate["ratio"], marker["ratio"] or 0.0)
    gate["layers"].append(marker["layer"])

if not gates or not gates_path:
    finish()


def trace(layout, context, box):
    dbu = layout.dbu
    gate_box = box.to_itype(dbu)
    gate_point = gate_box.center()
    window = gate_box.enlarged(round(TRACE_MARGIN / dbu), round(TRACE_MARGIN / dbu))

    # the instance that holds the gate
    iterator = context.begin_shapes_rec_touching(layout.layer(*GATPOLY), db.Box(gate_point, gate_point))
    if iterator.at_end() or not iterator.path():
        raise RuntimeError("no GatPoly of a placed cell at the marker")
    path = iterator.path()
    to_block = db.ICplxTrans()
    block_point = None
    first = layout.cell(path[0].inst().cell_index)
    if block_name and first.name == block_name:
        if len(path) < 2:
            raise RuntimeError(f"gate drawn in {block_name} itself")
        to_block = path[0].specific_cplx_trans().inverted()
        block_point = (to_block * gate_point).to_dtype(dbu)
        leaf = path[1]
        leaf_box = path[0].specific_cplx_trans() * path[1].specific_cplx_trans() \
            * layout.cell(leaf.inst().cell_index).bbox()
    else:
        leaf = path[0]
        leaf_box = path[0].specific_cplx_trans() * layout.cell(leaf.inst().cell_index).bbox()
    leaf_cell = layout.cell(leaf.inst().cell_index)

    # the gate's net in the window
    extractor = db.LayoutToNetlist(context.name, dbu)
    regions = {"GatPoly": db.Region(context.begin_shapes_rec_touching(layout.layer(*GATPOLY), window))}
    extractor.register(regions["GatPoly"], "GatPoly")
    extractor.connect(regions["GatPoly"])
    previous = "GatPoly"
    for name, key in CONDUCTORS:
        regions[name] = db.Region(context.begin_shapes_rec_touching(layout.layer(*key), window))
        extractor.register(regions[name], name)
        extractor.connect(regions[name])
        extractor.connect(regions[previous], regions[name])
        previous = name
    extractor.extract_netlist()
    net = extractor.probe_net(regions["GatPoly"], gate_point)
    if net is None:
        raise RuntimeError("no net at the marker")
    shapes = []
    for name, _ in CONDUCTORS:
        if not name.startswith(("Metal", "TopMetal")):
            continue
        for polygon in extractor.shapes_of_net(net, regions[name], True).each():
            if not polygon.bbox().touches(leaf_box):
                continue
            piece = (to_block * polygon.bbox()).to_dtype(dbu)
            shapes.append(f"{name} {piece.left:.3f} {piece.bottom:.3f} {piece.right:.3f} {piece.top:.3f}")
    return leaf_cell.name, block_point, shapes[:TRACE_SHAPES]


rows = []
try:
    layout = db.Layout()
    layout.read(gds_path)
    for index, gate in enumerate(sorted(gates.values(), key=lambda gate: -gate["ratio"]), start=1):
        context = layout.cell(gate["cell"])
        point = gate["box"].center()
        kind = "level" if gate["cell"] == top_name else "block" if gate["cell"] == block_name else "cell"
        first_layer = min(gate["layers"], key=layer_order.index)
        master, block_text, shapes = gate["cell"], "-", []
        if kind != "cell":
            try:
                master, block_point, shapes = trace(layout, context, gate["box"])
                block_text = "-" if block_point is None else f"{block_point.x:.3f},{block_point.y:.3f}"
            except Exception as error:
                master = "-"
                print(f"INFO gate {index}: not traced, {str(error).strip().splitlines()[0]}")
        rows.append("\t".join([str(index), kind, f"{point.x:.3f}", f"{point.y:.3f}", block_text, master,
                               f"{gate['ratio']:.1f}", first_layer, ";".join(shapes)]))
    with open(gates_path, "w") as output:
        output.write("\n".join(rows) + "\n")
    print(f"INFO gates: {len(rows)} marked gates written to {gates_path} for naming")
except Exception as error:
    message = str(error).strip().split("\n")[0] or type(error).__name__
    print(f"INFO gates: not traced, {message}")
finish()
