# SRAM pin windows of DRC runs

import glob
import re
import sys

import klayout.db as db

# The sign-off cuts the die into a grid of windows of about 10 um and checks a
# draw of them. Each window file holds whole shapes near its window, so the
# window is found from the median of its small shapes. Usage:
#   pin_windows.py LAYOUT.def DIE_WIDTH DIE_HEIGHT RUN_FOLDER...

MACRO_WIDTH = 16.72
MACRO_HEIGHT = 42.0
SMALL = 1.0
SAMPLE = 4000

layout_def, die_width, die_height = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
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
        sys.exit(f"pin_windows: {path} has no small shapes")
    xs.sort()
    ys.sort()
    return int(xs[len(xs) // 2] // window_width), int(ys[len(ys) // 2] // window_height)


# Find each macro's pin edge
edges = {}
for line in open(layout_def):
    found = re.match(r"\s*-\s+(\S+)\.u_macro\s+fakeram_256x64\s+\+\s+FIXED\s+\(\s*(\d+)\s+(\d+)\s*\)\s+(\S+)", line)
    if found:
        x, y = int(found.group(2)) / 1000, int(found.group(3)) / 1000
        edge = x + MACRO_WIDTH if found.group(4).startswith("F") else x
        first, last = int(y // window_height), int((y + MACRO_HEIGHT) // window_height)
        edges[found.group(1)] = (edge, {(int(edge // window_width), row) for row in range(first, last + 1)})
if len(edges) != 12:
    sys.exit(f"pin_windows: found {len(edges)} macros in {layout_def}, expected 12")

# Find the windows of each run
runs = {}
for folder in sys.argv[4:]:
    files = glob.glob(f"{folder}/drc/window*.gds")
    if not files:
        sys.exit(f"pin_windows: {folder} has no window files")
    runs[folder] = {window_of(path) for path in files}
    print(f"pin_windows: {folder}: {len(files)} windows")

# Report each edge and the total
targets = set().union(*(cells for _, cells in edges.values()))
judged = set().union(*runs.values()) & targets
for name, (edge, cells) in sorted(edges.items()):
    by_run = ", ".join(f"{folder.rstrip('/').split('/')[-1]}: {len(cells & windows)}" for folder, windows in runs.items())
    print(f"pin_windows: {name} edge at x {edge:.3f} um, {len(cells & judged)} of {len(cells)} windows judged ({by_run})")
print(f"pin_windows: {len(judged)} of {len(targets)} pin-edge windows judged: {sorted(judged)}")
