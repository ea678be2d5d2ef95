#!/usr/bin/env python3
"""Repair buffers by cause.

Reads a flat netlist of the layout and the cells' LEF views, and counts the
buffers that layout repair added, by class and cause:

* hold buffers (instances named hold*), by the pin at the end of their chain
  (a scan input, a flop's data input, a macro pin, or a gate's input by cell);
* rebuffers (instances named rebuffer*), by the net that caused them, that is
  the net of the first driver above them that is no repair buffer, grouped by
  that driver's kind (register of a unit, port, gate of a unit).

It stops on a netlist line that it can't parse, on a cell without a LEF view,
and on a net with no driver or with two.
"""

import argparse
import collections
import gzip
import re
import sys


def fail(message):
    print(f"repair buffers: {message}", file=sys.stderr)
    sys.exit(1)


# Pin directions of every cell
def read_lef_directions(paths):
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            macro = None
            pin = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
BUS_BITS = re.compile(r"\\\S+|[\w$.]+(?:\[\d+\])?")


# Instances of the flat module, with their pins and nets
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("//"):
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout", "wire", "assign"):
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            fail(f"unparsed statement: {statement[:120]}")
        master, name, pins = match.groups()
        connections = {pin: net for pin, net in CONNECTION.findall(pins) if net}
        instances[name.lstrip("\\")] = (master, connections)
    ports = set()
    for declaration in re.findall(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?([\w]+)\s*;", body, re.M):
        ports.add(declaration[1])
    return instances, ports


# Instances of a DEF, with their pins and nets
def read_def(path):
    with open(path) as handle:
        text = handle.read()
    try:
        components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        nets = text[text.index("\nNETS"):text.index("END NETS")]
        pins = text[text.index("\nPINS"):text.index("END PINS")]
    except ValueError:
        fail(f"{path} lacks a COMPONENTS, PINS or NETS section")
    instances = {}
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components, re.M):
        instances[name.replace("\\", "")] = (master, {})
    ports = set(name for name in re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET", pins, re.M))
    for statement in nets.split(";")[:-1]:
        if re.fullmatch(r"\s*NETS\s+\d+\s*", statement):
            continue
        match = re.match(r"\s*(?:NETS \d+\s*)?-\s+(\S+)(.*)", statement, re.S)
        if not match:
            fail(f"unparsed net: {statement.strip()[:120]}")
        net = match.group(1).replace("\\", "")
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2).split("+")[0]):
            if inst == "PIN":
                continue
            inst = inst.replace("\\", "")
            if inst not in instances:
                fail(f"net {net} names no component {inst}")
            instances[inst][1][pin.replace("\\", "")] = net
    return instances, ports


def unit_of(name):
    return name.split(".")[0] if name.startswith("u_") else "top"


def is_register(master):
    return re.match(r"(SDF|DFF|DHL|DLL)", master) is not None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--top-nets", type=int, default=12)
    arguments = parser.parse_args()

    directions = read_lef_directions(arguments.lef)
    if arguments.netlist:
        instances, ports = read_netlist(arguments.netlist)
    else:
        instances, ports = read_def(arguments.def_file)
        # Fill, decap and tap cells have supply pins only
        instances = {name: cell for name, cell in instances.items() if cell[1]}

    # Drivers and loads of each net
    driver = {}
    loads = collections.defaultdict(list)
    for name, (master, connections) in instances.items():
        if master not in directions:
            fail(f"no LEF view of {master} ({name})")
        for pin, expression in connections.items():
            direction = directions[master].get(pin)
            nets = [expression]
            # A bus pin takes a concatenation, most significant bit first
            if direction is None and f"{pin}[0]" in directions[master]:
                direction = directions[master][f"{pin}[0]"]
                nets = BUS_BITS.findall(expression)
            if direction is None:
                fail(f"{master} has no pin {pin} ({name})")
            for net in nets:
                if direction == "OUTPUT":
                    if net in driver:
                        fail(f"net {net} has two drivers")
                    driver[net] = (name, pin)
                elif direction == "INPUT":
                    loads[net].append((name, pin))

    def is_repair(name):
        return name.startswith(("hold", "rebuffer"))

    # Hold buffers by the pin that ends their chain
    hold_ends = collections.Counter()
    hold_cells = collections.Counter()
    chain_lengths = collections.Counter()
    for name, (master, connections) in instances.items():
        if not name.startswith("hold"):
            continue
        hold_cells[master] += 1
        source_net = connections.get("A")
        source = driver.get(source_net)
        if source and source[0].startswith("hold"):
            continue
        # Walk down from the first buffer of a chain
        length = 0
        frontier = [name]
        ends = []
        while frontier:
            current = frontier.pop()
            length += 1
            output = instances[current][1]["Y"]
            for load, pin in loads.get(output, []):
                if load.startswith("hold"):
                    frontier.append(load)
                else:
                    ends.append((load, pin))
        chain_lengths[length] += 1
        for load, pin in ends:
            load_master = instances[load][0]
            if is_register(load_master):
                kind = f"{re.sub(r'x.*', '', load_master)} {pin}"
            elif not load_master.endswith(("_L", "_R", "_SL")):
                kind = f"macro {pin.split('[')[0]}"
            else:
                kind = f"{re.sub(r'_ASAP7.*', '', load_master)} input"
            hold_ends[kind] += 1
        if not ends:
            hold_ends["port or open"] += 1

    # Loads that a net reaches through repair buffers
    def fanout_of(net):
        count = 0
        frontier = [net]
        while frontier:
            for load, pin in loads.get(frontier.pop(), []):
                if is_repair(load) and "Y" in instances[load][1]:
                    frontier.append(instances[load][1]["Y"])
                else:
                    count += 1
        return count

    # Rebuffers by the net that caused them
    cause_fanouts = {}
    cause_nets = collections.Counter()
    cause_kinds = collections.Counter()
    for name, (master, connections) in instances.items():
        if not name.startswith("rebuffer"):
            continue
        net = connections.get("A")
        while True:
            source = driver.get(net)
            if source is None:
                kind = "input port" if net in ports else "undriven"
                break
            source_name = source[0]
            if is_repair(source_name) and "A" in instances[source_name][1]:
                net = instances[source_name][1]["A"]
                continue
            source_master = instances[source_name][0]
            if is_register(source_master):
                kind = f"register of {unit_of(source_name)}"
            elif source_master.startswith("TIE"):
                kind = "tie"
            else:
                kind = f"gate of {unit_of(source_name)}" if unit_of(source_name) != "top" else "gate with a flat name"
            break
        if net in ports or net.startswith("scan_enable"):
            kind = "scan_en tree" if "scan_en" in net else kind
        cause_nets[net] += 1
        cause_kinds[kind] += 1
        cause_fanouts[net] = fanout_of(net)

    # Report
    total_hold = sum(hold_cells.values())
    total_rebuffer = sum(cause_kinds.values())
    print(f"hold buffers\t{total_hold}")
    for master, count in hold_cells.most_common():
        print(f"hold cell\t{master}\t{count}")
    for kind, count in hold_ends.most_common():
        print(f"hold chain end\t{kind}\t{count}")
    for length, count in sorted(chain_lengths.items()):
        print(f"hold chain length\t{length}\t{count}")
    print(f"rebuffers\t{total_rebuffer}")
    for kind, count in cause_kinds.most_common():
        print(f"rebuffer cause\t{kind}\t{count}")
    bands = collections.Counter()
    band_nets = collections.Counter()
    for net, count in cause_nets.items():
        fanout = cause_fanouts[net]
        band = "fanout 1 to 3" if fanout < 4 else "fanout 4 to 15" if fanout < 16 else "fanout 16 to 63" if fanout < 64 else "fanout 64 and more"
        bands[band] += count
        band_nets[band] += 1
    for band, count in sorted(bands.items()):
        print(f"rebuffer band\t{band}\t{count}\t{band_nets[band]} nets")
    for net, count in cause_nets.most_common(arguments.top_nets):
        source = driver.get(net)
        print(f"rebuffer net\t{net}\t{count}\t{source[0] if source else 'port'}")


if __name__ == "__main__":
    main()
