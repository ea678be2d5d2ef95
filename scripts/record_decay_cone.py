#!/usr/bin/env python3
"""Record decay cone: the logic that the ECO takes into the signed layout.

Simulates the signed netlist and the resynthesized patched netlist on the same
random register, port and memory values. Every register outside the given
ones must keep its next state, and every memory input its value. From the
given registers' data pins the new netlist is traced back. Tracing stops at
every net whose values the signed netlist already has, outside the old
decay logic, which goes whole. The cone is written as a module for
resynthesis, and then, from that resynthesis, as a Tcl file of cells, nets
and pins for the ECO stage, with a summary.

Equal values on drawn patterns are no proof. The equivalence proof of the ECO
netlist is what shows the cone right.
"""

import argparse
import gzip
import re
import sys
import zlib
from collections import defaultdict

import numpy

PATTERNS = 16384
# Drawn bits of each pattern take one of these chances of a one
ONE_CHANCES = [0.5, 0.5, 0.9, 0.1, 0.98, 0.02, 0.75, 0.25, 0.995, 0.005, 0.999, 0.001]
MASK = (1 << PATTERNS) - 1
NEAR_CONSTANT = 16


# Liberty cells

def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in cells or name not in wanted:
                continue
            body = cell_body(text, match.end())
            cells[name] = parse_cell(body)
    return cells


def cell_body(text, start):
    depth = 1
    index = start
    while depth:
        brace = text.find("{", index)
        close = text.find("}", index)
        if brace != -1 and brace < close:
            depth += 1
            index = brace + 1
        else:
            depth -= 1
            index = close + 1
    return text[start:index]


def parse_cell(body):
    sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))
    area = re.search(r"\barea\s*:\s*([\d.]+)", body)
    pins = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
        pin_body = cell_body(body, match.end())
        direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
        pins[match.group(1)] = (direction.group(1) if direction else "",
                                function.group(1) if function else None)
    inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
    outputs = {pin: function for pin, (direction, function) in pins.items() if direction == "output"}
    # An output holds the register's value, or its complement (True)
    state_outputs = {}
    ff = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", body)
    next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", body)
    if sequential and ff and next_state:
        # The kit's flops store the complement of D
        stored_inverted = compile_function(next_state.group(1), ["D", "SE", "SI"])(MASK, 0, 0) == 0
        for pin, function in outputs.items():
            if function and function.strip() == ff.group(1):
                state_outputs[pin] = stored_inverted
            elif function and function.strip() == ff.group(2):
                state_outputs[pin] = not stored_inverted
    return {"sequential": sequential, "inputs": inputs, "outputs": outputs,
            "state_outputs": state_outputs, "area": float(area.group(1)) if area else 0.0}


def compile_function(function, inputs):
    text = function.replace("!", " ~").replace("*", "&").replace("+", "|")
    text = re.sub(r"(\w+)\s*'", r"(~\1)", text)
    text = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "0", text))
    # Names side by side are a product
    text = re.sub(r"(\w|\))\s+(?=[\w(~])", r"\1 & ", text)
    names = [name for name in inputs]
    code = f"lambda {', '.join(names) if names else ''}: ({text}) & MASK"
    return eval(code, {"MASK": MASK})


# Netlists

def read_netlist(path, cells):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S).group(1)
    widths = {}
    for kind, msb, lsb, names in re.findall(r"\b(input|output|wire)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", module):
        for name in names.split(","):
            name = name.strip()
            if name:
                widths[unescape(name)] = (int(msb), int(lsb)) if msb else None
    ports = {}
    for kind, msb, lsb, names in re.findall(r"\b(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", module):
        for name in names.split(","):
            name = unescape(name.strip())
            bits = [name] if not msb else [f"{name}[{i}]" for i in range(int(msb), int(lsb) - 1, -1)]
            for bit in bits:
                ports[bit] = kind
    instances = {}
    statement = re.compile(r"(\w+)\s+(\\\S+\s|[\w$]+)\s*\((.*?)\)\s*;", flags=re.S)
    for master, name, connections in statement.findall(module):
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        if master not in cells and not connections.strip():
            continue
        if master not in cells:
            raise SystemExit(f"record_decay_cone: {path}: cell {master} of {name.strip()} is in no Liberty file")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:\{[^}]*\}|[^()])*)\)", connections):
            bits = expand(net.strip(), widths)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
        instances[unescape(name.strip())] = (master, pins)
    return instances, ports


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def expand(net, widths):
    if not net:
        return [None]
    if net.startswith("{"):
        bits = []
        for part in net[1:-1].split(","):
            bits.extend(expand(part.strip(), widths))
        return bits
    if net.startswith("\\"):
        return [net[1:].strip()]
    constant = re.fullmatch(r"\d+'b([01]+)", net)
    if constant:
        return [f"constant_{bit}" for bit in constant.group(1)]
    ranged = re.fullmatch(r"([\w$]+)\[(\d+):(\d+)\]", net)
    if ranged:
        name, msb, lsb = ranged.group(1), int(ranged.group(2)), int(ranged.group(3))
        return [f"{name}[{i}]" for i in range(msb, lsb - 1, -1)]
    if widths.get(net):
        msb, lsb = widths[net]
        return [f"{net}[{i}]" for i in range(msb, lsb - 1, -1)]
    return [net]


# Random values

def draw(key):
    word = re.sub(r"\[\d+\]$", "", key)
    word_generator = numpy.random.default_rng(zlib.crc32(("word " + word).encode()))
    bit_generator = numpy.random.default_rng(zlib.crc32(key.encode()))
    # Each word is all zeros, all ones or drawn bits, so that equal words,
    # saturation and other rare values come up.
    modes = word_generator.integers(0, 4, PATTERNS)
    chances = numpy.resize(numpy.array(ONE_CHANCES), PATTERNS)
    bits = numpy.where(modes == 0, False, numpy.where(modes == 1, True, bit_generator.random(PATTERNS) < chances))
    return int.from_bytes(numpy.packbits(bits[::-1]).tobytes(), "big")


def register_key(name):
    return name.split("$")[0]


# Simulation

class Design:
    def __init__(self, path, cells, held):
        self.cells = cells
        self.instances, self.ports = read_netlist(path, cells)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            cell = cells[master]
            for pin, net in pins.items():
                if net is None:
                    continue
                if pin.split("[")[0] in cell["outputs"] or (master.startswith("fakeram") and pin.startswith("rd_out")):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.values = {"constant_0": 0, "constant_1": MASK}
        self.levels = {}
        for port, kind in self.ports.items():
            if kind == "input":
                self.values[port] = held.get(port.split("[")[0], None)
                if self.values[port] is None:
                    self.values[port] = draw("port " + port)
        self.functions = {}
        self.simulate()

    def source_value(self, name, pin):
        master, _ = self.instances[name]
        cell = self.cells[master]
        if master.startswith("fakeram"):
            return draw(f"memory {name}.{pin}")
        if pin in cell["state_outputs"]:
            state = draw("register " + register_key(name))
            return (~state & MASK) if cell["state_outputs"][pin] else state
        return draw(f"clock {name} {pin}")

    def simulate(self):
        sys.setrecursionlimit(100000)
        for net in list(self.driver):
            self.value(net)

    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            if top not in self.driver:
                raise SystemExit(f"record_decay_cone: net {top} has no driver")
            name, pin = self.driver[top]
            master, pins = self.instances[name]
            cell = self.cells[master]
            if cell["sequential"] or master.startswith("fakeram"):
                self.values[top] = self.source_value(name, pin)
                stack.pop()
                continue
            waiting = [pins[p] for p in cell["inputs"] if pins.get(p) not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            function = self.compiled(master, pin)
            self.values[top] = function(*[self.values[pins[p]] for p in cell["inputs"]])
            self.levels[top] = 1 + max([self.levels.get(pins[p], 0) for p in cell["inputs"]] or [0])
            stack.pop()
        return self.values[net]

    def compiled(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            cell = self.cells[master]
            self.functions[key] = compile_function(cell["outputs"][pin], cell["inputs"])
        return self.functions[key]

    def registers(self):
        found = {}
        for name, (master, pins) in self.instances.items():
            cell = self.cells[master]
            if cell["state_outputs"] and "D" in pins:
                found[register_key(name)] = (name, pins["D"])
        return found


# Cells that nothing reads once the changed data pins are moved

def dead_cells(signed, cells, used, moved):
    load_count = {net: len([load for load in loads if load not in moved]) + (net in used) + (net in signed.ports)
                  for net, loads in signed.loads.items()}
    dead = set()
    pending = [net for net, count in load_count.items() if count == 0]
    while pending:
        net = pending.pop()
        if net not in signed.driver:
            continue
        name, _ = signed.driver[net]
        master, pins = signed.instances[name]
        cell = cells[master]
        if name in dead or cell["sequential"] or master.startswith("fakeram"):
            continue
        if any(load_count.get(pins[pin], 0) for pin in cell["outputs"] if pins.get(pin)):
            continue
        dead.add(name)
        for pin in cell["inputs"]:
            load_count[pins[pin]] -= 1
            if load_count[pins[pin]] == 0:
                pending.append(pins[pin])
    return dead



# Cone module

def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w]*", name) else f"\\{name} "


def write_cone_module(path, module_cells, module_net, input_ports, outputs):
    lines = ["// Record decay cone, generated by scripts/record_decay_cone.py; do not edit.",
             "module record_decay_cone (" + ", ".join(list(input_ports.values()) + list(outputs)) + ");"]
    lines += [f"  input {port};" for port in input_ports.values()]
    lines += [f"  output {port};" for port in outputs]
    wires = set()
    for _, _, pins in module_cells:
        wires.update(net for net in pins.values() if net not in module_net)
    lines += [f"  wire {verilog_name(net)};" for net in sorted(wires)]
    for name, master, pins in module_cells:
        connections = ", ".join(f".{pin}({verilog_name(module_net.get(net, net))})" for pin, net in sorted(pins.items()))
        lines.append(f"  {master} {verilog_name(name)} ({connections});")
    for port, net in outputs.items():
        lines.append(f"  assign {port} = {verilog_name(module_net.get(net, net))};")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_cone_module(path, cells, input_ports, output_ports):
    instances, ports = read_netlist(path, cells)
    inputs = set(input_ports.values())
    module_net = {port: port for port in inputs}
    outputs = {port: port for port in output_ports.values()}
    module_cells = [(name, master, {pin: net for pin, net in pins.items() if net is not None})
                    for name, (master, pins) in sorted(instances.items())]
    driven = {net for _, master, pins in module_cells for pin, net in pins.items() if pin in cells[master]["outputs"]}
    for port in outputs:
        if port not in driven:
            raise SystemExit(f"record_decay_cone: {path}: output {port} is not driven by a cell")
    for _, master, pins in module_cells:
        for pin, net in pins.items():
            if net.startswith("constant_"):
                raise SystemExit(f"record_decay_cone: {path}: a constant reaches {master}/{pin}")
    return module_cells, module_net, outputs


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signed", required=True, help="netlist of the signed layout")
    parser.add_argument("--new", required=True, help="netlist of the resynthesized patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True,
                        help="registers whose next state the change alters, by RTL name and * for indexes")
    parser.add_argument("--prefix", default="record_decay")
    parser.add_argument("--cone-verilog", help="writes the cone as a module, and its ports, for resynthesis")
    parser.add_argument("--resynthesized", help="takes the cone from the resynthesis of that module")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    wanted = {"INVx1_ASAP7_75t_R"}
    for path in filter(None, (arguments.signed, arguments.new, arguments.resynthesized)):
        with open(path) as handle:
            wanted.update(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", handle.read(), flags=re.M))
    cells = read_liberty(arguments.liberty, wanted)
    held = {"scan_en": 0}
    signed = Design(arguments.signed, cells, held)
    new = Design(arguments.new, cells, held)

    # Registers whose next state changed
    signed_registers = signed.registers()
    new_registers = new.registers()
    missing = sorted(set(new_registers) - set(signed_registers))
    if missing:
        raise SystemExit(f"record_decay_cone: {len(missing)} registers of the new netlist are not in the signed one, such as {missing[:3]}")
    differing = {key for key, (_, net) in new_registers.items()
                 if new.values[net] != signed.values[signed_registers[key][1]]}
    patterns = [re.compile(re.escape(pattern).replace(r"\*", r"\d+") + r"$") for pattern in arguments.registers]
    changed = sorted(key for key in new_registers if any(pattern.match(key) for pattern in patterns))
    if not changed:
        raise SystemExit("record_decay_cone: no register matches --registers")
    unlisted = sorted(differing - set(changed))
    if unlisted:
        raise SystemExit(f"record_decay_cone: {len(unlisted)} registers outside --registers changed, such as {unlisted[:3]}")
    unseen = len(set(changed) - differing)

    # Macro inputs must not change
    for name, (master, pins) in new.instances.items():
        if not master.startswith("fakeram"):
            continue
        _, signed_pins = signed.instances[name]
        for pin, net in pins.items():
            if pin.startswith("rd_out") or pin == "clk" or net is None:
                continue
            if new.values[net] != signed.values[signed_pins[pin]]:
                raise SystemExit(f"record_decay_cone: memory input {name}/{pin} changed, which the ECO does not handle")

    # Signed nets by value
    by_value = defaultdict(list)
    for net, value in signed.values.items():
        if net in signed.driver or net in signed.ports:
            by_value[value].append(net)

    # The old cone goes as a whole
    # Its nets serve as no cut, so that the new logic starts where the old
    # one did and nothing that dies is kept for a net of equal value.
    moved = {(signed_registers[key][0], "D") for key in changed}
    old_cone = dead_cells(signed, cells, set(), moved)
    for value in list(by_value):
        by_value[value] = [net for net in by_value[value]
                           if net not in signed.driver or signed.driver[net][0] not in old_cone]

    def existing(value):
        candidates = by_value.get(value)
        if not candidates:
            return None
        # The shallowest net comes first, as it is mostly the earliest
        return sorted(candidates, key=lambda net: (signed.levels.get(net, 0), net))[0]

    # Trace the new netlist back from the changed data pins
    taken = {}
    mapped = {}
    inverted = {}
    near_constant = []
    roots = {new_registers[key][1] for key in changed}
    pending = sorted(roots)
    while pending:
        net = pending.pop()
        if net in mapped or net in inverted:
            continue
        value = new.values[net]
        # The listed registers' data are always built anew, even where
        # the patterns did not tell them apart.
        match = None if net in roots else existing(value)
        if match is not None:
            mapped[net] = match
            count = bin(value).count("1")
            if min(count, PATTERNS - count) < NEAR_CONSTANT and value not in (0, MASK):
                near_constant.append(net)
            continue
        if net not in new.driver:
            raise SystemExit(f"record_decay_cone: net {net} has no driver and no match")
        name, pin = new.driver[net]
        master, pins = new.instances[name]
        # A signed net of the other polarity serves through a new inverter
        complement = None if net in roots else existing(~value & MASK)
        if complement is not None:
            inverted[net] = complement
            continue
        if cells[master]["sequential"] or master.startswith("fakeram"):
            raise SystemExit(f"record_decay_cone: output {name}/{pin} has no match in the signed netlist")
        if name in taken:
            continue
        taken[name] = master
        pending.extend(pins[p] for p in cells[master]["inputs"])

    # Signed cells that become dead
    dead = dead_cells(signed, cells, set(mapped.values()) | set(inverted.values()), moved)
    dead_area = sum(cells[signed.instances[name][0]]["area"] for name in dead)

    # The cone: inputs are signed nets, outputs the changed data
    # An input of the other polarity passes a new inverter inside.
    inputs = sorted(set(mapped.values()) | set(inverted.values()))
    input_ports = {net: f"cut_{index}" for index, net in enumerate(inputs)}
    output_ports = {key: f"data_{index}" for index, key in enumerate(changed)}
    module_cells = []
    for name in sorted(taken):
        master, pins = new.instances[name]
        module_cells.append((name, master, {pin: net for pin, net in pins.items() if net is not None}))
    module_net = {net: input_ports[old] for net, old in mapped.items()}
    for net, old in sorted(inverted.items()):
        module_cells.append((f"inverter_{net}", "INVx1_ASAP7_75t_R", {"A": f"inverted_{net}", "Y": net}))
        module_net[f"inverted_{net}"] = input_ports[old]
    outputs = {output_ports[key]: new_registers[key][1] for key in changed}

    if arguments.cone_verilog:
        write_cone_module(arguments.cone_verilog, module_cells, module_net, input_ports, outputs)
        with open(arguments.cone_verilog.rsplit(".", 1)[0] + "_ports.tsv", "w") as handle:
            handle.write("# Ports of the record decay cone, generated by scripts/record_decay_cone.py\n")
            for net, port in input_ports.items():
                handle.write(f"{port}\tinput\t{net}\n")
            for key, port in output_ports.items():
                handle.write(f"{port}\toutput\t{signed_registers[key][0]}/D\n")

    # Take the resynthesized cone instead
    if arguments.resynthesized:
        module_cells, module_net, outputs = read_cone_module(arguments.resynthesized, cells, input_ports, output_ports)

    # Names in the layout
    def new_name(name):
        return f"{arguments.prefix}_{re.sub(r'[^A-Za-z0-9]+', '_', name).strip('_')}"

    port_nets = {port: net for net, port in input_ports.items()}
    net_names = {}
    for net, port in module_net.items():
        net_names[net] = port_nets[port]
    cell_list = []
    pin_list = []
    new_nets = set()
    for name, master, pins in module_cells:
        cell_list.append((new_name(name), master))
        for pin, net in sorted(pins.items()):
            if net not in net_names:
                net_names[net] = new_name("net " + net)
                new_nets.add(net_names[net])
            pin_list.append((new_name(name), pin, net_names[net]))
    drive_list = []
    for key in changed:
        register = signed_registers[key][0]
        net = outputs[output_ports[key]]
        if net not in net_names:
            raise SystemExit(f"record_decay_cone: output {output_ports[key]} of the cone is driven by no cell")
        drive_list.append((register, "D", net_names[net]))

    # Tcl data for the ECO stage
    def braced(items):
        return " ".join("{" + " ".join("{" + item + "}" for item in entry) + "}" for entry in items)

    with open(arguments.tcl, "w") as handle:
        handle.write(f"# Record decay cone, generated by scripts/record_decay_cone.py\n")
        handle.write(f"# from {arguments.signed} and {arguments.resynthesized or arguments.new}; do not edit.\n")
        handle.write(f"set cone_cells {{{braced(cell_list)}}}\n")
        handle.write(f"set cone_nets {{{' '.join('{' + net + '}' for net in sorted(new_nets))}}}\n")
        handle.write(f"set cone_pins {{{braced(pin_list)}}}\n")
        handle.write(f"set cone_drives {{{braced(drive_list)}}}\n")

    # Summary
    area = sum(cells[master]["area"] for _, master in cell_list)
    inverters = sum(1 for name, _, _ in module_cells if name.startswith("inverter_"))
    counts = defaultdict(int)
    for _, master in cell_list:
        counts[master] += 1
    registers = defaultdict(int)
    for key in changed:
        registers[re.sub(r"\[\d+\]", "[*]", key)] += 1
    lines = [
        "Record decay cone, generated by scripts/record_decay_cone.py",
        f"signed netlist\t{arguments.signed}",
        f"new netlist\t{arguments.new}",
        f"patterns\t{PATTERNS}",
        f"registers changed\t{len(changed)}",
        f"registers the patterns did not tell apart\t{unseen}",
    ]
    lines += [f"  {group}\t{count}" for group, count in sorted(registers.items())]
    lines += [
        f"cone taken from\t{arguments.resynthesized or arguments.new}",
        f"cells taken\t{len(cell_list)}",
        f"cell area um2\t{area:.3f}",
        f"inverters added\t{inverters}",
        f"signed cells left dead\t{len(dead)}",
        f"their cell area um2\t{dead_area:.3f}",
        f"net added cell area um2\t{area - dead_area:.3f}",
        f"nets cut at signed nets\t{len(mapped)}",
        f"new nets\t{len(new_nets)}",
        f"near-constant cut nets\t{len(near_constant)}",
    ]
    lines += [f"  {master}\t{count}" for master, count in sorted(counts.items(), key=lambda item: -item[1])]
    with open(arguments.summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
