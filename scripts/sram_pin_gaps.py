#!/usr/bin/env python3
"""SRAM pin edge gaps and widths"""

import argparse
import os
import re
import sys

import pya

# The deck's horizontal M4 spacing (M4.S.2), its tip-to-tip spacing on the next track (M4.S.3) and its horizontal width (M4.W.5)
END_SPACING = 0.040
PIN_WIDTH = 0.044
TRACK_PITCH = 0.048
M4 = (40, 0)
M4_PIN = (40, 251)
V4 = (45, 0)


def setting(name):
    value = os.environ.get(name, "").strip()
    if not value:
        sys.exit(f"sram_pin_gaps: the setting {name} is missing; run it with the flow's settings exported")
    return value


def read_macro(path, name):
    """Read the macro's size and M4 pin rectangles, supplies apart."""
    text = open(path).read()
    macro = re.search(rf"MACRO {re.escape(name)}\b(.*?)END {re.escape(name)}", text, re.S)
    if macro is None:
        sys.exit(f"sram_pin_gaps: {path} has no macro {name}")
    width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(1)).groups())
    signals, supplies = {}, []
    for pin in re.finditer(r"PIN (\S+)\n(.*?)END \1\n", macro.group(1), re.S):
        rects = []
        for layer in re.finditer(r"LAYER (\S+) ;(.*?)(?=LAYER|END)", pin.group(2), re.S):
            if layer.group(1) == "M4":
                rects += [tuple(map(float, r)) for r in re.findall(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", layer.group(2))]
        if re.search(r"USE (POWER|GROUND)", pin.group(2)):
            supplies += rects
        else:
            signals[pin.group(1)] = rects
    return width, height, signals, supplies


def read_layout(def_path, lefs):
    """Read the routed DEF with the platform's layer map."""
    technology = pya.Technology()
    technology.load(setting("KLAYOUT_TECH_FILE"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
    options.lefdef_config.read_lef_with_def = False
    layout = pya.Layout()
    layout.read(def_path, options)
    return layout


def routing_shapes(layout, top, layer):
    """Collect the top cell's wires and vias on one layer, in um."""
    index = layout.find_layer(*layer)
    boxes = []
    if index is None:
        return boxes
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        cell = layout.cell(shapes.cell_index())
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
            box = shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu)
            boxes.append((box.left, box.bottom, box.right, box.top))
        shapes.next()
    return boxes


def place(rect, origin, width, mirrored):
    """Move a macro rectangle to its placed position."""
    x0, y0, x1, y1 = rect
    if mirrored:
        x0, x1 = width - x1, width - x0
    return (origin[0] + x0, origin[1] + y0, origin[0] + x1, origin[1] + y1)


def overlaps_y(a, b, margin=0.0):
    return a[1] < b[3] + margin and b[1] < a[3] + margin


def main():
    parser = argparse.ArgumentParser(description="Measure the M4 gaps at the supply stripe ends beside the SRAM pins, and the pins' widths.")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--macro-lef", help="the macro LEF that the layout was made with, if not MACRO_LEF")
    arguments = parser.parse_args()

    name = setting("MACRO_NAME")
    macro_lef = arguments.macro_lef or setting("MACRO_LEF")
    lefs = [setting("TECH_LEF")] + setting("SC_LEF").split() + [macro_lef]
    width, height, signals, supplies = read_macro(macro_lef, name)

    # Take the pins as deep as the GDS draws them
    depth = float(os.environ.get("MACRO_PIN_DEPTH", "0") or 0)
    for rects in signals.values():
        rects[:] = [(x0, y0, max(x1, depth), y1) if x0 == 0.0 else (x0, y0, x1, y1) for x0, y0, x1, y1 in rects]
    print(f"sram_pin_gaps: {name} from {macro_lef}, {len(signals)} signal pins drawn {depth * 1000:.0f} nm deep at least, "
          f"{len(supplies)} M4 supply stripes", flush=True)

    # Find the macros and the routing near their pin edges
    placements = []
    pattern = re.compile(rf"^\s*- (\S+) {re.escape(name)} \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+) ;")
    units = 1000.0
    with open(arguments.def_path) as handle:
        for line in handle:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = float(found.group(1))
            found = pattern.match(line)
            if found:
                placements.append((found.group(1), int(found.group(2)) / units, int(found.group(3)) / units, found.group(4)))
    if not placements:
        sys.exit(f"sram_pin_gaps: {arguments.def_path} places no {name}")
    layout = read_layout(arguments.def_path, lefs)
    top = layout.top_cell()
    wires = routing_shapes(layout, top, M4) + routing_shapes(layout, top, M4_PIN)
    vias = routing_shapes(layout, top, V4)
    print(f"sram_pin_gaps: read {arguments.def_path}, {len(placements)} macros, {len(wires)} M4 and {len(vias)} V4 shapes", flush=True)

    print("macro\torient\tstripe_ends\tsame_track_min_nm\tsame_track_under\tnext_track_min_nm\tnext_track_under"
          "\tm4_access\tv4_access\tunreached\tdeepest_nm\tnarrowest_pin_nm\tnarrow_pins")
    total_under = 0
    total_narrow = 0
    for instance, x, y, orient in placements:
        if orient not in ("N", "FN"):
            sys.exit(f"sram_pin_gaps: {instance} is {orient}; only N and FN are measured")
        mirrored = orient == "FN"
        side = 1.0 if mirrored else -1.0
        edge = x + width if mirrored else x
        near = [w for w in wires if w[0] < edge + 1.0 and w[2] > edge - 1.0 and w[3] > y and w[1] < y + height]
        pins = [place(r, (x, y), width, mirrored) for rects in signals.values() for r in rects]
        stripes = [place(r, (x, y), width, mirrored) for r in supplies]

        # Shapes of the stripe's own net stop at it, the rest are neighbours
        same_gaps, next_gaps = [], []
        for stripe in stripes:
            end = stripe[2] if mirrored else stripe[0]
            own = [w for w in near if overlaps_y(w, stripe) and w[0] <= stripe[2] and w[2] >= stripe[0]]
            for w in own:
                end = max(end, w[2]) if mirrored else min(end, w[0])
            same_gap = next_gap = float("inf")
            for shape in pins + near:
                if shape in own:
                    continue
                gap = side * ((shape[0] if mirrored else shape[2]) - end)
                if gap < 0:
                    continue
                if overlaps_y(shape, stripe):
                    same_gap = min(same_gap, gap)
                elif overlaps_y(shape, stripe, TRACK_PITCH - 0.024 + 1e-6):
                    next_gap = min(next_gap, gap)
            same_gaps.append(same_gap)
            next_gaps.append(next_gap)
        same_min = min(same_gaps)
        next_min = min(next_gaps)
        same_under = sum(1 for gap in same_gaps if gap < END_SPACING - 1e-6)
        next_under = sum(1 for gap in next_gaps if gap < END_SPACING - 1e-6)
        total_under += same_under + next_under

        # Count how the router reached each signal pin, and how far into the macro it drew
        m4_access = v4_access = unreached = narrow = 0
        deepest = 0.0
        narrowest = float("inf")
        for pin in pins:
            touching = [w for w in near if w[0] <= pin[2] and w[2] >= pin[0] and overlaps_y(w, pin)]
            for w in touching:
                inner = w[0] if mirrored else w[2]
                deepest = max(deepest, -side * (inner - edge))
            span = max(shape[2] for shape in touching + [pin]) - min(shape[0] for shape in touching + [pin])
            narrowest = min(narrowest, span)
            narrow += span < PIN_WIDTH - 1e-6
            if any((w[2] > edge + 1e-6) if mirrored else (w[0] < edge - 1e-6) for w in touching):
                m4_access += 1
            elif any(v[0] < pin[2] and v[2] > pin[0] and overlaps_y(v, pin) for v in vias):
                v4_access += 1
            else:
                unreached += 1
        total_narrow += narrow
        print(f"{instance}\t{orient}\t{len(stripes)}\t{same_min * 1000:.0f}\t{same_under}\t{next_min * 1000:.0f}\t{next_under}"
              f"\t{m4_access}\t{v4_access}\t{unreached}\t{deepest * 1000:.0f}\t{narrowest * 1000:.0f}\t{narrow}", flush=True)

    print(f"sram_pin_gaps: {total_under} gaps under {END_SPACING * 1000:.0f} nm at the stripe ends, "
          f"{total_narrow} pins narrower than {PIN_WIDTH * 1000:.0f} nm", flush=True)
    sys.exit(1 if total_under or total_narrow else 0)


main()
