"""Unit synthesis figures, whole and by part."""

import argparse
import pathlib
import re
import sys


def figures(folder):
    """Cells, area, registers and slacks of one synthesis."""
    results = folder / "results.txt"
    if not results.is_file():
        sys.exit(f"unit report: no results in {folder}")
    text = results.read_text()
    found = {}
    for key in ("cells", "registers", "area", "worst slack"):
        match = re.search(rf"^{key} (-?[0-9.]+)$", text, re.MULTILINE)
        if not match:
            sys.exit(f"unit report: no {key} in {results}")
        found[key] = float(match.group(1))
    estimate = (folder / "estimate.txt").read_text()
    slacks = [float(value) for value in re.findall(r", slack (-?[0-9.]+)$", estimate, re.MULTILINE)]
    if not slacks:
        sys.exit(f"unit report: no path in {folder / 'estimate.txt'}")
    found["estimate slack"] = min(slacks)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--unit", required=True)
    parser.add_argument("--folder", required=True, type=pathlib.Path)
    parser.add_argument("--parts", type=pathlib.Path)
    arguments = parser.parse_args()

    whole = figures(arguments.folder / "whole")
    print(f"unit {arguments.unit}")
    print(f"{'part':<22} {'cells':>8} {'area um2':>10} {'registers':>10} {'worst slack':>12} {'estimate slack':>15}")
    print(f"{'whole unit':<22} {whole['cells']:>8.0f} {whole['area']:>10.1f} {whole['registers']:>10.0f}"
          f" {whole['worst slack']:>12.1f} {whole['estimate slack']:>15.1f}")
    if arguments.parts:
        patches = sorted(arguments.parts.glob("*.patch"))
        if not patches:
            sys.exit(f"unit report: no patch in {arguments.parts}")
        print("Each part is the whole unit less a copy with a cheap stand-in for that part.")
        for patch in patches:
            part = figures(arguments.folder / patch.stem)
            if part["registers"] != whole["registers"]:
                sys.exit(f"unit report: the stand-in {patch.stem} changes the registers")
            print(f"{patch.stem:<22} {whole['cells'] - part['cells']:>8.0f} {whole['area'] - part['area']:>10.1f}")


main()
