#!/usr/bin/env python3
"""BMRX spare cell check"""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

SPARE_NAME = re.compile(r"^spare_(\d+)_(\d+)_([a-z_]+?)(\d+)$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
# Statements of one line before the sections, and sections passed over whole
HEADER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW",
                     "TRACKS", "GCELLGRID", "HISTORY", "TECHNOLOGY"}
SKIPPED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "PINS", "SPECIALNETS", "GROUPS", "BLOCKAGES",
                    "PROPERTYDEFINITIONS", "SCANCHAINS", "FILLS", "STYLES", "PINPROPERTIES"}
COMPONENT_OPTIONS = {"PLACED", "FIXED", "COVER", "UNPLACED", "SOURCE", "WEIGHT", "REGION", "HALO",
                     "ROUTEHALO", "PROPERTY", "EEQMASTER", "GENERATE", "MASKSHIFT"}
NET_OPTIONS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE",
               "PROPERTY", "PATTERN", "ESTCAP", "SHIELDNET", "VPIN", "SUBNET", "XTALK", "FREQUENCY",
               "ORIGINAL", "FIXEDBUMP", "VIRTUAL"}


class Unreadable(Exception):
    pass


class Checker:
    """Counts and prints the results of the checks."""

    def __init__(self):
        self.failures = 0
        self.passes = 0

    def item(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'}  {name}: {detail}", flush=True)
        if good:
            self.passes += 1
        else:
            self.failures += 1


def setting(name):
    """Read one flow setting from the environment that make exports."""
    value = os.environ.get(name, "").strip()
    if not value:
        raise Unreadable(f"the setting {name} is missing; run it through 'make check-spares'")
    return value


def read_lef(paths):
    """Read each cell's size and signal pin directions, and the sites' sizes."""
    cells = {}
    sites = {}
    for path in paths:
        name = None
        site = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"width": 0.0, "height": 0.0, "class": "", "pins": {}}
                elif words[0] == "SITE" and name is None:
                    site = words[1]
                elif site and words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                    site = None
                elif name and words[0] == "SIZE":
                    cells[name]["width"] = float(words[1])
                    cells[name]["height"] = float(words[3])
                elif name and words[0] == "CLASS" and not cells[name]["class"]:
                    cells[name]["class"] = words[1]
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    cells[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    cells[name]["pins"].pop(pin, None)
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                    pin = None
    return cells, sites


def statements(lines, first, section):
    """Gather a section's statements, each from its '-' to its ';'."""
    words = []
    for number, line in lines:
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        if text == f"END {section}":
            if words:
                raise Unreadable(f"line {number}: {section} ends inside a statement")
            return
        if not words and not text.startswith("-"):
            raise Unreadable(f"line {number}: unparsed line in {section}: {text[:60]}")
        words.extend(text.split())
        if words[-1] == ";" or text.endswith(";"):
            yield number, words
            words = []
    raise Unreadable(f"{section} from line {first} has no end")


def read_components(lines, first):
    components = {}
    for number, words in statements(lines, first, "COMPONENTS"):
        if len(words) < 3:
            raise Unreadable(f"line {number}: unparsed component")
        component = {"master": words[2], "status": None, "x": None, "y": None, "orient": None}
        index = 3
        while index < len(words) and words[index] != ";":
            if words[index] != "+" or index + 1 >= len(words) or words[index + 1] not in COMPONENT_OPTIONS:
                raise Unreadable(f"line {number}: unparsed component option '{' '.join(words[index:index + 2])}'")
            option = words[index + 1]
            if option in ("PLACED", "FIXED", "COVER"):
                try:
                    component.update(status=option, x=int(words[index + 3]), y=int(words[index + 4]),
                                     orient=words[index + 6])
                except (IndexError, ValueError):
                    raise Unreadable(f"line {number}: unparsed place of {words[1]}")
            index += 2
            while index < len(words) and words[index] not in ("+", ";"):
                index += 1
        components[words[1]] = component
    return components


def read_nets(lines, first):
    """Keep the connections of every net that reaches a spare cell, and mark its clock nets."""
    nets = {}
    clocks = set()
    name = None
    connecting = False
    for number, line in lines:
        text = line.strip()
        if not text or text.startswith("NEW ") or text.startswith("#"):
            continue
        if text == "END NETS":
            return nets, clocks
        head = text.split(None, 1)[0]
        if head == "-":
            words = text.split()
            if len(words) < 2:
                raise Unreadable(f"line {number}: unparsed net")
            name = words[1]
            connecting = True
            rest = text.split(None, 2)[2] if len(words) > 2 else ""
        elif head == "(" and connecting:
            rest = text
        elif head == "+" and name is not None:
            rest = text
            connecting = False
        elif head == ";" and name is not None:
            connecting = False
            continue
        else:
            raise Unreadable(f"line {number}: unparsed line in NETS: {text[:60]}")
        connections, _, options = rest.partition("+")
        if connecting or head == "-":
            if "spare_" in connections:
                nets.setdefault(name, []).extend(CONNECTION.findall(connections))
            elif name in nets:
                nets[name].extend(CONNECTION.findall(connections))
        if options or head == "+":
            connecting = False
            option = options.split()
            if not option or option[0] not in NET_OPTIONS:
                raise Unreadable(f"line {number}: unparsed net option '{text[:60]}'")
            if name in nets and re.search(r"\+\s*USE\s+CLOCK\b", text):
                clocks.add(name)
        if text.endswith(";"):
            connecting = False
    raise Unreadable(f"NETS from line {first} has no end")


def read_def(path):
    """Read the header, rows, components and spare nets of a DEF."""
    design = {"units": None, "die": None, "rows": [], "components": None, "nets": None, "clocks": set()}
    with open(path) as handle:
        lines = enumerate(handle, 1)
        ended = False
        for number, line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            head = words[0]
            if head == "END" and words[1:2] == ["DESIGN"]:
                ended = True
                break
            if head in HEADER_STATEMENTS:
                if words[-1] != ";":
                    raise Unreadable(f"line {number}: unparsed {head} statement")
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    design["units"] = int(words[3])
                elif head == "DIEAREA":
                    design["die"] = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                elif head == "ROW":
                    if len(words) < 11 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
                        raise Unreadable(f"line {number}: unparsed ROW statement")
                    design["rows"].append({"name": words[1], "site": words[2], "x": int(words[3]),
                                           "y": int(words[4]), "orient": words[5],
                                           "right": int(words[3]) + int(words[7]) * int(words[11])})
            elif head == "COMPONENTS":
                design["components"] = read_components(lines, number)
                if len(design["components"]) != int(words[1]):
                    raise Unreadable(f"line {number}: COMPONENTS says {words[1]}, "
                                     f"but {len(design['components'])} follow")
            elif head == "NETS":
                design["nets"], design["clocks"] = read_nets(lines, number)
            elif head in SKIPPED_SECTIONS:
                for _, inner in lines:
                    if inner.strip() == f"END {head}":
                        break
                else:
                    raise Unreadable(f"{head} from line {number} has no end")
            else:
                raise Unreadable(f"line {number}: unparsed line: {line.strip()[:60]}")
    if not ended:
        raise Unreadable("no END DESIGN, the file is cut short")
    for key, label in (("units", "UNITS"), ("die", "DIEAREA"), ("components", "COMPONENTS"), ("nets", "NETS")):
        if design[key] is None:
            raise Unreadable(f"no {label} section")
    if not design["rows"]:
        raise Unreadable("no ROW statements")
    return design


def group_plan():
    """List the cells of one group in order, with their masters and tie levels."""
    threshold = setting("SPARE_THRESHOLD")
    high = setting("SPARE_TIE_HIGH").split()
    plan = []
    counts = Counter()
    for item in setting("SPARE_CELLS").split():
        kind, _, cell = item.partition(":")
        plan.append((f"{kind}{counts[kind]}", kind, cell + threshold, "high" if kind in high else "low"))
        counts[kind] += 1
    return plan


def expected_points(design, cells, plan, sites):
    """Grid points whose row holds a whole group, clear of the macros' halos."""
    units = design["units"]
    die = design["die"]
    margin = round(float(setting("CORE_MARGIN")) * units)
    core = [die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin]
    pitch = round(float(setting("SPARE_PITCH")) * units)
    half = sum(round(cells[master]["width"] * units) for _, _, master, _ in plan) // 2
    halo_x = round(float(setting("MACRO_ROWS_HALO_X")) * units)
    halo_y = round(float(setting("MACRO_ROWS_HALO_Y")) * units)
    zones = []
    for component in design["components"].values():
        master = cells.get(component["master"])
        if master and master["class"] == "BLOCK" and component["x"] is not None:
            width = round(master["width"] * units)
            height = round(master["height"] * units)
            zones.append((component["x"] - halo_x, component["y"] - halo_y,
                          component["x"] + width + halo_x, component["y"] + height + halo_y))
    points = {}
    for grid_row in range((core[3] - core[1]) // pitch):
        for column in range((core[2] - core[0]) // pitch):
            x = core[0] + pitch // 2 + column * pitch
            y = core[1] + pitch // 2 + grid_row * pitch
            home = None
            for row in design["rows"]:
                height = round(sites[row["site"]][1] * units)
                if row["y"] <= y < row["y"] + height and row["x"] <= x - half and x + half <= row["right"]:
                    home = row
            clear = home is not None and not any(
                x + half > zone[0] and x - half < zone[2] and zone[1] <= y < zone[3] for zone in zones)
            if clear:
                points[(column, grid_row)] = (x, y, home)
    return points


def read_attributes(path):
    """Read the dont_touch flags of the spare cells and tie nets from the database."""
    header = "kind\tname\tmaster\tdont_touch\tstatus"
    cells = {}
    nets = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != header:
        raise Unreadable(f"{path} does not begin with the header '{header}'")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 5 or fields[0] not in ("cell", "net") or fields[3] not in ("0", "1"):
            raise Unreadable(f"{path}:{number}: unparsed line '{line[:80]}'")
        kind, name, master, dont_touch, status = fields
        table = cells if kind == "cell" else nets
        if name in table:
            raise Unreadable(f"{path}:{number}: {name} is listed twice")
        table[name] = {"master": master, "dont_touch": dont_touch == "1", "status": status}
    return cells, nets


USED_COLUMNS = ["instance", "master", "group", "function"]


def read_used(path):
    """Read the table of the spares that a metal-only fix used."""
    used = {}
    header = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split("\t")]
        if header is None:
            if fields != USED_COLUMNS:
                raise Unreadable(f"{path}:{number}: the header is '{line[:80]}', not the columns "
                                 f"{', '.join(USED_COLUMNS)} apart by tabs")
            header = number
            continue
        if len(fields) != len(USED_COLUMNS) or not all(fields):
            raise Unreadable(f"{path}:{number}: unparsed line '{line[:80]}'")
        instance, master, group, function = fields
        if instance in used:
            raise Unreadable(f"{path}:{number}: {instance} is listed twice")
        used[instance] = {"master": master, "group": group, "function": function}
    if header is None:
        raise Unreadable(f"{path} has no header line")
    if not used:
        raise Unreadable(f"{path} lists no spare")
    return used


def check_attributes(groups, attributes, used=frozenset()):
    """List what is wrong with the dont_touch flags: gates, ties and tie nets on, flops off.

    A used gate may keep or lose its flag, and so may the tie nets of its
    group, since the fix had to clear both to move its pins.
    """
    cells, nets = attributes
    problems = []
    seen = set()
    counts = Counter()
    for key, members in sorted(groups.items()):
        group_used = False
        for label, (name, component) in sorted(members.items()):
            seen.add(name)
            entry = cells.get(name)
            if entry is None:
                problems.append(f"{name} is not in the database")
                continue
            if entry["master"] != component["master"]:
                problems.append(f"{name} is {entry['master']} in the database and {component['master']} in the DEF")
            flop = label.startswith("flop")
            group_used = group_used or name in used
            if flop and entry["dont_touch"]:
                problems.append(f"{name} is a flop and dont_touch, which stops the clock tree builder")
            elif not flop and name in used:
                counts["used gate held" if entry["dont_touch"] else "used gate free"] += 1
            elif not flop and not entry["dont_touch"]:
                problems.append(f"{name} is not dont_touch")
            else:
                counts["flop free" if flop else "gate held"] += 1
        for level in ("high", "low"):
            net = f"spare_{key[0]}_{key[1]}_{level}"
            if net not in nets:
                problems.append(f"tie net {net} is not in the database")
            elif nets[net]["dont_touch"]:
                counts["net held"] += 1
            elif group_used:
                counts["used net free"] += 1
            else:
                problems.append(f"tie net {net} is not dont_touch")
    for name in sorted(set(cells) - seen)[:3]:
        problems.append(f"{name} is in the database and not in a group of the DEF")
    return problems, counts


def spare_groups(design):
    """Sort the spare components into groups by their names."""
    groups = defaultdict(dict)
    strays = []
    for name, component in design["components"].items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            strays.append(name)
            continue
        groups[(int(match.group(1)), int(match.group(2)))][f"{match.group(3)}{match.group(4)}"] = (name, component)
    return groups, strays


def pin_direction(design, cells, connection):
    """Give a pin's direction from its cell's LEF, and PORT for a block pin."""
    instance, pin = connection
    if instance == "PIN":
        return "PORT"
    component = design["components"].get(instance)
    master = cells.get(component["master"]) if component else None
    return master["pins"].get(pin, "") if master else ""


def check_used(instance, master, cells, design, pins, tie_nets, expected):
    """List what is wrong with one used spare: inputs on one net each, output driving loads alone."""
    problems = []
    ties = set(tie_nets.values())
    logic = 0
    loads = 0
    for pin, direction in cells[master]["pins"].items():
        nets = pins.get((instance, pin), [])
        if direction == "INPUT":
            if len(nets) != 1:
                problems.append(f"{instance} {pin} is on {', '.join(nets) or 'no net'}, not on one net")
                continue
            if pin == "CLK" and nets[0] not in design["clocks"]:
                problems.append(f"{instance} CLK is on {nets[0]}, which is no clock net")
            if nets[0] in ties:
                expected[nets[0]].add((instance, pin))
            else:
                logic += 1
            continue
        if len(nets) > 1:
            problems.append(f"{instance} output {pin} is on {len(nets)} nets, {', '.join(nets)}")
        for net in nets:
            if net in ties:
                problems.append(f"{instance} output {pin} drives the tie net {net}")
                continue
            others = [connection for connection in design["nets"][net] if connection != (instance, pin)]
            drivers = [connection for connection in others if pin_direction(design, cells, connection) == "OUTPUT"]
            if drivers:
                problems.append(f"{instance} output {pin} shares {net} with the driver {' '.join(drivers[0])}")
            loads += len(others) - len(drivers)
    if not logic and not loads:
        problems.append(f"{instance} is listed as used but still tied and open")
    elif not loads:
        problems.append(f"{instance} is listed as used but its output drives no load")
    return problems


def check_group(key, members, point, plan, cells, design, units, site_width, used=None, used_failures=None):
    """List what is wrong with one group: cells, place and ties.

    Without a used list every spare must be tied and open. With one, a listed
    spare must be connected instead, and an unlisted spare that is connected
    fails as such.
    """
    problems = []
    name = f"spare_{key[0]}_{key[1]}"
    wanted = {label: master for label, _, master, _ in plan}
    for label in sorted(set(members) - set(wanted)):
        problems.append(f"{members[label][0]} is no cell of a group")
    for label, master in wanted.items():
        if label not in members:
            problems.append(f"{name}_{label} is missing")
        elif members[label][1]["master"] != master:
            problems.append(f"{name}_{label} is {members[label][1]['master']}, not {master}")
    if problems:
        return problems

    # Place: one row, abutting in order, within reach of the grid point
    x, y, row = point
    left = None
    for label, _, master, _ in plan:
        component = members[label][1]
        if component["status"] != "FIXED":
            problems.append(f"{name}_{label} is {component['status'] or 'unplaced'}, not FIXED")
            continue
        if component["y"] != row["y"] or component["orient"] != row["orient"]:
            problems.append(f"{name}_{label} stands at y {component['y'] / units:.3f} {component['orient']}, "
                            f"not in {row['name']} at {row['y'] / units:.3f} {row['orient']}")
        if left is not None and component["x"] != left:
            problems.append(f"{name}_{label} does not abut the cell before it")
        left = component["x"] + round(cells[master]["width"] * units)
    if not problems:
        first = members[plan[0][0]][1]["x"]
        middle = (first + left) / 2
        reach = float(setting("SPARE_SHIFT")) * units + site_width
        if abs(middle - x) > reach:
            problems.append(f"{name} has its middle {abs(middle - x) / units:.3f} um from its grid point "
                            f"({x / units:.3f}, {y / units:.3f}), more than {reach / units:.3f} um")

    # Ties: every input on its own group's tie net, every other output open
    pins = defaultdict(list)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance.startswith(name + "_"):
                pins[(instance, pin)].append(net)
    tie_nets = {}
    for level, label in (("high", "tie_high0"), ("low", "tie_low0")):
        instance = f"{name}_{label}"
        output = [p for p, d in cells[members[label][1]["master"]]["pins"].items() if d == "OUTPUT"]
        nets = pins.get((instance, output[0]), []) if output else []
        if len(nets) != 1:
            problems.append(f"{instance} drives {len(nets)} nets, not one")
        else:
            tie_nets[level] = nets[0]
    expected = defaultdict(set)
    for label, kind, master, level in plan:
        instance = f"{name}_{label}"
        if used and instance in used and not kind.startswith("tie_"):
            found = check_used(instance, master, cells, design, pins, tie_nets, expected)
            if found:
                used_failures.add(instance)
            problems += found
            continue
        connected = False
        for pin, direction in cells[master]["pins"].items():
            nets = pins.get((instance, pin), [])
            if kind.startswith("tie_"):
                tie = "high" if kind == "tie_high" else "low"
                if tie in tie_nets:
                    expected[tie_nets[tie]].add((instance, pin))
                continue
            if direction == "INPUT":
                if level in tie_nets and nets == [tie_nets[level]]:
                    expected[tie_nets[level]].add((instance, pin))
                else:
                    problems.append(f"{instance} {pin} is on {', '.join(nets) or 'no net'}, "
                                    f"not on the group's {level} tie")
                    connected = connected or any(net not in tie_nets.values() for net in nets)
            elif nets:
                problems.append(f"{instance} output {pin} is on {', '.join(nets)}, not open")
                connected = True
        if connected and used is not None:
            problems.append(f"{instance} is connected and not in the used list")
    for net, wanted_pins in expected.items():
        extra = set(design["nets"][net]) - wanted_pins
        if extra:
            problems.append(f"tie net {net} also reaches {', '.join(' '.join(pin) for pin in sorted(extra)[:3])}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Check the spare groups of a BMRX layout against their grid.")
    parser.add_argument("--def", dest="def_path", required=True, help="placed, final or ECO DEF")
    parser.add_argument("--attributes", required=True,
                        help="dont_touch flags of the spares, from the database of the same layout")
    parser.add_argument("--used", help="table of the spares that a metal-only fix used, one a line")
    arguments = parser.parse_args()
    checker = Checker()

    print(f"check_spares: reading {arguments.def_path}", flush=True)
    try:
        cells, sites = read_lef(setting("TECH_LEF").split() + setting("SC_LEF").split()
                                + setting("ADDITIONAL_LEFS").split())
        plan = group_plan()
        for _, _, master, _ in plan:
            if master not in cells:
                raise Unreadable(f"the LEFs have no cell {master}")
        design = read_def(arguments.def_path)
        units = design["units"]
        site_width = round(min(size[0] for size in sites.values()) * units)
        points = expected_points(design, cells, plan, sites)
        attributes = read_attributes(arguments.attributes)
        used = read_used(arguments.used) if arguments.used else None
    except (Unreadable, OSError, ValueError, IndexError, KeyError) as error:
        print(f"check_spares: ERROR {error}", flush=True)
        sys.exit(2)

    # Groups against the grid
    groups, strays = spare_groups(design)
    checker.item("spare names", not strays,
                 "every spare cell is named spare_<column>_<row>_<type><n>" if not strays
                 else f"{len(strays)} spare cells without a group name, such as {strays[0]}")
    missing = sorted(set(points) - set(groups))
    unexpected = sorted(set(groups) - set(points))
    checker.item("grid points", not missing,
                 f"{len(points) - len(missing)} of {len(points)} grid points at a {setting('SPARE_PITCH')} um "
                 f"pitch hold a group" + (f", missing {', '.join(f'spare_{c}_{r}' for c, r in missing[:6])}"
                                          if missing else ""))
    checker.item("off the grid", not unexpected,
                 "no group outside the grid points over the rows" if not unexpected
                 else f"{len(unexpected)} groups at no grid point, such as spare_{unexpected[0][0]}_{unexpected[0][1]}")

    # Used list against the spares
    used_failures = set()
    if used is not None:
        for instance, row in sorted(used.items()):
            match = SPARE_NAME.match(instance)
            component = design["components"].get(instance)
            problems = []
            if not match or component is None:
                problems.append(f"{instance} is no spare of the DEF")
            else:
                group = f"spare_{match.group(1)}_{match.group(2)}"
                if row["group"] != group:
                    problems.append(f"{instance} is listed in {row['group']}, but it belongs to {group}")
                if row["master"] != component["master"]:
                    problems.append(f"{instance} is listed as {row['master']}, but it is {component['master']}")
                if match.group(3).startswith("tie_"):
                    problems.append(f"{instance} is a tie cell, which a fix leaves in place")
            for problem in problems:
                checker.item("used list", False, problem)
            if problems:
                used_failures.add(instance)

    # Each group's cells, place and ties
    bad_groups = 0
    for key in sorted(set(groups) & set(points)):
        problems = check_group(key, groups[key], points[key], plan, cells, design, units, site_width,
                               used, used_failures)
        if problems:
            bad_groups += 1
            for problem in problems:
                checker.item(f"group spare_{key[0]}_{key[1]}", False, problem)
    checked = len(set(groups) & set(points))
    checker.item("groups", bad_groups == 0,
                 f"{checked - bad_groups} of {checked} groups hold their {len(plan)} cells in order, fixed in one "
                 f"row near their grid point, inputs tied in the group and outputs open"
                 + (f" but for the {len(used)} used spare{'s' if len(used) != 1 else ''}" if used is not None else ""))
    if used is not None:
        checker.item("used spares", not used_failures,
                     f"{len(used) - len(used_failures)} of {len(used)} listed spares are connected, drive loads "
                     f"and stay in their groups: "
                     + ", ".join(f"{name} ({row['function']})" for name, row in sorted(used.items())))

    # Counts and area
    kinds = Counter()
    area = 0.0
    height = max(size[1] for size in sites.values())
    for members in groups.values():
        for label, (_, component) in members.items():
            kinds[component["master"]] += 1
            area += cells.get(component["master"], {"width": 0.0})["width"] * height
    wanted = Counter(master for _, _, master, _ in plan)
    good_counts = all(kinds[master] == count * len(points) for master, count in wanted.items()) and \
        sum(kinds.values()) == len(plan) * len(points)
    checker.item("cell counts", good_counts,
                 ", ".join(f"{kinds[master]} {master}" for master in wanted)
                 + f"; {sum(kinds.values())} cells, {area:.1f} um2")

    # Dont-touch flags from the database
    problems, held = check_attributes(groups, attributes, used or frozenset())
    for problem in problems[:6]:
        checker.item("dont_touch", False, problem)
    checker.item("dont_touch flags", not problems,
                 f"{held['gate held']} gates and ties and {held['net held']} tie nets dont_touch, "
                 f"{held['flop free']} flops free"
                 + (f", and of the used gates {held['used gate held']} dont_touch and {held['used gate free']} free, "
                    f"with {held['used net free']} tie nets of their groups free" if used is not None else "")
                 + (f"; {len(problems)} problems" if problems else ""))

    print(f"check_spares: {checker.passes} passed, {checker.failures} failed", flush=True)
    print(f"check_spares: {'PASS' if not checker.failures else 'FAIL'}", flush=True)
    sys.exit(1 if checker.failures else 0)


if __name__ == "__main__":
    main()
