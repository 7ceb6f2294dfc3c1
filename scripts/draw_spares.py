# -----------------------------------------------------------------------------
# draw_spares.py : spare cell modules drawn over the placed block
# -----------------------------------------------------------------------------
# Usage: python draw_spares.py LAYOUT.def OUT.png [USED.rpt]
# Needs the klayout module ($PYTHON_EXE). Standard cells are drawn in light
# grey, macros in grey, the M7 bands in outline and each spare module as a
# red mark around its cells. With an ECO's report, the spares that it used
# are drawn in green.

import re
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) < 3:
    sys.exit("usage: draw_spares.py LAYOUT.def OUT.png [USED.rpt]")
def_path, image_path = sys.argv[1:3]

MACRO_SIZE = {"fakeregfile_128x64": (8.36, 33.6)}
ROW = 0.27

with open(def_path) as handle:
    text = handle.read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die = [int(value) / units for value in
       re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]

used = set()
if len(sys.argv) > 3:
    with open(sys.argv[3]) as handle:
        for line in handle:
            match = re.match(r"^(spare_\d+_\w+)\s+\S+_ASAP7_75t_L\s", line)
            if match:
                used.add(match.group(1))
    if not used:
        sys.exit(f"{sys.argv[3]}: no spare listed")

cells = []
macros = []
modules = {}
for name, master, x, y, orient in re.findall(
        r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
    x, y = int(x) / units, int(y) / units
    if master in MACRO_SIZE:
        width, height = MACRO_SIZE[master]
        macros.append((x, y, width, height))
        continue
    if master.startswith(("FILLER", "TAPCELL")):
        continue
    match = re.match(r"^spare_(\d+)_", name)
    if match:
        modules.setdefault(match.group(1), []).append((name, x, y))
    else:
        cells.append((x, y))
if not macros or not modules:
    sys.exit(f"{def_path}: no macros or no spare modules found")

bands = []
blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
if blockages:
    for layer, x0, y0, x1, y1 in re.findall(
            r"- LAYER (\S+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages.group(1), re.S):
        if layer == "M7":
            bands.append([int(value) / units for value in (x0, y0, x1, y1)])

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("spares")
layers = {name: layout.layer(number, 0) for number, name in
          enumerate(["die", "cell", "macro", "band", "module", "used"], 1)}


def box(x0, y0, x1, y1):
    return db.DBox(x0, y0, x1, y1)


top.shapes(layers["die"]).insert(box(*die))
for x, y in cells:
    top.shapes(layers["cell"]).insert(box(x, y, x + 0.3, y + ROW))
for x, y, width, height in macros:
    top.shapes(layers["macro"]).insert(box(x, y, x + width, y + height))
for band in bands:
    top.shapes(layers["band"]).insert(box(*band))
for members in modules.values():
    xs = [x for _, x, _ in members]
    ys = [y for _, _, y in members]
    # Each module is grown to two microns around its cells to be seen.
    top.shapes(layers["module"]).insert(box(min(xs) - 1.0, min(ys) - 1.0, max(xs) + 2.0, max(ys) + 1.3))
    for name, x, y in members:
        if name in used:
            top.shapes(layers["used"]).insert(box(x - 0.6, y - 0.6, x + 0.9, y + 0.9))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "spares"

styles = [
    ("die", "#000000", None),
    ("cell", "#d8d8d8", "#e8e8e8"),
    ("band", "#2060c0", None),
    ("macro", "#909090", "#c8c8c8"),
    ("module", "#e00000", "#e00000"),
    ("used", "#00a000", "#00c000"),
]
for name, frame, fill in styles:
    info = layout.get_info(layers[name])
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.frame_color = int(frame[1:], 16)
    properties.width = 1
    if fill:
        properties.fill_color = int(fill[1:], 16)
        properties.dither_pattern = 0
    else:
        properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_box(box(die[0] - 2, die[1] - 2, die[2] + 2, die[3] + 2))
view.save_image(image_path, 900, 580)
print(f"{image_path}: {len(modules)} spare modules, {len(used)} spares used")
