# ----------------------------------------------------------------------------
# layout_image.py : small PNG picture of a placed or routed layout
# ----------------------------------------------------------------------------
#
# Usage: $PYTHON_EXE flow/layout_image.py LAYOUT.gds OUT.png [WIDTH [SPARE_LIST [LAYOUT.def]]]
# Standard cells are drawn grey, macros dark blue, buffers and inverters of
# the clock tree and of timing repair orange, M7 signal wires green, the
# spare clusters of the list as red frames, and the cells of the DEF's
# east_ports fence purple.

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

layout_file = sys.argv[1]
image_file = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 420
spare_list = sys.argv[4] if len(sys.argv) > 4 else None
def_file = sys.argv[5] if len(sys.argv) > 5 else None

lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef", "fakeram_256x128.lef")
with open(lef) as handle:
    macro_size = [float(value) for value in re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read()).groups()]

# ----------------------------------------------------------------------------
# Read the placement
# ----------------------------------------------------------------------------
source = db.Layout()
source.read(layout_file)
top = source.top_cell()
m7 = source.find_layer(70, 0)

picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("picture")
layers = {
    "cells":   picture.layer(1, 0),
    "buffers": picture.layer(2, 0),
    "macros":  picture.layer(3, 0),
    "wires":   picture.layer(4, 0),
    "outline": picture.layer(5, 0),
    "spares":  picture.layer(6, 0),
    "fence":   picture.layer(7, 0),
}

for instance in top.each_inst():
    name = instance.cell.name
    box = instance.bbox()
    if name.startswith("fakeram"):
        # The macro has no GDS of its own, so its outline comes from its LEF
        outline = db.Box(0, 0, int(macro_size[0] / source.dbu), int(macro_size[1] / source.dbu))
        canvas.shapes(layers["macros"]).insert(outline.transformed(instance.trans))
    elif name.startswith(("BUF", "CKINV", "HB")):
        canvas.shapes(layers["buffers"]).insert(box)
    elif not name.startswith(("VIA", "TAPCELL", "FILLER", "DECAP", "FILL")):
        canvas.shapes(layers["cells"]).insert(box)

# Signal wires only: the supply straps are far wider
if m7 is not None:
    for shape in top.shapes(m7).each():
        if shape.bbox().width() < 0.1 / source.dbu:
            canvas.shapes(layers["wires"]).insert(shape)
canvas.shapes(layers["outline"]).insert(db.Box(top.bbox()))

# Spare clusters, framed 1.5 um outside their cells
if spare_list:
    clusters = {}
    with open(spare_list) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            instance, master, x, y, cluster = line.split()[:5]
            clusters.setdefault(cluster, []).append((float(x), float(y)))
    if not clusters:
        sys.exit(f"{spare_list} lists no spare")
    margin = 1.5
    for places in clusters.values():
        xs = [x for x, y in places]
        ys = [y for x, y in places]
        frame = db.DBox(min(xs) - margin, min(ys) - margin, max(xs) + 1.4 + margin, max(ys) + 0.27 + margin)
        canvas.shapes(layers["spares"]).insert(frame.to_itype(source.dbu))

# East port cells: the members of the fence's group, at their DEF places.
# The DEF gives no cell sizes, so each is drawn as a register-sized box.
if def_file:
    with open(def_file) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    groups = re.search(r"^GROUPS \d+ ;(.*?)^END GROUPS", text, re.S | re.M)
    members = None
    if groups:
        for entry in groups.group(1).split(";"):
            fields = entry.split()
            if "east_ports" in fields and fields[:1] == ["-"]:
                members = set(fields[2:fields.index("+")])
    if not members:
        sys.exit(f"{def_file} has no group in the region east_ports")
    places = re.findall(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    drawn = 0
    for name, x, y in places:
        if name in members:
            origin = db.DPoint(int(x) / units, int(y) / units)
            canvas.shapes(layers["fence"]).insert(db.DBox(origin.x, origin.y, origin.x + 1.1, origin.y + 0.27).to_itype(source.dbu))
            drawn += 1
    if drawn != len(members):
        sys.exit(f"{def_file}: {drawn} of {len(members)} fence cells placed")

# ----------------------------------------------------------------------------
# Draw
# ----------------------------------------------------------------------------
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(picture, False)
view.select_cell(canvas.cell_index(), index)
view.max_hier()

view.add_missing_layers()
styles = {
    1: (0xb8b8b8, 0),
    2: (0xe67e22, 0),
    3: (0x1f3a93, 0),
    4: (0x27ae60, 1),
    5: (0x000000, 1),
    6: (0xd62728, 1),
    7: (0x8e44ad, 0),
}
node = view.begin_layers()
while not node.at_end():
    props = node.current()
    colour, hollow = styles[props.source_layer]
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 1 if hollow else 0
    if props.source_layer == 6:
        props.width = 2
    view.set_layer_properties(node, props)
    node.next()

box = canvas.dbbox()
view.zoom_box(box)
height = int(width * box.height() / box.width())
view.save_image(image_file, width, height)
print(f"{image_file}: {width} x {height}")
