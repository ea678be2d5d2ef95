#!/usr/bin/env python3
"""Placed cells and cell area by unit and kind.

Reads a DEF of the layout and the cells' LEF views. A cell takes its unit from
its name (u_stats, u_burst and so on). Synthesized and repair cells with a
flat name take the unit of most of their netlist neighbours, one ring of cells
at a time, as the layout picture does, so the unit figures are approximate.
Cells are also counted by kind: repair buffers (hold and rebuffer), clock
tree, ports, taps, spares and the rest. Fill, decap and macros are left out,
as in the sign-off's placed cell count.

Prints tab-separated rows. It stops on a missing section or a cell without a
LEF size.
"""

import argparse
import collections
import gzip
import re
import sys

UNITS = [("u_slice", "slices"), ("u_hub", "hub"), ("u_stats", "stats"), ("u_burst", "burst"),
         ("u_lane", "lanes"), ("u_align", "lanes"), ("u_out", "out")]


def fail(message):
    print(f"area report: {message}", file=sys.stderr)
    sys.exit(1)


# Cell sizes in square microns
def read_sizes(paths):
    sizes = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            macro = None
            for line in handle:
                words = line.split()
                if len(words) > 1 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
                    macro = None
    return sizes


def unit_of(name):
    for prefix, unit in UNITS:
        if name.startswith(prefix) and name[len(prefix):len(prefix) + 1] in "0123456789.":
            return unit
    return None


def kind_of(name, master):
    if name.startswith("hold"):
        return "hold buffer"
    if name.startswith("rebuffer"):
        return "rebuffer"
    if name.startswith("spare_"):
        return "spare"
    if master.startswith("TAPCELL"):
        return "tap"
    if name.startswith(("clkbuf", "clock_")) or master.startswith("ICG"):
        return "clock tree and gates"
    if name.startswith(("input", "output", "scan_enable_port")):
        return "port buffer"
    if re.match(r"(SDF|DFF)", master):
        return "register"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    with open(arguments.def_file) as handle:
        text = handle.read()
    try:
        components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        nets = text[text.index("\nNETS"):text.index("END NETS")]
    except ValueError:
        fail(f"{arguments.def_file} lacks a COMPONENTS or NETS section")

    cells = {}
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components, re.M):
        if master.startswith(("FILLER", "DECAP", "fakeram")):
            continue
        if master not in sizes:
            fail(f"no LEF size of {master}")
        cells[name.replace("\\", "")] = master

    # Units by name, then by neighbours
    labels = {name: unit_of(name) for name in cells if unit_of(name)}
    neighbours = collections.defaultdict(list)
    for statement in nets.split(";"):
        members = [inst.replace("\\", "") for inst, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])]
        members = [member for member in members if member in cells]
        for member in members:
            if member not in labels:
                neighbours[member].extend(members)
    frontier = set(neighbours)
    while frontier:
        assigned = {}
        for name in frontier:
            votes = collections.Counter(labels[other] for other in neighbours[name] if other in labels)
            if votes:
                assigned[name] = votes.most_common(1)[0][0]
        if not assigned:
            break
        labels.update(assigned)
        frontier = {other for name in assigned for other in neighbours[name]
                    if other in neighbours and other not in labels}

    count = collections.Counter()
    area = collections.Counter()
    for name, master in cells.items():
        keys = [("unit", labels.get(name, "top")), ("kind", kind_of(name, master)), ("all", "placed")]
        # The sign-off's placed cells and cell area leave the taps out
        if not master.startswith("TAPCELL"):
            keys.append(("all", "placed without taps"))
        for key in keys:
            count[key] += 1
            area[key] += sizes[master]
    for key in sorted(count):
        print(f"{key[0]}\t{key[1]}\t{count[key]}\t{area[key]:.1f}")


if __name__ == "__main__":
    main()
