#!/usr/bin/env python3
"""Register names for the equivalence proof"""

# A spare flop that holds an RTL register keeps its spare's name in the
# layout. The proof pairs registers by the names of the synthesis stages, so
# its copy of the netlist takes the stage's name of each listed register. The
# proof treats registers as free, so a wrong name can slow it but not make it
# pass.

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Rename the listed cells of a netlist after the registers they hold.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True, help="netlist of the synthesis stages")
    parser.add_argument("--names", required=True, help="table of instance and RTL register, tab-separated")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    pairs = []
    with open(arguments.names) as table:
        lines = [line.rstrip("\n") for line in table if line.strip() and not line.startswith("#")]
    if not lines or lines[0].split("\t") != ["instance", "register"]:
        sys.exit(f"rename_registers: {arguments.names} lacks the header 'instance register'")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 2:
            sys.exit(f"rename_registers: unparsed line in {arguments.names}: {line}")
        pairs.append(fields)
    if not pairs:
        sys.exit(f"rename_registers: {arguments.names} lists no register")

    stages = open(arguments.stages).read()
    text = open(arguments.netlist).read()
    for instance, register in pairs:
        names = sorted(set(re.findall(r"\\(" + re.escape(register) + r"\$\S*)\s", stages)))
        if len(names) != 1:
            sys.exit(f"rename_registers: {register} names {len(names)} cells in {arguments.stages}")
        text, count = re.subn(r"(?<=\s)" + re.escape(instance) + r"(?=\s+\()", "\\\\" + names[0].replace("\\", "\\\\") + " ", text)
        if count != 1:
            sys.exit(f"rename_registers: {instance} is {count} cells of {arguments.netlist}")
        print(f"rename_registers: {instance} takes the name {names[0]}")
    with open(arguments.output, "w") as output:
        output.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
