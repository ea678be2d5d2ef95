#!/usr/bin/env python3
"""BMRX timing model against flat timing"""

import argparse
import sys

FIGURES = ["setup_ps", "hold_ps", "arrival_max_ps", "arrival_min_ps"]


def read_table(path):
    """Read one read-back table into {port: {figure: ps}}."""
    rows = {}
    columns = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if columns is None:
                if fields != ["port"] + FIGURES:
                    sys.exit(f"handoff_compare: {path} line {number}: unexpected header")
                columns = fields
                continue
            if len(fields) != len(columns):
                sys.exit(f"handoff_compare: {path} line {number}: {len(fields)} fields, expected {len(columns)}")
            values = {}
            for figure, text in zip(FIGURES, fields[1:]):
                if text == "-":
                    continue
                try:
                    values[figure] = float(text)
                except ValueError:
                    sys.exit(f"handoff_compare: {path} line {number}: {figure} of {fields[0]} is '{text}'")
            rows[fields[0]] = values
    if not rows:
        sys.exit(f"handoff_compare: {path} has no ports")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Compare the macro's port timing with the flat netlist's.")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--flat", required=True, help="read-back table of the netlist with its SPEF")
    parser.add_argument("--macro", required=True, help="read-back table of the abstract and timing model")
    arguments = parser.parse_args()
    flat = read_table(arguments.flat)
    macro = read_table(arguments.macro)
    if set(flat) != set(macro):
        sys.exit(f"handoff_compare: the views differ in ports: {sorted(set(flat) ^ set(macro))}")

    # Compare each figure over each group of ports
    groups = {"lane inputs": [port for port in flat if port.startswith("lane")],
              "dec outputs": [port for port in flat if port.startswith("dec_")]}
    print(f"handoff_compare: {arguments.corner}, macro minus flat over {len(flat)} ports")
    print(f"{'group':<12} {'figure':<15} {'flat worst':>10} {'macro worst':>11} {'difference min':>14} {'max':>7}  worst port")
    for group, ports in groups.items():
        for figure in FIGURES:
            pairs = [(port, flat[port][figure], macro[port][figure]) for port in ports
                     if figure in flat[port] or figure in macro[port]]
            if not pairs:
                continue
            worst = min if figure in ("setup_ps", "hold_ps", "arrival_min_ps") else max
            flat_worst = worst(pairs, key=lambda pair: pair[1])
            macro_worst = worst(pairs, key=lambda pair: pair[2])
            differences = [pair[2] - pair[1] for pair in pairs]
            print(f"{group:<12} {figure:<15} {flat_worst[1]:>10.1f} {macro_worst[2]:>11.1f} "
                  f"{min(differences):>14.1f} {max(differences):>7.1f}  {flat_worst[0]} / {macro_worst[0]}")


if __name__ == "__main__":
    main()
