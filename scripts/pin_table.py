#!/usr/bin/env python3
"""BMRX pin table from the abstract"""

import argparse
import re
import sys
import textwrap
from collections import defaultdict

BEGIN = ".. pin-table-begin"
END = ".. pin-table-end"
EDGES = ["west", "north", "east", "south"]


def read_abstract(path):
    """Return the block's size and each pin's direction, use, layers and rectangles."""
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        sys.exit(f"pin_table: {path} has no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION (\S+) ;", body)
        use = re.search(r"USE (\S+) ;", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if found:
                if layer is None:
                    sys.exit(f"pin_table: {path}: a rectangle of {name} has no layer")
                shapes.append((layer, *map(float, found.groups())))
        if not direction or not use or not shapes:
            sys.exit(f"pin_table: {path}: the pin {name} lacks a direction, a use or a shape")
        pins[name] = {"direction": direction.group(1).lower(), "use": use.group(1), "shapes": shapes}
    if not pins:
        sys.exit(f"pin_table: {path} has no pins")
    return float(size.group(1)), float(size.group(2)), pins


def edge_of(shape, width, height):
    """The edge that a pin shape touches, and its centre along that edge."""
    layer, left, bottom, right, top = shape
    if left <= 0.0:
        return "west", (bottom + top) / 2
    if right >= width:
        return "east", (bottom + top) / 2
    if bottom <= 0.0:
        return "south", (left + right) / 2
    if top >= height:
        return "north", (left + right) / 2
    return None, None


def signal_rows(width, height, pins):
    """One row for each port or bus, by edge and position."""
    buses = defaultdict(list)
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            sys.exit(f"pin_table: the pin {name} has {len(pin['shapes'])} shapes, expected 1")
        edge, position = edge_of(pin["shapes"][0], width, height)
        if edge is None:
            sys.exit(f"pin_table: the pin {name} lies on no edge of the block")
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses[base].append((bit, edge, position, pin["shapes"][0][0], pin["direction"]))

    rows = []
    for base, bits in buses.items():
        edges = {bit[1] for bit in bits}
        if len(edges) != 1:
            sys.exit(f"pin_table: the bits of {base} lie on the edges {sorted(edges)}")
        bits.sort(key=lambda bit: (bit[0] is not None, bit[0]))
        layers = ", ".join(sorted({bit[3] for bit in bits}))
        if bits[0][0] is None:
            port, place = f"``{base}``", f"{bits[0][2]:.3f}"
        else:
            low, high = bits[0], bits[-1]
            port = f"``{base}[{high[0]}:{low[0]}]``"
            place = f"{low[2]:.3f} (bit {low[0]}) to {high[2]:.3f} (bit {high[0]})"
        rows.append((EDGES.index(bits[0][1]), min(bit[2] for bit in bits), bits[0][1], port,
                     bits[0][4], len(bits), layers, place))
    rows.sort()
    return [row[2:] for row in rows]


def supply_rows(pins):
    rows = []
    for net in ("VDD", "VSS"):
        if net not in pins:
            sys.exit(f"pin_table: the abstract has no {net} pin")
        shapes = pins[net]["shapes"]
        layers = sorted({shape[0] for shape in shapes})
        lefts = sorted(shape[1] for shape in shapes)
        widths = {round(shape[3] - shape[1], 3) for shape in shapes}
        pitches = {round(b - a, 3) for a, b in zip(lefts, lefts[1:])}
        rows.append((f"``{net}``", ", ".join(layers), str(len(shapes)),
                     ", ".join(f"{value:.3f}" for value in sorted(widths)),
                     ", ".join(f"{value:.3f}" for value in sorted(pitches)),
                     f"{lefts[0]:.3f} to {lefts[-1]:.3f}",
                     f"{min(shape[2] for shape in shapes):.3f} to {max(shape[4] for shape in shapes):.3f}"))
    return rows


def rtl_ports(path):
    """Names of the top module's ports in the RTL."""
    text = open(path).read()
    names = re.findall(r"^\s*(?:input|output|inout)\s+(?:logic|wire)?\s*(?:\[[^\]]+\])?\s*([A-Za-z_]\w*)", text, re.M)
    if not names:
        sys.exit(f"pin_table: no ports found in {path}")
    return set(names)


def list_table(headers, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [headers] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the pin tables of the abstract into a document.")
    parser.add_argument("--lef", required=True, help="the block's abstract")
    parser.add_argument("--document", required=True, help="the reStructuredText file with the pin table markers")
    parser.add_argument("--rtl", required=True, help="the RTL of the top module, whose ports the abstract must have")
    arguments = parser.parse_args()

    width, height, pins = read_abstract(arguments.lef)
    lines = [BEGIN, "", f".. Generated by 'make pin-table' (scripts/pin_table.py) from {arguments.lef}.", "   Do not edit.", ""]
    abstract_ports = {re.sub(r"\[\d+\]$", "", name) for name in pins}
    missing = sorted(rtl_ports(arguments.rtl) - abstract_ports)
    extra = sorted(abstract_ports - rtl_ports(arguments.rtl) - {"VDD", "VSS"})
    if missing or extra:
        text = "The abstract was written before the RTL last changed its ports."
        if missing:
            text += f" It lacks {', '.join(f'``{name}``' for name in missing)}."
        if extra:
            text += f" It still has {', '.join(f'``{name}``' for name in extra)}."
        text += " Rebuild the layout and the hand-off views before you place the block."
        lines += textwrap.wrap(text, width=78, break_on_hyphens=False) + [""]
        print(f"pin_table: WARNING the abstract and the RTL differ in ports: missing {missing}, extra {extra}", flush=True)
    lines += list_table(["Edge", "Port", "Direction", "Bits", "Layer", "Position (um)"], signal_rows(width, height, pins))
    lines += textwrap.wrap("The supply pins are straps across the block. Each is given by its left edge in x, "
                           "and all span the y range shown.", width=78) + [""]
    lines += list_table(["Net", "Layer", "Straps", "Width (um)", "Pitch (um)", "Left edges (um)", "Extent in y (um)"],
                        supply_rows(pins))
    lines.append(END)

    document = open(arguments.document).read()
    pattern = re.compile(rf"^{re.escape(BEGIN)}$.*?^{re.escape(END)}$", re.M | re.S)
    if len(pattern.findall(document)) != 1:
        sys.exit(f"pin_table: {arguments.document} needs exactly one pair of '{BEGIN}' and '{END}' lines")
    document = pattern.sub(lambda match: "\n".join(lines), document)
    with open(arguments.document, "w") as handle:
        handle.write(document)
    count = sum(1 for pin in pins.values() if pin["use"] not in ("POWER", "GROUND"))
    print(f"pin_table: wrote {count} signal pins and the supply straps of {arguments.lef} into {arguments.document}",
          flush=True)


if __name__ == "__main__":
    main()
