# Release 2.2 design description

import argparse
import json
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def main():
    parser = argparse.ArgumentParser(description="Write the design description of a patched source copy, with the "
                                     "RTL, bench and cases of the copy and every other path as in the repository.")
    parser.add_argument("--source", required=True, help="patched copy, relative to the repository root")
    parser.add_argument("--output", required=True, help="design description to write")
    arguments = parser.parse_args()
    source = os.path.normpath(arguments.source)

    with open(os.path.join(ROOT, source, "design.json")) as handle:
        design = json.load(handle)

    # Move the copy's own files under its folder
    def moved(path):
        inside = os.path.join(source, path)
        if not os.path.exists(os.path.join(ROOT, inside)):
            raise SystemExit(f"track_hold_design: {inside} does not exist")
        return inside

    bench = design["bench"]
    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    design["model"] = moved(design["model"])

    # The bench opens its cases relative to the repository root, where it runs.
    if len(bench["data"]) != 1:
        raise SystemExit(f"track_hold_design: the bench names {len(bench['data'])} data folders, not one")
    defines = bench.get("defines") or {}
    defines["CASE_FOLDER"] = json.dumps(bench["data"][0])
    bench["defines"] = defines

    design = {"generated_by": f"scripts/track_hold_design.py --source {source}", **design}
    text = json.dumps(design, indent=2) + "\n"
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"track_hold_design: wrote {arguments.output} for {len(design['files'])} RTL files and "
          f"{len(bench['plusargs'])} bench runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
