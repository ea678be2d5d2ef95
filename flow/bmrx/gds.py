"""BMRX GDS merge"""

import os
import re
import sys

import pya

METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
DRAWING = 0
PIN = 251
LABEL = 2


def setting(name):
    value = os.environ.get(name, "").strip()
    if not value:
        sys.exit(f"gds: the setting {name} is missing; run it through 'make gds'")
    return value


def layout_options(lefs):
    """Take the platform's layer map, with the LEFs named by absolute path."""
    technology = pya.Technology()
    technology.load(setting("KLAYOUT_TECH_FILE"))
    options = technology.load_layout_options
    # The technology file names its LEFs relative to the DEF's folder, which loses every via of a DEF read from elsewhere.
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
    options.lefdef_config.read_lef_with_def = False
    return options


def copy_pins_to_drawing(layout, cell):
    """Put each pin shape on its metal's drawing layer too."""
    copied = 0
    for number in METALS.values():
        pin = layout.find_layer(number, PIN)
        if pin is None:
            continue
        drawing = layout.layer(number, DRAWING)
        for shape in cell.shapes(pin).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                cell.shapes(drawing).insert(shape)
                copied += 1
    return copied


def deepen_pins(layout, cell, depth):
    """Draw each M4 pin on the macro's west edge at least this deep."""
    drawing = layout.layer(METALS["M4"], DRAWING)
    reach = int(round(depth / layout.dbu))
    deepened = 0
    for shape in list(cell.shapes(drawing).each()):
        box = shape.bbox()
        if shape.is_box() and box.left == 0 and box.width() < reach:
            shape.box = pya.Box(0, box.bottom, reach, box.top)
            deepened += 1
    return deepened


def macro_layout(lef, name):
    """Draw a macro's pins and outline from its LEF, for a macro that ships no GDS."""
    layout = pya.Layout()
    layout.read(lef, layout_options([setting("TECH_LEF")]))
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"gds: {lef} has no macro {name}")
    copied = copy_pins_to_drawing(layout, cell)

    # The abstract's pins are 24 nm deep, under the deck's 44 nm M4 width, and
    # no wire widens the pin of an unused output. Their metal is drawn deeper,
    # under the obstruction that keeps the router out, and the pin shapes stay.
    depth = float(setting("MACRO_PIN_DEPTH"))
    deepened = deepen_pins(layout, cell, depth)
    print(f"gds: {name} drawn from its LEF, {copied} pin shapes on the drawing layers, "
          f"{deepened} of them drawn {depth * 1000:.0f} nm deep", flush=True)
    return layout


def main():
    results = setting("RESULTS_DIR")
    design = setting("DESIGN_NAME")
    stem = os.environ.get("GDS_STEM", "final")

    # Draw the SRAM from the copy of its LEF that the layout was made with
    macro_name = setting("MACRO_NAME")
    macro_lef = setting("MACRO_LEF")
    if not os.path.exists(macro_lef):
        sys.exit(f"gds: {macro_lef} is missing; the floorplan writes it")
    others = [path for path in setting("ADDITIONAL_LEFS").split() if not path.endswith(f"/{macro_name}.lef")]
    lefs = [setting("TECH_LEF")] + setting("SC_LEF").split() + others + [macro_lef]
    macro_gds = os.path.join(results, f"{macro_name}.gds")
    macro_layout(macro_lef, macro_name).write(macro_gds)
    print(f"gds: wrote {macro_gds}", flush=True)

    # Read the DEF
    layout = pya.Layout()
    layout.read(os.path.join(results, f"{stem}.def"), layout_options(lefs))
    top = layout.cell(design)
    print(f"gds: read {stem}.def, {top.child_instances()} instances in {design}", flush=True)

    # Empty the cells that the GDS files fill
    # KLayout names the LEF's vias VIA_*, and those keep their DEF geometry.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # Merge the cells' layouts
    for path in setting("GDS_FILES").split() + [macro_gds]:
        layout.read(path)
        print(f"gds: merged {path}", flush=True)

    # Copy the top cell's tree alone
    merged = pya.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(design).copy_tree(top)
    top = merged.cell(design)
    copied = copy_pins_to_drawing(merged, top)
    print(f"gds: {copied} port shapes of {design} copied to the drawing layers", flush=True)

    # Check for empty and orphan cells
    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty():
            print(f"gds: ERROR cell {cell.name} has no layout", flush=True)
            errors += 1
        elif cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
            print(f"gds: ERROR cell {cell.name} is an orphan", flush=True)
            errors += 1

    out = os.path.join(results, f"{stem}.gds")
    merged.write(out)
    print(f"gds: wrote {out} with {errors} errors", flush=True)
    sys.exit(1 if errors else 0)


main()
