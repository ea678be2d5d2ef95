"""BMRX hand-off GDS read-back"""

import os
import sys

import pya

path = os.environ["HANDOFF_GDS"]
layout = pya.Layout()
layout.read(path)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["bmrx"]:
    sys.exit(f"handoff_gds: {path} has the top cells {tops}, not bmrx alone")
top = layout.top_cell()
box = top.dbbox()
empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
print(f"handoff: bmrx.gds has {top.child_instances()} instances in bmrx, {layout.cells()} cells, "
      f"extent {box.width():.3f} by {box.height():.3f} um, {len(empty)} empty cells", flush=True)
sys.exit(1 if empty else 0)
