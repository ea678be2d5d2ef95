#!/usr/bin/env python3
"""BMRX hand-off check top"""

import argparse
import re
import sys

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;")


def main():
    parser = argparse.ArgumentParser(description="Write a top that holds the block once, with the block's ports.")
    parser.add_argument("--netlist", required=True, help="the block's netlist, whose module bmrx gives the ports")
    parser.add_argument("--output", required=True, help="the Verilog file to write")
    arguments = parser.parse_args()

    # Take the port declarations of module bmrx
    declarations = []
    inside = False
    with open(arguments.netlist) as handle:
        for line in handle:
            if line.startswith("module bmrx"):
                inside = True
                continue
            if not inside:
                continue
            match = DECLARATION.match(line)
            if match:
                declarations.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
            elif re.match(r"^\s*(wire|[A-Za-z0-9_]+\s+\\?\S+\s*\()", line):
                break
    if not declarations:
        sys.exit(f"handoff_top: no port declarations of module bmrx in {arguments.netlist}")

    names = [name for _, _, name in declarations]
    lines = ["// BMRX hand-off check top, written by scripts/handoff_top.py", ""]
    lines.append(f"module bmrx_top ({', '.join(names)});")
    for direction, width, name in declarations:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    lines.append("")
    lines.append("  bmrx u_bmrx (")
    lines.append(",\n".join(f"    .{name}({name})" for name in names))
    lines.append("  );")
    lines.append("endmodule")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"handoff_top: wrote {arguments.output} with {len(names)} ports", flush=True)


if __name__ == "__main__":
    main()
