#!/usr/bin/env python3
"""BMRX utilization and threshold voltage check"""

import argparse
import os
import re
import sys
from collections import Counter

# Fill and decap cells count neither as cells nor towards utilization.
FILL_PATTERN = re.compile(r"^(FILLER|DECAP)")
TAP_PATTERN = re.compile(r"^TAPCELL")
SLVT_PATTERN = re.compile(r"_SL$")


class Checker:
    """Counts and prints the results of the checks."""

    def __init__(self):
        self.failures = 0
        self.passes = 0

    def item(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'}  {name}: {detail}", flush=True)
        if good:
            self.passes += 1
        else:
            self.failures += 1


def setting(name):
    """Read one flow setting from the environment that make exports."""
    value = os.environ.get(name, "").strip()
    if not value:
        sys.exit(f"check_cells: the setting {name} is missing; run it through 'make check-cells'")
    return value


def read_sizes(paths):
    """Read the size and class of each cell of the LEFs."""
    sizes = {}
    name = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    sizes[name] = [0.0, 0.0, ""]
                elif name and words[0] == "SIZE":
                    sizes[name][0] = float(words[1])
                    sizes[name][1] = float(words[3])
                elif name and words[0] == "CLASS" and not sizes[name][2]:
                    sizes[name][2] = words[1].rstrip(";")
                elif name and words[0] == "END" and words[1:2] == [name]:
                    name = None
    return sizes


def read_components(path):
    """Read the die and the master of each component of a DEF."""
    units = 1000
    die = None
    masters = Counter()
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die = [int(number) / units for number in re.findall(r"-?\d+", line)]
                elif line.startswith("COMPONENTS"):
                    inside = True
            elif line.startswith("END COMPONENTS"):
                break
            else:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    masters[match.group(1)] += 1
    if die is None or not masters:
        sys.exit(f"check_cells: {path} has no DIEAREA or no COMPONENTS")
    return die, masters


def main():
    parser = argparse.ArgumentParser(description="Check utilization and the SLVT share of a BMRX layout.")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the layout")
    arguments = parser.parse_args()
    checker = Checker()

    print(f"check_cells: reading {arguments.def_path}", flush=True)
    sizes = read_sizes(setting("TECH_LEF").split() + setting("SC_LEF").split() + setting("ADDITIONAL_LEFS").split())
    die, masters = read_components(arguments.def_path)
    margin = float(setting("CORE_MARGIN"))
    core_area = (die[2] - die[0] - 2 * margin) * (die[3] - die[1] - 2 * margin)

    unknown = sorted(master for master in masters if master not in sizes)
    checker.item("cells known", not unknown, f"{len(masters)} masters in the LEFs" if not unknown else f"unknown: {', '.join(unknown[:5])}")

    # Utilization of cells, taps and macros over the core
    area = 0.0
    cells = 0
    slvt = 0
    fill = 0
    for master, count in masters.items():
        if master not in sizes:
            continue
        width, height, kind = sizes[master]
        if FILL_PATTERN.match(master):
            fill += count
            continue
        area += width * height * count
        if kind == "BLOCK" or TAP_PATTERN.match(master):
            continue
        cells += count
        if SLVT_PATTERN.search(master):
            slvt += count
    utilization = 100.0 * area / core_area
    planned = float(setting("CORE_UTILIZATION"))
    allowance = float(setting("UTILIZATION_ALLOWANCE"))
    checker.item("utilization", utilization <= planned + allowance,
                 f"{utilization:.1f}% of the core of {core_area:.0f} um2 (cells, taps and macros, no fill), "
                 f"planned {planned:.0f}% for the synthesized netlist, allowed {planned + allowance:.1f}%")

    # SLVT share of the logic cells
    limit = float(setting("SLVT_SHARE_LIMIT"))
    share = 100.0 * slvt / cells if cells else 100.0
    checker.item("SLVT share", cells > 0 and share <= limit,
                 f"{slvt} of {cells} cells ({share:.1f}%), limit {limit:.0f}%; {fill} fill and decap cells left out")

    print(f"check_cells: {checker.passes} passed, {checker.failures} failed", flush=True)
    sys.exit(1 if checker.failures else 0)


if __name__ == "__main__":
    main()
