# DRC windows of a metal-only change

import sys

import klayout.db as db

from track_hold_nets import coverage, merged
from track_hold_plan import read_def

# The sign-off cuts the die into a grid of windows of about 10 um and checks a
# draw of them. Each window file holds whole shapes near its window, so the
# window is found from the median of its small shapes, as for the SRAM pin
# windows. The windows of the change are those that hold wire or a via that
# the change's DEF has and the start DEF lacks. Usage:
#   eco_windows.py START.def FINAL.def DIE_WIDTH DIE_HEIGHT RUN_FOLDER...

SMALL = 1.0
SAMPLE = 4000

start_def, final_def, die_width, die_height = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])
columns, rows = int(-(-die_width // 10)), int(-(-die_height // 10))
window_width, window_height = die_width / columns, die_height / rows


def window_of(path):
    """The grid cell of one window file."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs, ys = [], []
    for layer in layout.layer_indexes():
        shapes = top.begin_shapes_rec(layer)
        seen = 0
        while not shapes.at_end() and seen < SAMPLE:
            box = shapes.shape().bbox().transformed(shapes.trans())
            if box.width() * layout.dbu < SMALL and box.height() * layout.dbu < SMALL:
                xs.append(box.center().x * layout.dbu)
                ys.append(box.center().y * layout.dbu)
            shapes.next()
            seen += 1
    if not xs:
        sys.exit(f"eco_windows: {path} has no small shapes")
    xs.sort()
    ys.sort()
    return int(xs[len(xs) // 2] // window_width), int(ys[len(ys) // 2] // window_height)


def cells_of(x1, y1, x2, y2):
    return {(column, row)
            for column in range(int(x1 / 1000 // window_width), int(x2 / 1000 // window_width) + 1)
            for row in range(int(y1 / 1000 // window_height), int(y2 / 1000 // window_height) + 1)}


# Windows that hold new wiring
import glob  # noqa: E402

_, before = read_def(start_def)
_, after = read_def(final_def)
targets = {}
for name, net in after.items():
    old = before.get(name, {"statements": []})["statements"]
    if sorted(old) == sorted(net["statements"]):
        continue
    new_wires, new_vias = coverage(net["statements"])
    old_wires, old_vias = coverage(old)
    for (layer, axis, track), intervals in new_wires.items():
        others = merged(old_wires.get((layer, axis, track), []))
        for low, high in merged(intervals):
            pieces = [(low, high)]
            for a, b in others:
                pieces = [p for first, last in pieces
                          for p in ((first, min(last, a)), (max(first, b), last)) if p[1] > p[0]]
            for first, last in pieces:
                box = (first, track, last, track) if axis == "x" else (track, first, track, last)
                for cell in cells_of(*box):
                    targets.setdefault(cell, set()).add(name)
    for via, (x, y) in new_vias - old_vias:
        for cell in cells_of(x, y, x, y):
            targets.setdefault(cell, set()).add(name)
if not targets:
    sys.exit("eco_windows: the change adds no wiring")
print(f"eco_windows: {len(targets)} windows hold new wiring: {sorted(targets)}")

# The windows that each run judged
judged = set()
for folder in sys.argv[5:]:
    files = glob.glob(f"{folder}/drc/window*.gds")
    if not files:
        sys.exit(f"eco_windows: {folder} has no window files")
    drawn = {window_of(path) for path in files}
    judged |= drawn & set(targets)
    print(f"eco_windows: {folder}: {len(files)} windows, {len(drawn & set(targets))} of the change: {sorted(drawn & set(targets))}")
print(f"eco_windows: {len(judged)} of {len(targets)} windows of the change judged: {sorted(judged)}")
