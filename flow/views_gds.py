# =====================================================================
# views_gds.py
# Read-back check of the hand-off GDS
# =====================================================================

import filecmp
import os
import sys

try:
    import klayout.db as db
except ImportError:
    print("FAIL views: the klayout module is missing, so gavia_ccm.gds was not read")
    sys.exit(2)

if len(sys.argv) != 6:
    print("FAIL views: usage: views_gds.py VIEW_GDS FINAL_GDS MACROS DIE_WIDTH_UM DIE_HEIGHT_UM")
    sys.exit(2)
view, final, macros, width, height = sys.argv[1:]
macros = int(macros)
width, height = float(width), float(height)

for path in (view, final):
    if not os.path.isfile(path):
        print(f"FAIL views: no GDS at {path}")
        sys.exit(1)
if not filecmp.cmp(view, final, shallow=False):
    print("FAIL views: gavia_ccm.gds is not a copy of final.gds")
    sys.exit(1)

layout = db.Layout()
layout.read(view)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["gavia_ccm"]:
    print(f"FAIL views: gavia_ccm.gds has the top cells {tops}, not gavia_ccm alone")
    sys.exit(1)
top = layout.top_cell()
box = top.dbbox()
if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
    print(f"FAIL views: gavia_ccm.gds spans {box.width():.3f} by {box.height():.3f} um, "
          f"the die {width:.3f} by {height:.3f} um")
    sys.exit(1)

# ---------------------------------------------------------------------
# Cells without layout
# ---------------------------------------------------------------------

# The kit has no layout for its fakeram macros, so those cells are
# empty; any other empty cell is an error
placed = {}
for instance in top.each_inst():
    name = instance.cell.name
    placed[name] = placed.get(name, 0) + instance.size()
empty = []
for cell in layout.each_cell():
    shapes = sum(cell.shapes(index).size() for index in layout.layer_indexes())
    if shapes == 0 and cell.child_cells() == 0 and placed.get(cell.name, 0) > 0:
        empty.append(cell.name)
others = [name for name in empty if not name.startswith("fakeram")]
if others:
    print(f"FAIL views: gavia_ccm.gds has cells without layout: {', '.join(sorted(others))}")
    sys.exit(1)
srams = sum(count for name, count in placed.items() if name.startswith("fakeram"))
if srams != macros:
    print(f"FAIL views: gavia_ccm.gds places {srams} SRAMs, final.odb {macros}")
    sys.exit(1)

note = ""
if empty:
    note = (f"; note: {', '.join(sorted(empty))} is an empty cell, "
            "since the kit has no layout for it, so the SRAMs are not merged")
print(f"PASS views: gavia_ccm.gds is final.gds, top cell gavia_ccm of {box.width():.3f} by "
      f"{box.height():.3f} um with {srams} SRAMs placed{note}")
