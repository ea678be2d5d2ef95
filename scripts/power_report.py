#!/usr/bin/env python3
"""BMRX power tables"""

import argparse
import collections
import hashlib
import json
import math
import os
import re
import sys
import textwrap

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"]
INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
ENABLE_PIN = "ce_in"
WRITE_PIN = "we_in"

# Output pins of the ASAP7 cells
# Every other pin of a kit cell is taken as an input.
CELL_OUTPUTS = {"Y", "Q", "QN", "SN", "CON", "GCLK", "H", "L"}

FILL_CELLS = re.compile(r"^(FILLER|TAPCELL|DECAP)")
CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload|clock_)")
REPAIR_NAMES = re.compile(r"^(rebuffer|hold|load_slew|fanout|split|wire|max_length|record_decay_isolation)\d*")
PORT_NAMES = re.compile(r"^(input\d+|output\d+|scan_enable_port\d*)$")
SPARE_NAMES = re.compile(r"^spare_\d+_\d+_[a-z_]+\d+$")

UNIT_ORDER = ["u_stats", "u_hub", "u_slice", "u_burst", "u_lane", "u_align", "u_out"]
CLOCK_ROW = "clock tree"
REPAIR_ROW = "repair buffers"
PORT_ROW = "port buffers"
FILL_ROW = "fill and taps"
SPARE_ROW = "spare cells"
UNASSIGNED_ROW = "no unit found"


class PowerError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise PowerError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise PowerError(f"{where}: '{text}' is not a finite number")
    return value


def need_file(path):
    if not os.path.isfile(path):
        raise PowerError(f"{path} is missing")
    return path


def need_folder(path):
    if not os.path.isdir(path):
        raise PowerError(f"{path} is missing")
    return path


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


# Read the sign-off report
def read_report(folder, clock):
    path = need_file(os.path.join(folder, "report.json"))
    try:
        with open(path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        raise PowerError(f"{path} is no JSON: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise PowerError(f"{path} has no figures")
    values = {}
    for key in FIGURES + [f"period_{clock}_ns"]:
        if key not in figures or figures[key] is None:
            raise PowerError(f"{path} lacks the figure {key}")
        values[key] = number(figures[key], f"{path} figure {key}")
    if values["workload_ns"] <= 0:
        raise PowerError(f"{path}: workload_ns is {values['workload_ns']}")
    corner = ""
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", item.get("text", ""))
        if item.get("name") == "total" and match:
            corner = match.group(3)
    return {"figures": values, "verdict": report.get("verdict", "unknown"), "name": report.get("name", ""),
            "corner": corner, "digest": digest(path)}


# Read the power of each instance
def read_instances(path):
    need_file(path)
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != INSTANCE_COLUMNS:
            raise PowerError(f"{path} line 1: unexpected header '{chr(9).join(header)}'")
        for line_number, line in enumerate(handle, 2):
            if not line.endswith("\n"):
                raise PowerError(f"{path} line {line_number}: the line is cut off (no line end)")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(INSTANCE_COLUMNS):
                raise PowerError(f"{path} line {line_number}: {len(fields)} fields, expected {len(INSTANCE_COLUMNS)}")
            name, cell = fields[0], fields[1]
            if not name or not cell:
                raise PowerError(f"{path} line {line_number}: no instance or cell name")
            where = f"{path} line {line_number}"
            internal, switching, leakage, total = (number(text, where) for text in fields[2:])
            # The power tool sums in single precision, so a total matches its parts to about 1e-7 only.
            if abs(internal + switching + leakage - total) > 1e-5 * abs(total) + 1e-15:
                raise PowerError(f"{where}: {name} total_w is not the sum of its parts")
            if name in rows:
                raise PowerError(f"{where}: {name} appears twice")
            rows[name] = {"cell": cell, "internal": internal, "switching": switching, "leakage": leakage,
                          "total": total}
    if not rows:
        raise PowerError(f"{path} holds no instance")
    return rows


# Read the workload activity
def read_activity(path):
    need_file(path)
    activity = {}
    tail = None
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if tail is not None:
                if line.startswith('set "::so::activity('):
                    raise PowerError(f"{path} line {line_number}: an activity line after the code that applies them")
                tail += line.count("{") - line.count("}")
                continue
            match = ACTIVITY_LINE.match(line)
            if match:
                pin = re.sub(r"\\(.)", r"\1", match.group(1))
                where = f"{path} line {line_number}"
                activity[pin] = (number(match.group(2), where), number(match.group(3), where))
                continue
            if line.startswith("foreach "):
                tail = line.count("{") - line.count("}")
                continue
            if line.strip():
                raise PowerError(f"{path} line {line_number}: cannot parse '{line[:80]}'")
    if tail not in (None, 0):
        raise PowerError(f"{path}: the code after the activity lines has unbalanced braces")
    if not activity:
        raise PowerError(f"{path} holds no activity")
    return activity


# Read the macro Liberty
def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    return re.findall(r'"[^"]*"|[{}();,:]|[^\s{}();,:"]+', text)


def liberty_parse(tokens, path):
    """Nested groups as dictionaries: kind, arguments, attributes, complex attributes, groups."""
    root = {"kind": "", "args": [], "attributes": {}, "complex": {}, "groups": []}
    stack = [root]
    position = 0
    count = len(tokens)

    def arguments(start):
        values = []
        index = start
        while index < count and tokens[index] != ")":
            if tokens[index] != ",":
                values.append(tokens[index].strip('"'))
            index += 1
        if index >= count:
            raise PowerError(f"{path}: unclosed parenthesis")
        return values, index + 1

    while position < count:
        token = tokens[position]
        if token == "}":
            if len(stack) == 1:
                raise PowerError(f"{path}: unbalanced braces")
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        if position + 1 >= count:
            raise PowerError(f"{path}: cannot parse the end '{token}'")
        following = tokens[position + 1]
        if following == ":":
            end = position + 2
            while end < count and tokens[end] not in (";", "}") and not (
                    end > position + 2 and end + 1 < count and tokens[end + 1] in (":", "(")):
                end += 1
            value = " ".join(part.strip('"') for part in tokens[position + 2:end])
            stack[-1]["attributes"][token] = value
            position = end
            continue
        if following == "(":
            values, position = arguments(position + 2)
            if position < count and tokens[position] == "{":
                group = {"kind": token, "args": values, "attributes": {}, "complex": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1]["complex"][token] = values
            continue
        raise PowerError(f"{path}: cannot parse at '{token} {following}'")
    if len(stack) != 1:
        raise PowerError(f"{path}: unbalanced braces")
    return root


def unit_scale(text, base, path):
    match = re.match(r"^\s*([\d.]+)\s*([a-zA-Z]?)" + base + r"\s*$", text)
    if not match:
        raise PowerError(f"{path}: cannot read the unit '{text}'")
    prefixes = {"": 1.0, "k": 1e3, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}
    if match.group(2) not in prefixes:
        raise PowerError(f"{path}: unknown unit prefix in '{text}'")
    return float(match.group(1)) * prefixes[match.group(2)]


def table_values(group, path):
    values = []
    for text in group["complex"].get("values", []):
        values += [number(part, f"{path} values") for part in text.replace(",", " ").split()]
    if not values:
        raise PowerError(f"{path}: a power table without values")
    return values


def read_macro_liberty(path):
    with open(path) as handle:
        library = liberty_parse(liberty_tokens(handle.read()), path)
    libraries = [group for group in library["groups"] if group["kind"] == "library"]
    if len(libraries) != 1:
        raise PowerError(f"{path}: expected one library group")
    library = libraries[0]
    attributes = library["attributes"]
    for key in ("voltage_unit", "leakage_power_unit"):
        if key not in attributes:
            raise PowerError(f"{path} has no {key}")
    if "capacitive_load_unit" not in library["complex"]:
        raise PowerError(f"{path} has no capacitive_load_unit")
    load = library["complex"]["capacitive_load_unit"]
    if len(load) != 2:
        raise PowerError(f"{path}: cannot read capacitive_load_unit")
    capacitance = number(load[0], f"{path} capacitive_load_unit") * unit_scale("1" + load[1], "[fF]", path)
    volt = unit_scale(attributes["voltage_unit"], "V", path)
    energy_unit = capacitance * volt * volt
    leakage_unit = unit_scale(attributes["leakage_power_unit"], "W", path)
    widths = {}
    for group in library["groups"]:
        if group["kind"] == "type":
            widths[group["args"][0]] = int(number(group["attributes"].get("bit_width", "0"), f"{path} bit_width"))
    cells = {}
    for cell in library["groups"]:
        if cell["kind"] != "cell":
            continue
        pins = {}
        for pin in cell["groups"]:
            if pin["kind"] not in ("pin", "bus"):
                continue
            direction = pin["attributes"].get("direction")
            if direction not in ("input", "output", "inout"):
                raise PowerError(f"{path}: pin {pin['args'][0]} has no direction")
            energies = []
            for power in pin["groups"]:
                if power["kind"] != "internal_power":
                    continue
                for edge in power["groups"]:
                    if edge["kind"] in ("rise_power", "fall_power"):
                        energies.append((power["attributes"].get("when", ""), edge["kind"],
                                         [value * energy_unit for value in table_values(edge, path)]))
            pins[pin["args"][0]] = {
                "direction": direction,
                "clock": pin["attributes"].get("clock", "") == "true",
                "width": widths.get(pin["attributes"].get("bus_type", ""), 1) if pin["kind"] == "bus" else 0,
                "energies": energies,
            }
        if "cell_leakage_power" not in cell["attributes"]:
            raise PowerError(f"{path}: cell {cell['args'][0]} has no cell_leakage_power")
        clocks = [name for name, pin in pins.items() if pin["clock"]]
        if len(clocks) != 1:
            raise PowerError(f"{path}: cell {cell['args'][0]} has {len(clocks)} clock pins, expected one")
        cells[cell["args"][0]] = {
            "pins": pins,
            "clock": clocks[0],
            "leakage": number(cell["attributes"]["cell_leakage_power"], f"{path} leakage") * leakage_unit,
        }
    if not cells:
        raise PowerError(f"{path} defines no cell")
    return cells


def pin_energy(pin):
    """Energy of one toggle, the mean of rise and fall, with its spread over slews and conditions."""
    rises = [value for when, kind, values in pin["energies"] if kind == "rise_power" for value in values]
    falls = [value for when, kind, values in pin["energies"] if kind == "fall_power" for value in values]
    if not rises or not falls:
        return None
    low = (min(rises) + min(falls)) / 2.0
    high = (max(rises) + max(falls)) / 2.0
    return {"toggle": high, "low": low}


# Read the gate-level netlist
def net_names(expression, where):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise PowerError(f"{where}: cannot parse '{expression[:60]}'")
        expression = expression[1:-1]
    names = []
    for item in expression.split(","):
        item = item.strip()
        if re.match(r"^\d*'[bBhHdDoO]?[0-9a-fA-FxXzZ_]+$", item):
            names.append(None)
            continue
        match = re.match(r"^\\?(\S+?)\s*(\[(\d+)(:(\d+))?\])?$", item)
        if not match:
            raise PowerError(f"{where}: cannot parse the net '{item[:60]}'")
        base = match.group(1)
        if match.group(4):
            first, last = int(match.group(3)), int(match.group(5))
            step = 1 if last >= first else -1
            names += [f"{base}[{bit}]" for bit in range(first, last + step, step)]
        elif match.group(2):
            names.append(f"{base}[{match.group(3)}]")
        else:
            names.append(base)
    return names


def read_netlist(path, macros):
    need_file(path)
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)(^|\s)//.*$", " ", text)
    start = re.search(r"\bmodule\s+(\S+)\s*\(", text)
    if not start:
        raise PowerError(f"{path} has no module")
    end = text.find(";", start.end())
    instances = {}
    alias = {}
    statement_pattern = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
    connection_pattern = re.compile(r"\.\s*(\w+)\s*\(([^()]*)\)")
    for statement in text[end + 1:].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword == "endmodule" or statement.startswith("endmodule"):
            break
        if keyword in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            continue
        if keyword == "assign":
            match = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if not match:
                raise PowerError(f"{path}: cannot parse '{statement[:80]}'")
            left = net_names(match.group(1), path)
            right = net_names(match.group(2), path)
            if len(right) != len(left):
                raise PowerError(f"{path}: cannot pair the bits of '{statement[:80]}'")
            for target, source in zip(left, right):
                if target is not None and source is not None:
                    alias[target] = source
            continue
        if keyword == "module":
            raise PowerError(f"{path} holds more than one module")
        match = statement_pattern.match(statement)
        if not match or "#" in match.group(1) + match.group(2):
            raise PowerError(f"{path}: cannot parse '{statement[:80]}'")
        cell, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        if connection_pattern.sub("", body).replace(",", "").strip():
            raise PowerError(f"{path}: cannot parse the connections of {name}")
        pins = {}
        for pin, expression in connection_pattern.findall(body):
            pins[pin] = [net for net in net_names(expression, f"{path} instance {name}") if net is not None]
        if name in instances:
            raise PowerError(f"{path}: instance {name} appears twice")
        instances[name] = {"cell": cell, "pins": pins}

    def resolve(net):
        seen = set()
        while net in alias and net not in seen:
            seen.add(net)
            net = alias[net]
        return net

    driver = {}
    loads = collections.defaultdict(list)
    for name, instance in instances.items():
        macro = macros.get(instance["cell"])
        instance["inputs"] = []
        instance["outputs"] = []
        for pin, nets in instance["pins"].items():
            if macro is not None:
                if pin not in macro["pins"]:
                    raise PowerError(f"{path}: {name} has the pin {pin}, which its Liberty lacks")
                output = macro["pins"][pin]["direction"] == "output"
            else:
                output = pin in CELL_OUTPUTS
            for net in nets:
                net = resolve(net)
                if output:
                    driver[net] = name
                    instance["outputs"].append(net)
                else:
                    loads[net].append(name)
                    instance["inputs"].append(net)
        # Spare cells leave their outputs open, so the netlist names inputs only.
        spare = SPARE_NAMES.match(name) is not None
        if instance["pins"] and macro is None and not spare and not any(pin in CELL_OUTPUTS for pin in instance["pins"]):
            raise PowerError(f"{path}: {name} ({instance['cell']}) has no pin known as an output")
    return {"instances": instances, "driver": driver, "loads": loads}


# Assign instances to units
def classify(name, cell, macro_prefixes, macro_cells):
    """The row of an instance by its name alone, or None for logic that takes its unit from its loads."""
    if "." in name:
        first = name.split(".", 1)[0]
        if first in macro_prefixes:
            return ("macro", first) if cell in macro_cells else ("gate", first)
        return ("unit", first)
    if FILL_CELLS.match(cell):
        return ("fill", FILL_ROW)
    if name.startswith("clock_") and name[len("clock_"):] in macro_prefixes:
        return ("gate", name[len("clock_"):])
    if CLOCK_NAMES.match(name):
        return ("clock", CLOCK_ROW)
    if REPAIR_NAMES.match(name):
        return ("repair", REPAIR_ROW)
    if PORT_NAMES.match(name):
        return ("port", PORT_ROW)
    if SPARE_NAMES.match(name):
        return ("spare", SPARE_ROW)
    return None


def vote(counter):
    if not counter:
        return None
    best = max(counter.values())
    return min(unit for unit, votes in counter.items() if votes == best)


def assign_units(netlist, macro_cells):
    instances = netlist["instances"]
    driver = netlist["driver"]
    loads = netlist["loads"]
    macro_prefixes = {name.split(".", 1)[0] for name, instance in instances.items()
                      if instance["cell"] in macro_cells}
    rows = {}
    kind = {}
    for name, instance in instances.items():
        found = classify(name, instance["cell"], macro_prefixes, macro_cells)
        if found is None:
            kind[name] = "logic"
        else:
            kind[name] = found[0]
            rows[name] = found[1]

    # Resolve logic and buffers from their loads
    # Votes come from unit cells only, so logic in front of a macro, a clock
    # gate or a port takes its unit from its drivers in the second pass.
    transparent = [name for name in instances if kind[name] in ("logic", "repair", "port")]
    is_transparent = set(transparent)
    through = {}
    waiting = {}
    users = collections.defaultdict(set)
    for name in transparent:
        below = set()
        for net in instances[name]["outputs"]:
            for load in loads.get(net, []):
                if load in is_transparent and load != name:
                    below.add(load)
        waiting[name] = len(below)
        for load in below:
            users[load].add(name)
    ready = collections.deque(name for name in transparent if waiting[name] == 0)
    resolved = set()

    def load_vote(name):
        counter = collections.Counter()
        for net in instances[name]["outputs"]:
            for load in loads.get(net, []):
                if kind[load] == "unit":
                    counter[rows[load]] += 1
                elif load in is_transparent and through.get(load):
                    counter[through[load]] += 1
        return vote(counter)

    while ready:
        name = ready.popleft()
        resolved.add(name)
        through[name] = load_vote(name)
        for user in users[name]:
            waiting[user] -= 1
            if waiting[user] == 0:
                ready.append(user)

    # A loop through logic should not exist, but is resolved without order if it does.
    looped = [name for name in transparent if name not in resolved]
    for name in looped:
        through[name] = load_vote(name)
    by_loads = sum(1 for name in transparent if kind[name] == "logic" and through.get(name))

    # Resolve the rest from their drivers
    def driver_vote(name):
        counter = collections.Counter()
        for net in instances[name]["inputs"]:
            source = driver.get(net)
            if source is None:
                continue
            if kind[source] == "unit":
                counter[rows[source]] += 1
            elif source in is_transparent and through.get(source):
                counter[through[source]] += 1
        return vote(counter)

    by_drivers = 0
    pending = [name for name in transparent if not through.get(name)]
    changed = True
    while pending and changed:
        changed = False
        left = []
        for name in pending:
            unit = driver_vote(name)
            if unit:
                through[name] = unit
                by_drivers += kind[name] == "logic"
                changed = True
            else:
                left.append(name)
        pending = left

    unassigned = 0
    for name in transparent:
        if kind[name] == "logic":
            if through.get(name):
                rows[name] = through[name]
            else:
                rows[name] = UNASSIGNED_ROW
                unassigned += 1
    counts = {"logic": sum(1 for name in transparent if kind[name] == "logic"), "by_loads": by_loads,
              "by_drivers": by_drivers, "unassigned": unassigned, "looped": len(looped)}
    return rows, kind, macro_prefixes, counts


# Load one run folder
def netlist_path(folder, given):
    if given:
        return need_file(given)
    for candidate in (os.path.join(folder, "layout", "final.v"), os.path.join(folder, "final.v")):
        if os.path.isfile(candidate):
            return candidate
    raise PowerError(f"{folder} holds no netlist (layout/final.v or final.v); name one with --before-netlist "
                     "or --after-netlist")


def load_run(label, folder, netlist_file, clock):
    if not os.path.isdir(folder):
        raise PowerError(f"the run folder {folder} is missing")
    print(f"power_report: reading the {label} run {folder}", flush=True)
    run = {"label": label, "folder": folder}
    run["report"] = read_report(folder, clock)
    figures = run["report"]["figures"]
    libraries = sorted(name for name in os.listdir(need_folder(os.path.join(folder, "power")))
                       if re.match(r"^macro\d+\.lib$", name))
    if not libraries:
        raise PowerError(f"{folder}/power holds no macro Liberty (macro0.lib)")
    run["macro_cells"] = {}
    for library in libraries:
        run["macro_cells"].update(read_macro_liberty(os.path.join(folder, "power", library)))
    run["libraries"] = [os.path.join(folder, "power", library) for library in libraries]
    print(f"power_report: reading {folder}/power/instances.tsv", flush=True)
    run["instances"] = read_instances(os.path.join(folder, "power", "instances.tsv"))
    print(f"power_report: reading {folder}/activity/activity.tcl", flush=True)
    run["activity"] = read_activity(os.path.join(folder, "activity", "activity.tcl"))
    run["netlist_file"] = netlist_path(folder, netlist_file)
    print(f"power_report: reading {run['netlist_file']}", flush=True)
    netlist = read_netlist(run["netlist_file"], run["macro_cells"])

    # Check that the files are of one run
    # The sign-off run writes its netlist without fill, decap and tap cells.
    listed = {name for name, row in run["instances"].items()
              if name in netlist["instances"] or not FILL_CELLS.match(row["cell"])}
    placed = set(netlist["instances"])
    for name in set(run["instances"]) - listed:
        netlist["instances"][name] = {"cell": run["instances"][name]["cell"], "pins": {}, "inputs": [], "outputs": []}
    if listed != placed:
        parts = []
        for names, where in ((placed - listed, "the netlist"), (listed - placed, "the power table")):
            if names:
                parts.append(f"{len(names)} instances are only in {where} ({', '.join(sorted(names)[:3])} ...)")
        raise PowerError(f"{run['netlist_file']} and {folder}/power/instances.tsv are not of one run, "
                         + " and ".join(parts))
    for name, row in run["instances"].items():
        if netlist["instances"][name]["cell"] != row["cell"]:
            raise PowerError(f"{name} is a {row['cell']} in instances.tsv and a "
                             f"{netlist['instances'][name]['cell']} in {run['netlist_file']}")
    sums = {part: sum(row[part] for row in run["instances"].values()) * 1e3
            for part in ("internal", "switching", "leakage", "total")}
    for part in ("internal", "switching", "leakage"):
        figure = figures[f"{part}_power_mw"]
        if abs(sums[part] - figure) > 1e-3 * max(figure, 1.0):
            raise PowerError(f"{folder}: instances.tsv gives {sums[part]:.4f} mW of {part} power and report.json "
                             f"{figure:.4f} mW")
    run["sums"] = sums

    # Derive the power that the limits add
    macros = sorted((name for name, row in run["instances"].items() if row["cell"] in run["macro_cells"]),
                    key=natural)
    if not macros:
        raise PowerError(f"{folder}: no instance of {', '.join(run['macro_cells'])}")
    macro_liberty_mw = sum(run["instances"][name]["total"] for name in macros) * 1e3
    added = figures["macro_power_mw"] - macro_liberty_mw
    beyond = figures["power_mw"] - sums["total"]
    if abs(added - beyond) > 0.01 + 1e-3 * abs(beyond):
        raise PowerError(f"{folder}: the macros' added power is {added:.4f} mW by macro_power_mw but "
                         f"{beyond:.4f} mW by power_mw")
    run["macros"] = macros
    run["added_mw"] = added
    run["added_each_mw"] = added / len(macros)

    print(f"power_report: assigning {len(netlist['instances'])} instances to units", flush=True)
    run["rows"], run["kinds"], run["macro_prefixes"], run["assignment"] = assign_units(netlist, run["macro_cells"])
    counts = run["assignment"]
    print(f"power_report: {counts['by_loads']} logic cells took their unit from their loads, "
          f"{counts['by_drivers']} from their drivers, {counts['unassigned']} found none, "
          f"{counts['looped']} cells lie on loops", flush=True)
    run["simulated_period_ns"] = simulated_period(run, clock)
    run["sram"] = [sram_figures(run, name) for name in macros]
    return run


def simulated_period(run, clock):
    if clock not in run["activity"]:
        raise PowerError(f"{run['folder']}/activity/activity.tcl has no activity of the clock port {clock}")
    toggles = run["activity"][clock][0]
    if toggles <= 0:
        raise PowerError(f"{run['folder']}: the clock port {clock} does not toggle in the workload")
    return 2e9 / toggles


# Count one macro's accesses and power
def sram_figures(run, name):
    cell = run["macro_cells"][run["instances"][name]["cell"]]
    activity = run["activity"]
    seconds = run["report"]["figures"]["workload_ns"] * 1e-9
    period = run["simulated_period_ns"]
    pins = {}
    for pin in (cell["clock"], ENABLE_PIN, WRITE_PIN):
        key = f"{name}.{pin}"
        if key not in activity:
            raise PowerError(f"{run['folder']}/activity/activity.tcl has no activity of {key}")
        pins[pin] = activity[key]
    clock_toggles, _ = pins[cell["clock"]]
    enable_toggles, enable_duty = pins[ENABLE_PIN]
    write_toggles, write_duty = pins[WRITE_PIN]
    edges = clock_toggles / 2.0 * seconds
    accesses = enable_duty * run["report"]["figures"]["workload_ns"] / period
    writes = None
    if write_duty <= enable_duty * 1.001 + 1e-12:
        writes = write_duty * run["report"]["figures"]["workload_ns"] / period

    # Add up the Liberty pin energies
    clock_energy = pin_energy(cell["pins"][cell["clock"]])
    if clock_energy is None:
        raise PowerError(f"{run['libraries'][0]}: the clock pin {cell['clock']} has no internal power")
    clock_w = clock_toggles * clock_energy["toggle"]
    input_w = 0.0
    for pin_name, pin in cell["pins"].items():
        if pin_name == cell["clock"] or pin["direction"] != "input":
            continue
        energy = pin_energy(pin)
        keys = [f"{name}.{pin_name}[{bit}]" for bit in range(pin["width"])] if pin["width"] else [f"{name}.{pin_name}"]
        for key in keys:
            if key not in activity:
                raise PowerError(f"{run['folder']}/activity/activity.tcl has no activity of {key}")
            if energy is not None:
                input_w += activity[key][0] * energy["toggle"]

    row = run["instances"][name]
    prefix = name.split(".", 1)[0]
    gate_w = sum(run["instances"][other]["total"] for other, unit in run["rows"].items()
                 if run["kinds"][other] == "gate" and unit == prefix)
    gate_cells = collections.Counter(run["instances"][other]["cell"] for other, unit in run["rows"].items()
                                     if run["kinds"][other] == "gate" and unit == prefix)
    return {
        "name": name, "prefix": prefix, "cell": run["instances"][name]["cell"],
        "clock_pin": cell["clock"], "clock_toggles": clock_toggles, "enable_toggles": enable_toggles,
        "write_toggles": write_toggles, "edges": edges, "accesses": accesses, "writes": writes,
        "added_w": run["added_each_mw"] * 1e-3, "leakage_w": row["leakage"],
        "rest_w": row["internal"] + row["switching"], "internal_w": row["internal"],
        "clock_w": clock_w, "input_w": input_w,
        "access_rate": accesses / seconds, "edge_rate": clock_toggles / 2.0,
        "gate_w": gate_w, "gate_cells": gate_cells,
        "clock_energy": clock_energy, "clock_energy_toggle": clock_energy["toggle"],
        "liberty_leakage_w": cell["leakage"], "switching_w": row["switching"],
    }


# Write the document
def paragraph(lines, text):
    lines.extend(textwrap.wrap(text, width=78, break_long_words=False, break_on_hyphens=False))
    lines.append("")


def heading(lines, text, mark="-"):
    lines += [text, mark * len(text), ""]


def list_table(lines, headers, rows, widths=None):
    lines.append(".. list-table::")
    lines.append("   :header-rows: 1")
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [headers] + rows:
        lines.append(f"   * - {row[0]}")
        for cell in row[1:]:
            lines.append(f"     - {cell}")
    lines.append("")


def milliwatts(value):
    return f"{value:.3f}"


def difference(value):
    text = f"{value:+.3f}"
    return "0.000" if text in ("+0.000", "-0.000") else text


def rate(value):
    if value == 0:
        return "0"
    exponent = int(math.floor(math.log10(abs(value))))
    return f"{value / 10 ** exponent:.4f}e{exponent}"


def picojoules(value):
    return f"{value * 1e12:.3f}"


def unit_rows(runs):
    """Row names in a fixed order: units, macros, clock tree, buffers, fill."""
    units = set()
    families = collections.OrderedDict()
    for run in runs:
        for name, row in run["rows"].items():
            if run["kinds"][name] in ("unit", "logic") and row != UNASSIGNED_ROW:
                units.add(row)
        for prefix in sorted(run["macro_prefixes"], key=natural):
            families.setdefault(re.sub(r"\d+$", "", prefix), set()).add(prefix)

    def unit_key(unit):
        stem = re.sub(r"\d+$", "", unit)
        place = UNIT_ORDER.index(stem) if stem in UNIT_ORDER else len(UNIT_ORDER)
        return (place, natural(unit))

    ordered = [("unit", unit, f"``{unit}``") for unit in sorted(units, key=unit_key)]
    family_order = sorted(families, key=lambda family: ("snap" not in family, family))
    for family in family_order:
        members = sorted(families[family], key=natural)
        span = f"``{members[0]}`` to ``{members[-1]}``" if len(members) > 1 else f"``{members[0]}``"
        ordered.append(("macro", frozenset(members), f"{span}, SRAMs"))
        ordered.append(("gate", frozenset(members), f"{span}, clock gates and leaf buffers"))
    ordered.append(("added", None, "SRAMs, added by the limits"))
    spares = any(row == SPARE_ROW for run in runs for row in run["rows"].values())
    for row in (CLOCK_ROW, REPAIR_ROW, PORT_ROW, SPARE_ROW, FILL_ROW, UNASSIGNED_ROW):
        if row == SPARE_ROW and not spares:
            continue
        ordered.append(("row", row, row[0].upper() + row[1:]))
    return ordered


def table_key(run, name):
    kind = run["kinds"][name]
    row = run["rows"][name]
    if kind in ("unit", "logic") and row != UNASSIGNED_ROW:
        return ("unit", row)
    if kind in ("macro", "gate"):
        return (kind, row)
    return ("row", row)


def unit_power(run, kind, key):
    if "aggregate" not in run:
        aggregate = collections.defaultdict(lambda: [0, 0.0])
        for name in run["rows"]:
            entry = aggregate[table_key(run, name)]
            entry[0] += 1
            entry[1] += run["instances"][name]["total"] * 1e3
        run["aggregate"] = aggregate
    if kind == "added":
        return len(run["macros"]), run["added_mw"]
    members = key if kind in ("macro", "gate") else [key]
    cells = sum(run["aggregate"][(kind, member)][0] for member in members if (kind, member) in run["aggregate"])
    milli = sum(run["aggregate"][(kind, member)][1] for member in members if (kind, member) in run["aggregate"])
    return cells, milli


def runs_table(lines, runs, clock):
    rows = []
    for run in runs:
        figures = run["report"]["figures"]
        rows.append([run["label"].capitalize(), f"``{run['folder']}``", run["report"]["name"],
                     run["report"]["verdict"], f"{figures['workload_ns']:.3f}",
                     f"{figures[f'period_{clock}_ns']:.5f}", f"{run['simulated_period_ns']:.5f}",
                     run["report"]["digest"][:12]])
    list_table(lines, ["Run", "Folder", "Configuration", "Verdict", "Workload (ns)", "Signed-off period (ns)",
                       "Simulated period (ns)", "report.json SHA-256 (first 12 digits)"], rows)


def component_table(lines, runs):
    components = [
        ("Total", lambda figures, run: figures["power_mw"]),
        ("Internal", lambda figures, run: figures["internal_power_mw"]),
        ("Switching", lambda figures, run: figures["switching_power_mw"]),
        ("Leakage", lambda figures, run: figures["leakage_power_mw"]),
        ("Added by the limits", lambda figures, run: figures["power_mw"] - run["sums"]["total"]),
        ("Clock", lambda figures, run: figures["clock_power_mw"]),
        ("Sequential", lambda figures, run: figures["sequential_power_mw"]),
        ("Combinational", lambda figures, run: figures["combinational_power_mw"]),
        ("Macro", lambda figures, run: figures["macro_power_mw"]),
        ("Rest (total less macro)", lambda figures, run: figures["power_mw"] - figures["macro_power_mw"]),
    ]
    headers = ["Component"] + [f"{run['label'].capitalize()} (mW)" for run in runs]
    if len(runs) == 2:
        headers.append("Difference (mW)")
    rows = []
    for label, value in components:
        values = [value(run["report"]["figures"], run) for run in runs]
        row = [label] + [milliwatts(item) for item in values]
        if len(runs) == 2:
            row.append(difference(values[1] - values[0]))
        rows.append(row)
    list_table(lines, headers, rows)


def unit_table(lines, runs):
    headers = ["Unit"]
    for run in runs:
        headers += [f"{run['label'].capitalize()}, cells", f"{run['label'].capitalize()} (mW)"]
    if len(runs) == 2:
        headers.append("Difference (mW)")
    rows = []
    totals = [0.0 for run in runs]
    for kind, key, label in unit_rows(runs):
        found = [unit_power(run, kind, key) for run in runs]
        if all(cells == 0 for cells, milli in found):
            continue
        row = [label]
        for index, (cells, milli) in enumerate(found):
            totals[index] += milli
            row += [str(cells), milliwatts(milli)]
        if len(runs) == 2:
            row.append(difference(found[1][1] - found[0][1]))
        rows.append(row)
    row = ["Total"]
    for index, run in enumerate(runs):
        power = run["report"]["figures"]["power_mw"]
        if abs(totals[index] - power) > 1e-3 * power:
            raise PowerError(f"{run['folder']}: the units add up to {totals[index]:.4f} mW, not to power_mw")
        row += [str(len(run["instances"])), milliwatts(totals[index])]
    if len(runs) == 2:
        row.append(difference(totals[1] - totals[0]))
    rows.append(row)
    list_table(lines, headers, rows)


def assignment_table(lines, runs):
    rows = []
    for run in runs:
        counts = run["assignment"]
        gate_cells = collections.Counter()
        for figures in run["sram"]:
            gate_cells.update(figures["gate_cells"])
        held = ", ".join(f"{count} {cell}" for cell, count in sorted(gate_cells.items())) or "none"
        rows.append([run["label"].capitalize(), f"``{run['netlist_file']}``", str(counts["logic"]),
                     str(counts["by_loads"]), str(counts["by_drivers"]), str(counts["unassigned"]), held])
    list_table(lines, ["Run", "Netlist", "Logic cells without a unit", "Assigned by loads", "Assigned by drivers",
                       "Not assigned", "SRAM clock gates and leaf buffers"], rows)


def activity_table(lines, run):
    rows = []
    for figures in run["sram"]:
        writes = figures["writes"]
        rows.append([f"``{figures['prefix']}``", rate(figures["clock_toggles"]), rate(figures["enable_toggles"]),
                     rate(figures["write_toggles"]), f"{figures['edges']:.1f}", f"{figures['accesses']:.2f}",
                     "not known" if writes is None else f"{figures['accesses'] - writes:.2f}",
                     "not known" if writes is None else f"{writes:.2f}"])
    clock_pin = run["sram"][0]["clock_pin"]
    list_table(lines, ["SRAM", f"``{clock_pin}`` (toggles/s)", f"``{ENABLE_PIN}`` (toggles/s)",
                       f"``{WRITE_PIN}`` (toggles/s)", "Rising clock edges", "Accesses", "Reads", "Writes"], rows)


def sram_power_table(lines, run):
    rows = []
    for figures in run["sram"]:
        total = figures["added_w"] + figures["leakage_w"] + figures["rest_w"]
        rows.append([f"``{figures['prefix']}``", milliwatts(figures["added_w"] * 1e3),
                     milliwatts(figures["leakage_w"] * 1e3), milliwatts(figures["rest_w"] * 1e3),
                     milliwatts(figures["clock_w"] * 1e3), milliwatts(total * 1e3),
                     milliwatts(figures["gate_w"] * 1e3)])
    list_table(lines, ["SRAM", "Added (mW)", "Leakage (mW)", "Rest (mW)", "Clock pin share of the rest (mW)",
                       "Total (mW)", "Clock gate and leaf buffer (mW)"], rows)


def mean(run, key):
    return sum(figures[key] for figures in run["sram"]) / len(run["sram"])


def per_access(run, key):
    accesses = mean(run, "access_rate")
    return mean(run, key) / accesses if accesses > 0 else None


def e_access(run):
    inputs = per_access(run, "input_w")
    return None if inputs is None else 2.0 * mean(run, "clock_energy_toggle") + inputs


def energy_table(lines, runs):
    def joules(value):
        return "no access" if value is None else picojoules(value)

    def edges_per_access(run):
        accesses = mean(run, "access_rate")
        return f"{mean(run, 'edge_rate') / accesses:.2f}" if accesses > 0 else "no access"

    def per_edge(run):
        edges = mean(run, "edge_rate")
        return picojoules(mean(run, "rest_w") / edges) if edges > 0 else "no edge"

    table = [
        ("P_added, added by the limits (mW)", lambda run: milliwatts(run["added_each_mw"])),
        ("P_leakage, Liberty leakage (mW)", lambda run: milliwatts(mean(run, "liberty_leakage_w") * 1e3)),
        ("Clock pin energy of one toggle, Liberty (pJ)", lambda run: picojoules(mean(run, "clock_energy_toggle"))),
        ("Clock pin energy of one access, two toggles (pJ)",
         lambda run: picojoules(2.0 * mean(run, "clock_energy_toggle"))),
        ("Input pin energy of one access in the workload (pJ)", lambda run: joules(per_access(run, "input_w"))),
        ("E_access, Liberty (pJ)", lambda run: joules(e_access(run))),
        ("Accesses per second in the workload", lambda run: rate(mean(run, "access_rate"))),
        ("Rising clock edges per access", edges_per_access),
        ("Measured rest over accesses (pJ)", lambda run: joules(per_access(run, "rest_w"))),
        ("Of which switching of the SRAM outputs (pJ)", lambda run: joules(per_access(run, "switching_w"))),
        ("Measured rest over rising clock edges (pJ)", per_edge),
        ("Liberty internal power over measured (ratio)",
         lambda run: f"{(mean(run, 'clock_w') + mean(run, 'input_w')) / mean(run, 'internal_w'):.5f}"),
    ]
    rows = [[label] + [value(run) for run in runs] for label, value in table]
    list_table(lines, ["Figure"] + [run["label"].capitalize() for run in runs], rows)


def write_document(path, runs, command, clock):
    lines = []
    folders = " and ".join(run["folder"] for run in runs)
    lines += [f".. Generated by '{command}' (scripts/power_report.py) from the sign-off run folders {folders}. "
              "Do not edit.", ""]
    heading(lines, "Power on the workload", "=")
    last = runs[-1]
    cell_name = last["sram"][0]["cell"]
    corner = f" at the {last['report']['corner']} corner" if last["report"]["corner"] else ""
    paragraph(lines,
        f"Witherod-BMRX holds {len(last['macros'])} SRAM macros ({cell_name}) on {clock}, among "
        f"{len(last['instances'])} instances. These tables give you its power on the gate-level workload"
        f"{corner}, as the sign-off command computed it from the final netlist, its parasitics and the "
        "workload's activity. They split the power by component, by unit and by SRAM, and derive the energy of "
        "one SRAM access, so that you can scale the SRAM power to your own access rate.")

    # List the runs
    heading(lines, "Runs")
    paragraph(lines,
        "Each run folder is the output of one sign-off run. Its report gives the figures, its power table gives "
        "each instance, and its activity file gives the toggles and duty of each pin. The simulated period is "
        f"that of the {clock} port in the workload, from its toggles, and a cycle count below is a time in the "
        "workload divided by it.")
    runs_table(lines, runs, clock)

    # Split by component
    heading(lines, "Power by component")
    paragraph(lines,
        "The internal, switching and leakage rows hold the Liberty power of every cell and macro. The power that "
        "the sign-off limits add to each SRAM lies in the total and in the macro row only, so the row of added "
        "power is the total less the other three. The clock, sequential, combinational and macro rows add up to "
        "the total, and the rest is the total less the macro row.")
    component_table(lines, runs)

    # Split by unit
    heading(lines, "Power by unit")
    paragraph(lines,
        "An instance whose name begins with a unit (``u_stats.``) belongs to that unit. The rows of the SRAMs "
        "split each macro from its clock gate, which is every other instance under its name, and from its leaf "
        "buffer (``clock_`` and the SRAM's name). Among the instances without a unit in their name, "
        "``clkbuf_*`` and ``clock_*`` cells form the clock tree, ``rebuffer*``, ``hold*``, ``load_slew*``, "
        "``fanout*`` and ``record_decay_isolation*`` cells are repair buffers, and ``input*`` and ``output*`` "
        "cells are port buffers. These buffers stay in rows of their own, as do the fill, decap and tap cells"
        + (", and the spare cells (``spare_*``)." if any(row == SPARE_ROW for run in runs for row in run["rows"].values())
           else "."))
    paragraph(lines,
        "Every other instance is logic, with a synthesis name (``_012345_``) or a ``remap*`` or "
        "``record_decay_*`` name. It is counted to the unit that most of its loads belong to, looking through "
        "other such logic and through repair buffers. Logic whose loads are only SRAM pins, clock gates or "
        "ports takes the unit that most of its drivers belong to. The power that the limits add to the SRAMs "
        "has a row of its own, so that the rows add up to the total.")
    assignment_table(lines, runs)
    unit_table(lines, runs)

    # Count SRAM edges and accesses
    heading(lines, "SRAM activity")
    paragraph(lines,
        "Each SRAM's clock pin toggles twice for each clock edge that reaches it, so its rising edges are half "
        f"its toggles over the workload. Its accesses are the cycles with ``{ENABLE_PIN}`` high, the duty of "
        f"``{ENABLE_PIN}`` times the workload over the simulated period. The writes are the cycles with "
        f"``{WRITE_PIN}`` high and the reads are the other accesses. The burst controller raises ``{WRITE_PIN}`` "
        f"only together with ``{ENABLE_PIN}``, and the split is given only where the activity agrees, with "
        f"``{WRITE_PIN}`` high for no more cycles than ``{ENABLE_PIN}``.")
    for run in runs:
        heading(lines, f"SRAM activity, {run['label']} run", "~")
        activity_table(lines, run)

    # Split each SRAM's power
    heading(lines, "SRAM power")
    paragraph(lines,
        "The power of each SRAM is the power that the sign-off limits add to it, its Liberty leakage, and the "
        "rest, which is its internal and switching power on the workload. The clock pin's share of the rest is "
        "its toggles times the Liberty energy of one toggle. The power of the SRAM's clock gate and leaf buffer "
        "is given beside it and is not part of its total.")
    for run in runs:
        heading(lines, f"SRAM power, {run['label']} run", "~")
        sram_power_table(lines, run)

    # Derive the energy of one access
    heading(lines, "Energy of one SRAM access")
    cell = last["macro_cells"][cell_name]
    energy = pin_energy(cell["pins"][cell["clock"]])
    input_energies = sorted({round(pin_energy(pin)["toggle"] * 1e15, 3) for name, pin in cell["pins"].items()
                             if pin["direction"] == "input" and name != cell["clock"] and pin_energy(pin)})
    input_text = " or ".join(f"{value / 1e3:.3f} pJ" for value in input_energies) or "no energy"
    output_energy = any(pin["energies"] for pin in cell["pins"].values() if pin["direction"] == "output")
    conditioned = any(when for when, kind, values in cell["pins"][cell["clock"]]["energies"])
    spread = "" if abs(energy["toggle"] - energy["low"]) < 1e-18 else (
        f" at most, and {picojoules(energy['low'])} pJ at least over slews and conditions")
    paragraph(lines,
        f"The Liberty view of {cell_name} gives its clock pin {picojoules(energy['toggle'])} pJ for each "
        f"toggle{spread}. An access at a gated clock pin is one rising and one falling edge, so it takes "
        f"{picojoules(2.0 * energy['toggle'])} pJ there. "
        + ("The clock pin's energy depends on the pin conditions of the view. " if conditioned else
           "The view gives the clock pin no energy that depends on a read or a write. ")
        + ("The read data outputs have energies of their own. " if output_energy else
           "The read data outputs have no energy of their own. ")
        + f"Each toggle of an input pin takes {input_text}, so a read and a write take the clock pin's energy "
        "and that of the inputs that change, which the table gives as it was in the workload.")
    paragraph(lines,
        "You can scale the power of one SRAM to your own access rate f, in accesses per second, as "
        "P = P_added + P_leakage + E_access x f, with the terms of the table.")
    energy_table(lines, runs)
    paragraph(lines,
        "The figures of the workload are means over the SRAMs. The measured rest over accesses comes close to "
        "E_access where the gate gives the SRAM one rising clock edge for each access. It is larger by the "
        "switching power of the nets that the SRAM drives, which the table gives too.")
    for run in runs:
        accesses = mean(run, "access_rate")
        if accesses <= 0:
            paragraph(lines, f"No SRAM was accessed in the {run['label']} run, so it gives no energy of an access.")
            continue
        ratio = mean(run, "edge_rate") / accesses
        measured = per_access(run, "rest_w")
        if ratio > 1.05:
            per_cycle = mean(run, "rest_w") / mean(run, "edge_rate")
            paragraph(lines,
                f"In the {run['label']} run each SRAM clock pin receives {ratio:.0f} rising edges for each access, "
                "because the SRAMs are clocked in every cycle. The measured rest over accesses is then "
                f"{measured / e_access(run):.0f} times E_access, and the formula holds for these SRAMs only with f "
                f"taken as the clock rate and E_access as the energy of one cycle ({picojoules(per_cycle)} pJ).")
        else:
            deviation = measured / e_access(run) - 1.0
            paragraph(lines,
                f"In the {run['label']} run each SRAM clock pin receives {ratio:.2f} rising edges for each access, "
                f"and the measured rest over accesses is {picojoules(measured)} pJ, {deviation * 100:+.1f}% from "
                "E_access" + (", more than the Liberty energies explain." if abs(deviation) > 0.1 else "."))

    temporary = path + ".part"
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")
    os.replace(temporary, path)


def main():
    parser = argparse.ArgumentParser(description="Write the power tables of one or two sign-off runs.")
    parser.add_argument("--before", help="run folder before the change")
    parser.add_argument("--after", help="run folder after the change")
    parser.add_argument("--before-netlist", help="netlist of the run before (default: its layout/final.v or final.v)")
    parser.add_argument("--after-netlist", help="netlist of the run after (default: its layout/final.v or final.v)")
    parser.add_argument("--clock", default="core_clk", help="clock port of the SRAMs")
    parser.add_argument("--command", help="the command to name in the first line (default: this one)")
    parser.add_argument("--output", required=True, help="the reStructuredText file to write")
    arguments = parser.parse_args()

    command = arguments.command or " ".join(["python3"] + sys.argv)
    try:
        if not arguments.before and not arguments.after:
            raise PowerError("give --before, --after or both")
        runs = []
        if arguments.before:
            runs.append(load_run("before", arguments.before, arguments.before_netlist, arguments.clock))
        if arguments.after:
            runs.append(load_run("after", arguments.after, arguments.after_netlist, arguments.clock))
        write_document(arguments.output, runs, command, arguments.clock)
    except (PowerError, OSError, UnicodeDecodeError) as error:
        print(f"power_report: ERROR {error}; {arguments.output} not written", file=sys.stderr, flush=True)
        sys.exit(1)
    print(f"power_report: wrote {arguments.output}", flush=True)


if __name__ == "__main__":
    main()
