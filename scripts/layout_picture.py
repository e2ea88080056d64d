# =====================================================================
# layout_picture.py
# Floorplan picture of the routed block from its GDS
# =====================================================================

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) not in (3, 4):
    sys.exit("usage: layout_picture.py FINAL_GDS PICTURE_PNG [SPARE_MAP_OUTPUT]")
stream, picture = sys.argv[1:3]
spare_map = sys.argv[3] if len(sys.argv) == 4 else None
if not os.path.isfile(stream):
    sys.exit(f"layout_picture: no GDS at {stream}")
kit_lef = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")

source = db.Layout()
try:
    source.read(stream)
except RuntimeError as error:
    sys.exit(f"layout_picture: cannot read {stream}: {error}")
top = source.top_cell()
outline = db.Region(top.shapes(source.layer(235, 0))).bbox()
if outline.empty():
    sys.exit(f"layout_picture: {stream} has no die area (235/0)")

# ---------------------------------------------------------------------
# Macros and standard cells
# ---------------------------------------------------------------------

# The SRAMs are empty cells in the GDS, so their boxes are drawn at the
# size given in the kit's LEF
def macro_box(name):
    path = os.path.join(kit_lef, name + ".lef")
    if not os.path.isfile(path):
        sys.exit(f"layout_picture: empty cell {name} has no LEF at {path}")
    with open(path) as lef:
        size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read())
    if not size:
        sys.exit(f"layout_picture: no SIZE in {path}")
    return db.DBox(0, 0, float(size.group(1)), float(size.group(2))).to_itype(source.dbu)

macros = db.Region()
cells = db.Region()
boxes = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(("VIA", "FILLER", "DECAP", "TAPCELL")):
        continue
    if instance.cell.bbox().empty():
        if name not in boxes:
            boxes[name] = macro_box(name)
        macros.insert(boxes[name].transformed(instance.cplx_trans))
    else:
        cells.insert(instance.bbox())
if macros.is_empty() or cells.is_empty():
    sys.exit(f"layout_picture: no macros or no standard cells in {stream}")

# ---------------------------------------------------------------------
# Signal pins as ticks on their edge
# ---------------------------------------------------------------------

tick = round(3.0 / source.dbu)
pins = db.Region()
for layer in (source.layer(40, 251), source.layer(50, 251)):
    for shape in top.shapes(layer).each():
        pin = shape.bbox()
        if pin.left <= outline.left:
            pins.insert(db.Box(outline.left, pin.bottom, outline.left + tick, pin.top))
        elif pin.right >= outline.right:
            pins.insert(db.Box(outline.right - tick, pin.bottom, outline.right, pin.top))
        elif pin.bottom <= outline.bottom:
            pins.insert(db.Box(pin.left, outline.bottom, pin.right, outline.bottom + tick))
        else:
            pins.insert(db.Box(pin.left, outline.top - tick, pin.right, outline.top))

# ---------------------------------------------------------------------
# Spare clusters, from the cluster table of scripts/spare_map
# ---------------------------------------------------------------------

# Clusters that a metal-only change uses (the map's table of used spares)
# are drawn in orange
spares = db.Region()
used = db.Region()
if spare_map:
    half = round(2.0 / source.dbu)
    boxes = {}
    used_clusters = set()
    with open(spare_map) as report:
        for line in report:
            row = re.match(r"\s+c(\d+)\s+\d+\s+([\d.]+)\s+([\d.]+)\s+[\d.]+\s*$", line)
            if row:
                x = round(float(row.group(2)) / source.dbu)
                y = round(float(row.group(3)) / source.dbu)
                boxes[row.group(1)] = db.Box(x - half, y - half, x + half, y + half)
            role = re.match(r"\s+c(\d+)\s+(inv|buf|nand|nor|aoi|oai|xor|xnor|ff)\d*\s+\S+\s*$", line)
            if role:
                used_clusters.add(role.group(1))
    if not boxes:
        sys.exit(f"layout_picture: no cluster rows in {spare_map}")
    for cluster, box in boxes.items():
        (used if cluster in used_clusters else spares).insert(box)

# ---------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------

# Name, shapes, fill, frame, hollow, frame width
drawing = [
    ("cells",  cells.merged(),     0x8db4e2, 0x8db4e2, False, 0),
    ("macros", macros,             0xc0504d, 0x1f1f1f, False, 2),
    ("pins",   pins,               0x1f1f1f, 0x1f1f1f, False, 0),
    ("spares", spares,             0x2e8b3c, 0x1f1f1f, False, 1),
    ("used",   used,               0xe69500, 0x1f1f1f, False, 1),
    ("die",    db.Region(outline), 0x000000, 0x000000, True,  2),
]

plan = db.Layout()
plan.dbu = source.dbu
sheet = plan.create_cell(top.name)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(plan, False)
view.max_hier()
view.clear_layers()
for number, (name, shapes, fill, frame, hollow, width) in enumerate(drawing, start=1):
    sheet.shapes(plan.layer(number, 0, name)).insert(shapes)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 1 if hollow else 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

area = outline.to_dtype(source.dbu).enlarged(4.0, 4.0)
view.zoom_box(area)
width = 750
height = round(width * area.height() / area.width())
view.save_image(picture, width, height)
print(f"wrote {picture} ({width} x {height})")
