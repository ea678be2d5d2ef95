"""Port removal from a netlist."""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--port", required=True)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--output", required=True, type=pathlib.Path)
    args = parser.parse_args()
    text = args.netlist.read_text()

    # Drop the port from the module header
    header_end = text.index(");")
    header = text[:header_end]
    header, dropped = re.subn(rf",\s*{re.escape(args.port)}\b(?=\s*$)|\b{re.escape(args.port)}\s*,", "", header, count=1)
    if dropped != 1:
        sys.exit(f"remove_port: {args.port} is not in the port list of {args.netlist}")

    # Keep its driver on a wire of the same width
    body, declared = re.subn(rf"^(\s*)output(\s+\[[^\]]*\])?\s+{re.escape(args.port)};",
                             rf"\1wire\2 {args.port};", text[header_end:], count=1, flags=re.M)
    if declared != 1:
        sys.exit(f"remove_port: {args.port} has no output declaration in {args.netlist}")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(header + body)
    print(f"remove_port: {args.port} is a wire in {args.output}")


if __name__ == "__main__":
    main()
