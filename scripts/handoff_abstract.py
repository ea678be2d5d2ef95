#!/usr/bin/env python3
"""BMRX abstract obstructions"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Give the block's abstract whole-area obstructions on the named layers.")
    parser.add_argument("--input", required=True, help="the abstract that write_abstract_lef wrote")
    parser.add_argument("--output", required=True, help="the abstract to hand over")
    parser.add_argument("--obstruct", required=True, help="layers to block over the whole block, such as 'M1 M2'")
    parser.add_argument("--supply-layer", required=True, help="the layer of the VDD and VSS pins")
    arguments = parser.parse_args()
    text = open(arguments.input).read()

    # Find the outline and the supply pins
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        sys.exit(f"handoff_abstract: {arguments.input} has no SIZE")
    for net in ("VDD", "VSS"):
        pin = re.search(rf"^\s*PIN {net}\n(.*?)^\s*END {net}", text, re.M | re.S)
        if not pin or set(re.findall(r"LAYER (\S+) ;", pin.group(1))) != {arguments.supply_layer}:
            sys.exit(f"handoff_abstract: the {net} pin is not on {arguments.supply_layer} alone")

    # Replace the obstructions
    # The writer blocks every occupied layer, implants and the supply layer included, which would bar the chip's straps from the supply pins.
    width, height = size.group(1), size.group(2)
    lines = ["  OBS"]
    for layer in arguments.obstruct.split():
        lines += [f"    LAYER {layer} ;", f"     RECT  0 0 {width} {height} ;"]
    lines.append("  END")
    text, count = re.subn(r"^  OBS\n.*?^  END\n", "\n".join(lines) + "\n", text, flags=re.M | re.S)
    if count != 1:
        sys.exit(f"handoff_abstract: {arguments.input} has {count} OBS sections, expected 1")
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"handoff_abstract: wrote {arguments.output}, obstructions on {arguments.obstruct}", flush=True)


if __name__ == "__main__":
    main()
