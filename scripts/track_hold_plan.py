#!/usr/bin/env python3
"""Release 2.2 ECO plan"""

# The plan finds, on release 2.1's routed layout, the nets and pins that the
# TRACK_HOLD change cuts and taps, and the spare cells that build its logic.
# Nets are found by their logic function, computed from the netlist by
# random simulation over the register outputs, and pins by their place in the
# cones of named registers. It writes the router's edit script and the tables
# of used spares and changed pins.

import argparse
import collections
import gzip
import math
import random
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK", "IQ", "IQN"}
LAYERS = {"M1": 1, "M2": 2, "M3": 3, "M4": 4, "M5": 5, "M6": 6, "M7": 7, "M8": 8, "M9": 9}
PATTERNS = 2048
MASK = (1 << PATTERNS) - 1


class PlanError(Exception):
    pass


# Netlist, library functions and cell views

def read_netlist(path):
    text = open(path).read()
    body = text.split("endmodule")[0]
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        master, name, connections = match.group(1), match.group(2), match.group(3)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\((\\\S+ |[^()]*?)\)", connections):
            pins[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        instances[name.lstrip("\\")] = (master, pins)
    if not instances:
        raise PlanError(f"no instances in {path}")
    return instances


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as library:
            for line in library:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {"size": None, "pins": {}}
                elif words[0] == "SIZE" and macro:
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    macros[macro]["pins"][pin] = []
                elif words[0] == "LAYER" and pin:
                    layer = words[1]
                elif words[0] == "RECT" and pin and layer == "M1":
                    macros[macro]["pins"][pin].append(tuple(float(x) for x in words[1:5]))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


# Placement and routing of the start layout

def read_def(path):
    components = {}
    nets = {}
    section = None
    current = None
    with open(path) as layout:
        for line in layout:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if section == "components":
                match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \) (\S+)", stripped)
                if match:
                    components[match.group(1).replace("\\", "")] = (
                        match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
            elif section == "nets":
                if stripped.startswith("- "):
                    current = stripped.split()[1].replace("\\", "")
                    nets[current] = {"pins": [], "statements": []}
                    header = stripped.split("+")[0]
                    for pin in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", header):
                        nets[current]["pins"].append((pin.group(1).replace("\\", ""), pin.group(2)))
                    route = re.search(r"\+ ROUTED\s+(.*)", stripped)
                    if route:
                        nets[current]["statements"].append(route.group(1).rstrip(" ;"))
                elif current and stripped.startswith("NEW "):
                    nets[current]["statements"].append(stripped[4:].rstrip(" ;"))
                elif current and (stripped.startswith("+ ROUTED ") or stripped.startswith("+ FIXED ")):
                    nets[current]["statements"].append(stripped.split(None, 2)[2].rstrip(" ;"))
                elif current and stripped.startswith("+ "):
                    pass
                elif current and stripped.startswith("("):
                    for pin in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", stripped):
                        nets[current]["pins"].append((pin.group(1).replace("\\", ""), pin.group(2)))
    if not components or not nets:
        raise PlanError(f"{path} has no components or no nets")
    return components, nets


def parse_statement(text):
    """One routing statement: a wire, a via or a patch, in database units."""
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    layer = words[0]
    points = []
    via = rect = None
    index = 1
    while index < len(words):
        if words[index] == "(":
            values = []
            index += 1
            while words[index] != ")":
                values.append(words[index])
                index += 1
            x, y = values[0], values[1]
            if points:
                x = points[-1][0] if x == "*" else int(x)
                y = points[-1][1] if y == "*" else int(y)
            else:
                x, y = int(x), int(y)
            points.append((x, y))
        elif words[index] == "RECT":
            values = [int(v) for v in words[index + 2:index + 6]]
            rect = tuple(values)
            index += 6
        elif words[index].startswith("VIA"):
            via = words[index]
        elif words[index] not in ("TAPER",):
            raise PlanError(f"unparsed routing word {words[index]} in '{text}'")
        index += 1
    return {"layer": layer, "points": points, "via": via, "rect": rect, "text": text}


def net_graph(statements):
    """Nodes are (level, x, y); edges carry the statement that draws them."""
    parsed = [parse_statement(text) for text in statements]
    points = collections.defaultdict(set)
    for item in parsed:
        level = LAYERS[item["layer"]]
        for point in item["points"]:
            points[level].add(point)
        if item["via"]:
            top = int(item["via"][4])
            points[top].add(item["points"][-1])
    adjacency = collections.defaultdict(set)
    edges = collections.defaultdict(list)
    for number, item in enumerate(parsed):
        level = LAYERS[item["layer"]]
        if item["via"]:
            point = item["points"][-1]
            top = int(item["via"][4])
            low, high = (level,) + point, (top,) + point
            adjacency[low].add(high)
            adjacency[high].add(low)
            edges[frozenset((low, high))].append(number)
        for first, second in zip(item["points"], item["points"][1:]):
            inside = sorted(p for p in points[level]
                            if (first[0] == second[0] == p[0] and min(first[1], second[1]) <= p[1] <= max(first[1], second[1]))
                            or (first[1] == second[1] == p[1] and min(first[0], second[0]) <= p[0] <= max(first[0], second[0])))
            for a, b in zip(inside, inside[1:]):
                u, v = (level,) + a, (level,) + b
                adjacency[u].add(v)
                adjacency[v].add(u)
                edges[frozenset((u, v))].append(number)
    return parsed, adjacency, edges


def pin_rectangles(components, macros, instance, pin):
    master, x, y, orient = components[instance]
    width, height = macros[master]["size"]
    rectangles = []
    for x1, y1, x2, y2 in macros[master]["pins"][pin]:
        if orient == "N":
            r = (x1, y1, x2, y2)
        elif orient == "S":
            r = (width - x2, height - y2, width - x1, height - y1)
        elif orient == "FN":
            r = (width - x2, y1, width - x1, y2)
        elif orient == "FS":
            r = (x1, height - y2, x2, height - y1)
        else:
            raise PlanError(f"orientation {orient} of {instance}")
        rectangles.append((x + round(r[0] * 1000), y + round(r[1] * 1000), x + round(r[2] * 1000), y + round(r[3] * 1000)))
    return rectangles


def nodes_on_pin(adjacency, rectangles):
    """Wire nodes on M1 inside the pin, with the M2 nodes of their vias."""
    found = set()
    for node in adjacency:
        if node[0] != 1:
            continue
        for x1, y1, x2, y2 in rectangles:
            if x1 - 10 <= node[1] <= x2 + 10 and y1 - 10 <= node[2] <= y2 + 10:
                found.add(node)
                found.update(n for n in adjacency[node] if n[0] == 2 and n[1:] == node[1:])
    return sorted(found)


def stub_of(net, components, macros, instance, pin):
    """The wire from a pin to the first branch or other pin of its net."""
    parsed, adjacency, edges = net_graph(net["statements"])
    start = nodes_on_pin(adjacency, pin_rectangles(components, macros, instance, pin))
    if not start:
        raise PlanError(f"no wire reaches {instance}/{pin}")
    others = set()
    for other_instance, other_pin in net["pins"]:
        if (other_instance, other_pin) == (instance, pin) or other_instance == "PIN":
            continue
        if components.get(other_instance, ("",))[0] not in macros:
            continue
        others.update(nodes_on_pin(adjacency, pin_rectangles(components, macros, other_instance, other_pin)))
    seen = set(start)
    stub_edges = set()
    for a in start:
        for b in start:
            if frozenset((a, b)) in edges:
                stub_edges.add(frozenset((a, b)))
    # A pin that its net passes over loses only its via.
    for node in start:
        outside = [n for n in adjacency[node] if n not in start]
        if node[0] >= 2 and len(outside) >= 2:
            return parsed, edges, stub_edges, set(start), node
    frontier = list(start)
    ends = []
    while frontier:
        node = frontier.pop()
        for neighbour in adjacency[node]:
            if neighbour in seen:
                continue
            stub_edges.add(frozenset((node, neighbour)))
            seen.add(neighbour)
            if len(adjacency[neighbour]) >= 3 or neighbour in others:
                ends.append(neighbour)
            else:
                frontier.append(neighbour)
    if len(ends) != 1:
        raise PlanError(f"the stub of {instance}/{pin} ends at {len(ends)} branches")
    return parsed, edges, stub_edges, set(start), ends[0]


def kept_statements(parsed, edges, stub_edges, start_nodes):
    """The net's routing with the stub taken out, statement by statement."""
    kept = []
    removed = []
    stub_nodes = {node for edge in stub_edges for node in edge}
    for number, item in enumerate(parsed):
        level = LAYERS[item["layer"]]
        if item["via"]:
            point = item["points"][-1]
            edge = frozenset(((level,) + point, (int(item["via"][4]),) + point))
            (removed if edge in stub_edges else kept).append(item)
            continue
        if len(item["points"]) == 1:
            node = (level,) + item["points"][0]
            gone = node in start_nodes or (node in stub_nodes and all(
                other in stub_nodes for edge in stub_edges if node in edge for other in edge))
            (removed if gone else kept).append(item)
            continue
        pieces = [e for e, numbers in edges.items() if number in numbers and len({n[0] for n in e}) == 1]
        remaining = [e for e in pieces if e not in stub_edges]
        if len(remaining) == len(pieces):
            kept.append(item)
        elif not remaining:
            removed.append(item)
        else:
            coordinates = sorted({tuple(node[1:]) for edge in remaining for node in edge})
            if len(remaining) != len(coordinates) - 1:
                raise PlanError(f"the stub cuts '{item['text']}' in the middle")
            text = f"{item['layer']} ( {coordinates[0][0]} {coordinates[0][1]} ) ( {coordinates[-1][0]} {coordinates[-1][1]} )"
            kept.append({"layer": item["layer"], "points": [coordinates[0], coordinates[-1]], "via": None,
                         "rect": None, "text": text})
            removed.append({"layer": item["layer"], "points": item["points"], "via": None, "rect": None,
                            "text": item["text"] + " (part)"})
    return kept, removed


# Random simulation of the logic

def simulate(instances, functions, forced, seed):
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, master, pin)
    generator = random.Random(seed)
    values = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                continue
            if master.startswith("TIEHI"):
                values[net] = MASK
            elif master.startswith("TIELO"):
                values[net] = 0
            elif sequential(master):
                values[net] = generator.getrandbits(PATTERNS)
    values.update(forced)
    compiled = {}
    for net in list(drivers):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            if top not in drivers:
                values[top] = generator.getrandbits(PATTERNS)
                stack.pop()
                continue
            name, master, pin = drivers[top]
            inputs = {p: n for p, n in instances[name][1].items() if p not in OUTPUT_PINS}
            missing = [n for n in inputs.values() if n not in values]
            if missing:
                stack.extend(missing)
                continue
            expression = functions[master][pin]
            if expression not in compiled:
                compiled[expression] = compile("(" + expression.replace("!", " ~").replace("*", "&").replace("+", "|") + ")",
                                               "<function>", "eval")
            values[top] = eval(compiled[expression], {}, {p: values[n] for p, n in inputs.items()}) & MASK
            stack.pop()
    return values, drivers


def sequential(master):
    return master.startswith(("DFF", "SDF", "ICG", "fakeram", "DHL", "DLL"))


# The plan

def main():
    parser = argparse.ArgumentParser(description="Plan the TRACK_HOLD change on release 2.1's routed layout.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clocks", required=True, help="clock report of the start layout, slow corner")
    parser.add_argument("--edits", required=True, help="router script of the edits")
    parser.add_argument("--spares", required=True, help="table of used spares")
    parser.add_argument("--pins", required=True, help="table of cut and tapped pins")
    parser.add_argument("--registers", required=True, help="table of the spare flops and the RTL registers that they hold")
    arguments = parser.parse_args()

    instances = read_netlist(arguments.netlist)
    functions = read_functions(arguments.liberty)
    macros = read_lef(arguments.lef)
    components, nets = read_def(arguments.def_path)
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append((name, pin))

    def register(name):
        matches = [n for n in instances if n.startswith(name + "$") or n == name]
        if len(matches) != 1:
            raise PlanError(f"register {name} matches {len(matches)} cells")
        return matches[0]

    def output(name):
        return instances[register(name)][1]["QN"]

    # Functions with the core reset released
    reset_register = register("core_reset_third_stage")
    reset_net = instances[reset_register][1]["QN"]
    values, drivers = simulate(instances, functions, {reset_net: 0}, 1)
    # The same register values with the reset free: a tap must give the same
    # value in both, unless it is the reset itself.
    free, _ = simulate(instances, functions, {}, 1)

    def inverse(value):
        return ~value & MASK

    argument = {bit: inverse(values[output(f"u_burst.packet_argument[{bit}]")]) for bit in range(8, 16)}
    header = {bit: inverse(values[output(f"u_burst.main_word[{bit}]")]) for bit in range(8, 16)}
    run_parity = instances[register("u_burst.run_parity")][1]
    signals = {
        "argument_8": argument[8], "argument_8_low": inverse(argument[8]),
        "argument_9": argument[9], "argument_9_low": inverse(argument[9]),
        "argument_10_low": inverse(argument[10]), "argument_11_low": inverse(argument[11]),
        "argument_12_low": inverse(argument[12]), "argument_13_low": inverse(argument[13]),
        "argument_14_15_low": inverse(argument[14]) & inverse(argument[15]),
        "word_data_0": inverse(values[output("u_burst.main_word[0]")]),
        "core_reset": (values[reset_net], free[reset_net]),
        "swap": values[run_parity["D"]] ^ inverse(values[run_parity["QN"]]),
        "tag_preamble_low": values[output("u_burst.tag_preamble")],
    }
    for name, value in list(signals.items()):
        if not isinstance(value, tuple):
            signals[name] = (value, value)
    return plan(arguments, instances, functions, macros, components, nets, loads, values, free, drivers, signals,
                argument, header, register, output, inverse)



# Spare groups and their cells, in the order of SPARE_CELLS
def spare_groups(components):
    groups = {}
    for name, (master, x, y, orient) in components.items():
        match = re.match(r"^(spare_\d+_\d+)_([a-z_]+?\d+)$", name)
        if match:
            groups.setdefault(match.group(1), {})[match.group(2)] = name
    return groups


def nearest_group(groups, components, point, taken):
    best = None
    for group, cells in sorted(groups.items()):
        if group in taken:
            continue
        x, y = components[cells["flop0"]][1:3]
        distance = math.hypot(x - point[0], y - point[1])
        if best is None or distance < best[0]:
            best = (distance, group)
    return best[1]


def route_points(net):
    """Points of a net's wiring on M1 to M4, in database units."""
    points = []
    for text in net["statements"]:
        item = parse_statement(text)
        if LAYERS[item["layer"]] > 4 or (item["via"] and int(item["via"][4]) > 4):
            continue
        first = item["points"][0]
        last = item["points"][-1]
        steps = max(1, int(abs(last[0] - first[0]) + abs(last[1] - first[1])) // 500)
        for step in range(steps + 1):
            points.append((first[0] + (last[0] - first[0]) * step // steps, first[1] + (last[1] - first[1]) * step // steps))
    return points


def plan(arguments, instances, functions, macros, components, nets, loads, values, free, drivers, signals,
         argument, header, register, output, inverse):
    def position(instance):
        master, x, y, orient = components[instance]
        return (x, y)

    def cone(net, depth):
        found = set()
        frontier = [net]
        for _ in range(depth):
            following = []
            for item in frontier:
                if item in found or item not in drivers:
                    continue
                found.add(item)
                name, master, pin = drivers[item]
                if sequential(master):
                    continue
                following.extend(n for p, n in instances[name][1].items() if p not in OUTPUT_PINS)
            frontier = following
        return found

    # Cut 1: the parameter case's default branch, now number 4 alone
    at_least_four = 0
    for bit in range(10, 16):
        at_least_four |= argument[bit]
    minimum_cone = set()
    for name in instances:
        if name.startswith("u_burst.set_min_level_count["):
            minimum_cone |= cone(instances[name][1]["D"], 4)
    decode = [net for net in minimum_cone if values.get(net) == at_least_four]
    if len(decode) != 1:
        raise PlanError(f"{len(decode)} nets of the default branch decode")
    decode = decode[0]
    decode_driver, decode_master, _ = drivers[decode]
    if not decode_master.startswith("INV"):
        raise PlanError(f"the default branch decode comes from {decode_master}, not an inverter")
    enable_gates = [name for name, pin in loads[decode]]
    shared = None
    for name in enable_gates:
        inputs = {n for p, n in instances[name][1].items() if p not in OUTPUT_PINS and n != decode}
        shared = inputs if shared is None else shared & inputs
    # run_set_param is too rare for random values, so the reset nets are told
    # apart by the simulation with the reset free.
    free_reset = signals["core_reset"][1]
    run_set_param = [n for n in shared or () if free[n] not in (free_reset, inverse(free_reset))]
    if len(run_set_param) != 1:
        raise PlanError(f"{len(run_set_param)} candidates for run_set_param at {enable_gates}")
    signals["run_set_param"] = (values[run_set_param[0]], free[run_set_param[0]])

    # Cut 2: the header check of SET_PARAM, now numbers 0 to 5
    known_four = inverse(header[10]) | (inverse(header[9]) & inverse(header[8]))
    known_five = inverse(header[10]) | inverse(header[9])
    packet_cone = cone(instances[register("u_burst.in_packet")][1]["D"], 12)
    header_gates = [net for net in packet_cone if values.get(net) == known_four]
    if len(header_gates) != 1:
        raise PlanError(f"{len(header_gates)} nets of the SET_PARAM header check")
    header_gate = drivers[header_gates[0]][0]
    header_master = instances[header_gate][0]
    header_inputs = {p: n for p, n in instances[header_gate][1].items() if p not in OUTPUT_PINS}
    cut_pin = [p for p, n in header_inputs.items() if values[n] == inverse(header[8])]
    tap_net = [n for p, n in header_inputs.items() if values[n] == inverse(header[9])]
    if len(cut_pin) != 1 or len(set(tap_net)) != 1:
        raise PlanError(f"the header gate {header_gate} has no single bit 8 pin and bit 9 net")
    trial = {p: values[n] for p, n in header_inputs.items()}
    trial[cut_pin[0]] = values[tap_net[0]]
    expression = functions[header_master][drivers[header_gates[0]][2]]
    result = eval("(" + expression.replace("!", " ~").replace("*", "&").replace("+", "|") + ")", {}, trial) & MASK
    if result != known_five:
        raise PlanError(f"moving {header_gate}/{cut_pin[0]} to bit 9 does not give numbers 0 to 5")

    # Cut 3: the hub's entry of the stage 2 burst word tag
    tag_register = register("u_burst.tag_burst_word")
    flipped, _ = simulate(instances, functions, {instances[register("core_reset_third_stage")][1]["QN"]: 0,
                                                 instances[tag_register][1]["QN"]: inverse(values[instances[tag_register][1]["QN"]])}, 1)
    hub_register = register("u_hub.burst_word_tags[2]")
    hub_gate = drivers[instances[hub_register][1]["D"]][0]
    hub_pins = [p for p, n in instances[hub_gate][1].items() if p not in OUTPUT_PINS and flipped[n] != values[n]]
    if len(hub_pins) != 1:
        raise PlanError(f"{len(hub_pins)} pins of {hub_gate} follow tag_burst_word")
    hub_pin = hub_pins[0]
    hub_net = instances[hub_gate][1][hub_pin]
    signals["hub_word"] = (values[hub_net], free[hub_net])

    # Spare groups by the cells that they serve
    groups = spare_groups(components)
    taken = []
    set_group = nearest_group(groups, components, position(drivers[run_set_param[0]][0]), taken)
    taken.append(set_group)
    upper = [position(register(f"u_burst.packet_argument[{bit}]")) for bit in (11, 12, 13)]
    decode_group = nearest_group(groups, components, (sum(p[0] for p in upper) // 3, sum(p[1] for p in upper) // 3), taken)
    taken.append(decode_group)
    enable_group = nearest_group(groups, components, position(register("u_burst.tag_preamble")), taken)
    taken.append(enable_group)
    burst_group = nearest_group(groups, components, position(hub_gate), taken)
    taken.append(burst_group)

    def cell(group, kind):
        return groups[group][kind]

    # The logic, as spare pins on signals
    # A signal is a new net named here or an existing one found by its function.
    logic = [
        (decode_group, "nand0", "upper_low_pair", {"A": "argument_11_low", "B": "argument_12_low"}, "number 4 and 5 decode, bits 11 and 12"),
        (decode_group, "nand1", "upper_low_three", {"A": "argument_13_low", "B": "argument_14_15_low"}, "number 4 and 5 decode, bits 13 to 15"),
        (decode_group, "nor0", "upper_zero", {"A": "upper_low_pair", "B": "upper_low_three"}, "number 4 and 5 decode, bits 11 to 15 zero"),
        (decode_group, "nor1", "middle_four", {"A": "argument_9", "B": "argument_10_low"}, "number 4 and 5 decode, bits 10 and 9"),
        (set_group, "nand0", "four_or_five_low", {"A": "middle_four", "B": "upper_zero"}, "number 4 and 5 decode, bits 9 to 15"),
        (set_group, "nand1", "write_five_bit_low", {"A": "run_set_param", "B": "argument_8"}, "write enable of number 5, bit 8"),
        (enable_group, "nor0", "number_four", {"A": "argument_8", "B": "four_or_five_low"}, "number 4 decode"),
        (enable_group, "nor1", "write_five", {"A": "four_or_five_low", "B": "write_five_bit_low"}, "write enable of number 5"),
        (set_group, "inverter0", "number_four_low", {"A": "number_four"}, "number 4 decode into the default branch's inverter"),
        (set_group, "nor0", "set_kept", {"A": "write_five", "B": "set_track_hold_low"}, "set register hold"),
        (set_group, "and_or_invert0", "set_next_low", {"A1": "write_five", "A2": "word_data_0", "B": "set_kept"}, "set register write"),
        (set_group, "nor1", "set_next", {"A": "set_next_low", "B": "core_reset"}, "set register core reset"),
        (set_group, "flop0", "set_track_hold_low", {"D": "set_next", "CLK": "clock:set"}, "set register set_track_hold"),
        (set_group, "buffer0", "set_track_hold_far", {"A": "set_track_hold_low"}, "set register to the burst copy"),
        (enable_group, "buffer0", "tag_preamble_far", {"A": "tag_preamble_low"}, "tag_preamble to the hub"),
        (burst_group, "nand0", "set_track_hold", {"A": "set_track_hold_far"}, "set register at the burst copy, B tied high"),
        (burst_group, "nand1", "tag_preamble", {"A": "tag_preamble_far"}, "tag_preamble at the hub, B tied high"),
        (burst_group, "nor0", "burst_kept", {"A": "swap", "B": "track_hold_low"}, "burst copy hold"),
        (burst_group, "and_or_invert0", "burst_next_low", {"A1": "swap", "A2": "set_track_hold", "B": "burst_kept"}, "burst copy swap"),
        (burst_group, "inverter0", "burst_next", {"A": "burst_next_low"}, "burst copy data"),
        (burst_group, "flop0", "track_hold_low", {"D": "burst_next", "CLK": "clock:burst"}, "burst copy track_hold"),
        (burst_group, "and_or0", "hub_word_held", {"A1": "hub_word", "A2": "track_hold_low", "B1": "hub_word", "B2": "tag_preamble"}, "hub entry gate"),
    ]
    new_nets = {output_net for group, kind, output_net, pins, function in logic}
    sinks = {"number_four_low": [(decode_driver, "A")], "hub_word_held": [(hub_gate, hub_pin)]}

    # Taps: the net of each found signal whose M1 to M4 wiring lies nearest the pin
    by_value = collections.defaultdict(list)
    for net, value in values.items():
        if net in nets and net in drivers and not drivers[net][1].startswith("TIE"):
            by_value[(value, free[net])].append(net)
    point_cache = {}

    def tap(signal, instance):
        if signal == "run_set_param":
            candidates = run_set_param
        elif signal == "hub_word":
            candidates = [hub_net]
        else:
            candidates = by_value.get(signals[signal], [])
        if not candidates:
            raise PlanError(f"no net carries {signal}")
        x, y = position(instance)
        best = None
        for net in candidates:
            if net not in point_cache:
                point_cache[net] = route_points(nets[net])
            for px, py in point_cache[net]:
                distance = math.hypot(px - x, py - y)
                if best is None or distance < best[0]:
                    best = (distance, net)
        if best is None:
            raise PlanError(f"no net of {signal} has wiring on M1 to M4")
        return best[1], best[0] / 1000

    # Clock leaves
    clock_latency = read_clock_report(arguments.clocks)
    mean_latency = sum(clock_latency.values()) / len(clock_latency)
    # The late tree buffer above the cfg_ready and configuration input registers
    ready_buffers = [i for n in loads for i, p in loads[n] if i.startswith("clock_ready")]
    if len(ready_buffers) != 1:
        raise PlanError(f"{len(ready_buffers)} clock_ready buffers")
    ready_driver = drivers[instances[ready_buffers[0]][1]["A"]][0]

    def leaf(instance):
        x, y = position(instance)
        best = None
        for net, members in loads.items():
            if not net.startswith("clknet_leaf_") or "_clock_root_" not in net:
                continue
            driver = drivers.get(net)
            if driver is None or ancestors_include(driver[0], ready_driver, instances, drivers):
                continue
            clocked = [i for i, p in members if p == "CLK"]
            near = min(math.hypot(position(i)[0] - x, position(i)[1] - y) for i in clocked) if clocked else 1e9
            if near > 10000:
                continue
            arrival = [clock_latency[f"{i}/CLK"] for i in clocked if f"{i}/CLK" in clock_latency]
            if not arrival:
                continue
            mean = sum(arrival) / len(arrival)
            key = (abs(mean - mean_latency), -drive_strength(driver[1]), len(members))
            if best is None or key < best[0]:
                best = (key, net, mean, driver[0], driver[1], len(members))
        if best is None:
            raise PlanError(f"no ungated core_clk leaf within 10 um of {instance}")
        return best

    # Write the edits, the tables and a summary
    edits = []
    spare_rows = []
    pin_rows = []
    cuts = collections.defaultdict(list)
    connections = []
    for group, kind, output_net, pins, function in logic:
        instance = cell(group, kind)
        master = components[instance][0]
        spare_rows.append((instance, master, group, function))
        for pin, signal in pins.items():
            tie_net = [n for n, net in nets.items() if (instance, pin) in net["pins"]]
            if len(tie_net) != 1:
                raise PlanError(f"{instance}/{pin} is on {len(tie_net)} nets")
            cuts[tie_net[0]].append((instance, pin))
            if signal.startswith("clock:"):
                chosen = leaf(instance)
                net = chosen[1]
                pin_rows.append((instance, pin, "clock", net, f"{chosen[3]} {chosen[4]}, {chosen[5]} loads, mean slow arrival {chosen[2]:.1f} ps against {mean_latency:.1f} ps"))
            elif signal in new_nets:
                net = f"track_hold_{signal}"
                pin_rows.append((instance, pin, "new", net, f"from the spare that drives {signal}"))
            else:
                net, distance = tap(signal, instance)
                pin_rows.append((instance, pin, "tap", net, f"{signal}, wiring on M1 to M4 within {distance:.1f} um"))
            connections.append((instance, pin, net))
        out_pin = "QN" if kind.startswith("flop") else "Y"
        connections.append((instance, out_pin, f"track_hold_{output_net}"))
    for signal, targets in sinks.items():
        for instance, pin in targets:
            old = instances[instance][1][pin]
            cuts[old].append((instance, pin))
            connections.append((instance, pin, f"track_hold_{signal}"))
            pin_rows.append((instance, pin, "cut", old, f"now on track_hold_{signal}"))
    header_old = header_inputs[cut_pin[0]]
    cuts[header_old].append((header_gate, cut_pin[0]))
    connections.append((header_gate, cut_pin[0], tap_net[0]))
    pin_rows.append((header_gate, cut_pin[0], "cut", header_old, f"now on {tap_net[0]}, numbers 0 to 5 known"))

    # Stubs of the cut pins, net by net
    rewired = {}
    removed_count = collections.Counter()
    for net, pins in sorted(cuts.items()):
        statements = list(nets[net]["statements"])
        remaining = list(nets[net]["pins"])
        for instance, pin in pins:
            parsed, edges, stub_edges, start, end = stub_of({"statements": statements, "pins": remaining},
                                                            components, macros, instance, pin)
            kept, removed = kept_statements(parsed, edges, stub_edges, start)
            for item in removed:
                level = LAYERS[item["layer"]]
                top = int(item["via"][4]) if item["via"] else level
                if top > 4:
                    raise PlanError(f"the stub of {instance}/{pin} on {net} reaches {item['text']}")
            removed_count[net] += len(removed)
            statements = [item["text"] for item in kept]
            remaining = [p for p in remaining if p != (instance, pin)]
            rewired[net] = kept
        # A tie net that keeps only its tie cell loses all its wiring.
        if len(remaining) == 1:
            rewired[net] = []
    with open(arguments.edits, "w") as script:
        script.write("# Generated by scripts/track_hold_plan.py from release 2.1's ECO layout; do not edit\n")
        for net, kept in sorted(rewired.items()):
            script.write(f"track_hold_rewire {{{net}}} {{\n")
            for item in kept:
                script.write("    {" + statement_words(item) + "}\n")
            script.write("}\n")
        # The nets that only gain pins keep their wiring as it stands.
        for net in sorted({n for i, p, n in connections if not n.startswith("track_hold_")} - set(rewired)):
            script.write(f"track_hold_keep {{{net}}} {{\n")
            for text in nets[net]["statements"]:
                script.write("    {" + statement_words(parse_statement(text)) + "}\n")
            script.write("}\n")
        for net in sorted({n for i, p, n in connections if n.startswith("track_hold_")}):
            script.write(f"track_hold_net {net}\n")
        for net, pins in sorted(cuts.items()):
            for instance, pin in pins:
                script.write(f"track_hold_cut {{{instance}}} {pin}\n")
        for instance, pin, net in connections:
            script.write(f"track_hold_connect {{{instance}}} {pin} {{{net}}}\n")
    with open(arguments.registers, "w") as table:
        table.write("# Generated by scripts/track_hold_plan.py from release 2.1's ECO layout; do not edit\n")
        table.write("instance\tregister\n")
        table.write(f"{cell(set_group, 'flop0')}\tu_burst.set_track_hold\n")
        table.write(f"{cell(burst_group, 'flop0')}\tu_burst.track_hold\n")
    with open(arguments.spares, "w") as table:
        table.write("# Generated by scripts/track_hold_plan.py from release 2.1's ECO layout; do not edit\n")
        table.write("instance\tmaster\tgroup\tfunction\n")
        for row in spare_rows:
            table.write("\t".join(row) + "\n")
    with open(arguments.pins, "w") as table:
        table.write("# Generated by scripts/track_hold_plan.py from release 2.1's ECO layout; do not edit\n")
        table.write("instance\tpin\tchange\tnet\tnote\n")
        for row in pin_rows:
            table.write("\t".join(row) + "\n")
    print(f"track_hold_plan: groups set {set_group}, decode {decode_group}, enable {enable_group}, burst {burst_group}")
    print(f"track_hold_plan: {len(spare_rows)} spares, {len(connections)} connections, "
          f"{sum(len(p) for p in cuts.values())} cut pins on {len(cuts)} nets, "
          f"{sum(removed_count.values())} routing statements of stubs removed")
    return 0


def statement_words(item):
    """Layer, points, and a via or a patch, for the router's wire encoder."""
    words = [item["layer"]]
    words.extend("{" + f"{x} {y}" + "}" for x, y in item["points"])
    if item["via"]:
        words.append(item["via"])
    if item["rect"]:
        words.append("{RECT " + " ".join(str(v) for v in item["rect"]) + "}")
    return " ".join(words)


def read_clock_report(path):
    latency = {}
    with open(path) as report:
        for line in report:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "latency" and fields[1] == "slow" and fields[2] == "core_clk":
                latency[fields[3]] = float(fields[5])
    if not latency:
        raise PlanError(f"no core_clk latency in {path}")
    return latency


def drive_strength(master):
    match = re.search(r"x(\d+)", master)
    return int(match.group(1)) if match else 0


def ancestors_include(buffer, target, instances, drivers):
    if target is None:
        return False
    name = buffer
    for _ in range(20):
        if name == target:
            return True
        master, pins = instances[name]
        source = pins.get("A") or pins.get("CLK")
        if source not in drivers:
            return False
        name = drivers[source][0]
    return False


if __name__ == "__main__":
    try:
        sys.exit(main())
    except PlanError as error:
        print(f"track_hold_plan: ERROR {error}", file=sys.stderr)
        sys.exit(2)
