# -----------------------------------------------------------------------------
# draw_congestion.py : global-route overflow drawn over the floorplan
# -----------------------------------------------------------------------------
# Usage: python draw_congestion.py LAYOUT.def CONGESTION.rpt OUT.png [TITLE]
# Needs the klayout module ($PYTHON_EXE). Each gcell edge over capacity is
# drawn in red, the macros in grey and the M7 bands in outline.

import re
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) < 4:
    sys.exit("usage: draw_congestion.py LAYOUT.def CONGESTION.rpt OUT.png [TITLE]")
def_path, report_path, image_path = sys.argv[1:4]

MACRO_SIZE = {"fakeregfile_128x64": (8.36, 33.6)}

# Die, macros and M7 blockages from the DEF
with open(def_path) as handle:
    text = handle.read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die = [int(value) / units for value in
       re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]

macros = []
for name, master, x, y, orient in re.findall(
        r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
    if master in MACRO_SIZE:
        width, height = MACRO_SIZE[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((int(x) / units, int(y) / units, width, height))
if not macros:
    sys.exit(f"{def_path}: no macros found")

bands = []
blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
if blockages:
    for layer, x0, y0, x1, y1 in re.findall(
            r"- LAYER (\S+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages.group(1), re.S):
        if layer == "M7":
            bands.append([int(value) / units for value in (x0, y0, x1, y1)])

# Overflowing gcell edges from the router's report. Every line must be one
# of the report's own, so that a damaged report is not drawn as a clean one.
with open(report_path) as handle:
    report = handle.read()
known = re.compile(r"^(violation type: .*|\s+srcs: .*|\s+comment: capacity:\d+ usage:\d+ congestion:\d+"
                   r"|\s+bbox = \(.*\) - \(.*\) on Layer .*|# no gcell edge over the adjusted capacity|\s*)$")
for number, line in enumerate(report.splitlines(), 1):
    if not known.match(line):
        sys.exit(f"{report_path} line {number} cannot be read: {line}")
edges = re.findall(
    r"congestion:(\d+)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report)
overflow = sum(int(edge[0]) for edge in edges)

# Drawing
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
band_layer = layout.layer(3, 0)
edge_layer = layout.layer(4, 0)


def box(x0, y0, x1, y1):
    return db.DBox(x0, y0, x1, y1)


top.shapes(die_layer).insert(box(*die))
for x, y, width, height in macros:
    top.shapes(macro_layer).insert(box(x, y, x + width, y + height))
for band in bands:
    top.shapes(band_layer).insert(box(*band))
for _, x0, y0, x1, y1 in edges:
    # Edges are thin boxes; each is grown to half a micron to be seen.
    top.shapes(edge_layer).insert(box(float(x0) - 0.25, float(y0) - 0.25, float(x1) + 0.25, float(y1) + 0.25))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "congestion"

styles = [
    (die_layer, "#000000", None, 1),
    (band_layer, "#2060c0", None, 1),
    (macro_layer, "#909090", "#c8c8c8", 1),
    (edge_layer, "#e00000", "#e00000", 1),
]
for layer_index, frame, fill, width in styles:
    info = layout.get_info(layer_index)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.frame_color = int(frame[1:], 16)
    properties.width = width
    if fill:
        properties.fill_color = int(fill[1:], 16)
        properties.dither_pattern = 0
    else:
        properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_box(box(die[0] - 2, die[1] - 2, die[2] + 2, die[3] + 2))
view.save_image(image_path, 900, 580)
title = sys.argv[4] if len(sys.argv) > 4 else ""
print(f"{image_path}: {len(edges)} gcell edges over capacity, {overflow} tracks {title}".rstrip())
