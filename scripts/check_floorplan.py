#!/usr/bin/env python3
"""BMRX floorplan and scan check"""

import argparse
import os
import re
import sys
from collections import defaultdict

MACRO_ORDER = ["hist0", "hist1", "hist2", "hist3", "hist4", "hist5", "hist6", "hist7",
               "snap0", "snap1", "snap2", "snap3"]
# Scan, taps and repair buffers add to the 62% of the synthesized netlist.
UTILIZATION_LOW = -2.0
UTILIZATION_HIGH = 8.0
CHANNEL_TOLERANCE = 0.1
OUTLINE_TOLERANCE = 0.3
ASPECT_TOLERANCE = 0.05
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SPARE_FLOP = re.compile(r"spare_\d+_\d+_flop\d+$")
CHAIN_DOMAINS = ["core_clk"] * 8 + ["lane0_clk", "lane1_clk", "lane2_clk"]
# Ports of the interface: 3 lanes of 20, 35 configuration, 65 decision, 28 south
PORT_COUNT = 189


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
    value = os.environ.get(name)
    if value is None or value.strip() == "":
        sys.exit(f"check_floorplan: the setting {name} is missing; run it through 'make check-floorplan'")
    return value.strip()


def read_lef(paths):
    """Read the size, class and pin directions of each cell."""
    cells = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"width": 0.0, "height": 0.0, "class": "", "pins": {}}
                elif name and words[0] == "SIZE":
                    cells[name]["width"] = float(words[1])
                    cells[name]["height"] = float(words[3])
                elif name and words[0] == "CLASS" and not cells[name]["class"]:
                    cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    cells[name]["pins"][pin] = words[1]
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return cells


def read_def(path):
    """Read the outline, components, pins and nets of a DEF."""
    design = {"units": 1000, "die": None, "components": {}, "pins": {}, "nets": {}}
    section = None
    with open(path) as handle:
        text = "".join(line for line in handle if not line.lstrip().startswith("#"))
    for statement in text.replace("\n", " ").split(";"):
        words = statement.split()
        if not words:
            continue
        while len(words) > 1 and words[0] == "END":
            if words[1] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = None
            words = words[2:]
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and len(words) == 2:
            section = words[0]
            continue
        if section is None:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                design["die"] = numbers
        elif section == "COMPONENTS" and words[0] == "-":
            component = {"master": words[2], "status": None, "x": None, "y": None, "orient": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    component["status"] = word
                    component["x"] = int(words[index + 2])
                    component["y"] = int(words[index + 3])
                    component["orient"] = words[index + 5]
            design["components"][words[1]] = component
        elif section == "PINS" and words[0] == "-":
            if "SPECIAL" in words or "POWER" in words or "GROUND" in words:
                continue
            pin = {"net": words[words.index("NET") + 1] if "NET" in words else None,
                   "direction": words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None,
                   "layer": None, "x": None, "y": None}
            if "LAYER" in words:
                pin["layer"] = words[words.index("LAYER") + 1]
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED"):
                    pin["x"] = int(words[index + 2])
                    pin["y"] = int(words[index + 3])
            design["pins"][words[1]] = pin
        elif section == "NETS" and words[0] == "-":
            # Connections stand before the wires, whose points look alike
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", re.split(r"\+\s*(?:ROUTED|FIXED|COVER|USE)", statement)[0])
            layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))
            design["nets"][words[1]] = {"connections": connections, "layers": layers}
    return design


def macro_key(instance):
    match = re.match(r"u_(hist|snap)(\d+)[./]", instance.replace("\\", ""))
    return f"{match.group(1)}{match.group(2)}" if match else None


def check_outline(checker, design, core):
    width = core[2] - core[0]
    height = core[3] - core[1]
    planned_width = float(setting("CORE_WIDTH"))
    planned_height = float(setting("CORE_HEIGHT"))
    checker.item("outline", abs(width - planned_width) <= OUTLINE_TOLERANCE and abs(height - planned_height) <= OUTLINE_TOLERANCE,
                 f"core {width:.3f} x {height:.3f} um, planned {planned_width:.3f} x {planned_height:.3f} um")
    aspect = width / height
    planned_aspect = 1.0 / float(setting("CORE_ASPECT_RATIO"))
    checker.item("aspect", abs(aspect - planned_aspect) <= ASPECT_TOLERANCE,
                 f"{aspect:.3f} east-west over north-south, planned {planned_aspect:.2f}")


def check_utilization(checker, design, cells, core, scale):
    area = 0.0
    for name, component in design["components"].items():
        master = cells.get(component["master"])
        if master is None:
            checker.item("utilization", False, f"{name} has the unknown cell {component['master']}")
            return
        area += master["width"] * master["height"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * area / core_area
    planned = float(setting("CORE_UTILIZATION"))
    checker.item("utilization", planned + UTILIZATION_LOW <= utilization <= planned + UTILIZATION_HIGH,
                 f"{utilization:.1f}% of the core (cells, taps and macros), planned {planned:.0f}% of the "
                 f"synthesized netlist, allowed {planned + UTILIZATION_LOW:.0f}% to {planned + UTILIZATION_HIGH:.0f}%")


def check_macros(checker, design, cells, core, scale):
    macros = {}
    for name, component in design["components"].items():
        if cells[component["master"]]["class"].startswith("BLOCK"):
            macros[macro_key(name) or name] = (name, component)
    checker.item("macro count", sorted(macros) == sorted(MACRO_ORDER),
                 f"{len(macros)} macros: {', '.join(sorted(macros))}")
    if sorted(macros) != sorted(MACRO_ORDER):
        return []
    boxes = {}
    for key in MACRO_ORDER:
        name, component = macros[key]
        master = cells[component["master"]]
        if component["x"] is None:
            checker.item(f"macro u_{key}", False, "not placed")
            continue
        left = component["x"] / scale
        bottom = component["y"] / scale
        box = (left, bottom, left + master["width"], bottom + master["height"])
        boxes[key] = box
        inside = core[0] - 1e-3 <= box[0] and box[2] <= core[2] + 1e-3 and core[1] - 1e-3 <= box[1] and box[3] <= core[3] + 1e-3
        checker.item(f"macro u_{key}", inside and component["orient"] in ("N", "FN") and component["status"] in ("FIXED", "FIRM"),
                     f"at {box[0]:.3f} {box[1]:.3f}, orientation {component['orient']}, {component['status']}, "
                     f"{'inside' if inside else 'outside'} the core")

    # Decide the variant as the floorplan does
    pair_width = 2 * cells[macros["hist0"][1]["master"]]["width"] + float(setting("MACRO_CHANNEL"))
    core_width = core[2] - core[0]
    variant = "row" if core_width >= 6 * pair_width + float(setting("MACRO_EDGE_GAP")) else "two_tier"
    print(f"note  macros: the {variant} variant fits a core of {core_width:.2f} um", flush=True)

    # Pairs face their channel
    channels = []
    for west, east in zip(MACRO_ORDER[0::2], MACRO_ORDER[1::2]):
        if west not in boxes or east not in boxes:
            continue
        channel = boxes[east][0] - boxes[west][2]
        facing = macros[west][1]["orient"] == "FN" and macros[east][1]["orient"] == "N"
        level = abs(boxes[west][1] - boxes[east][1]) < 1e-3
        good = abs(channel - float(setting("MACRO_CHANNEL"))) <= CHANNEL_TOLERANCE and facing and level
        checker.item(f"pair u_{west} u_{east}", good,
                     f"channel {channel:.3f} um, orientations {macros[west][1]['orient']} {macros[east][1]['orient']} "
                     f"(pins face the channel in FN and N)")
        channels.append((boxes[west][2], boxes[east][0], boxes[west][3]))

    # Order and rows, the top edge within one pin track of the core's
    top = core[3]
    track = float(setting("MACRO_TRACK_PITCH"))
    if variant == "row":
        row = MACRO_ORDER
        on_top = all(0 <= top - boxes[key][3] < track for key in row if key in boxes)
        checker.item("macro row", on_top, "every macro stands at the north edge of the core")
    else:
        row = MACRO_ORDER[:10]
        stacked = (abs(boxes["snap2"][0] - boxes["snap0"][0]) < 1e-3 and boxes["snap2"][3] <= boxes["snap0"][1]
                   and 0 <= top - boxes["snap0"][3] < track)
        checker.item("macro tiers", stacked, "snapshot pair 2-3 stands below pair 0-1 at the east end")
    lefts = [boxes[key][0] for key in row if key in boxes]
    checker.item("macro order", lefts == sorted(lefts), "histogram pairs west, snapshot pairs east, in index order")
    return [boxes[key] for key in MACRO_ORDER if key in boxes], channels


def check_keepouts(checker, design, cells, macro_boxes, scale):
    halo_x = float(setting("MACRO_ROWS_HALO_X"))
    halo_y = float(setting("MACRO_ROWS_HALO_Y"))
    zones = [(b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y) for b in macro_boxes]
    intruders = []
    for name, component in design["components"].items():
        master = cells[component["master"]]
        if master["class"].startswith("BLOCK") or component["x"] is None:
            continue
        left = component["x"] / scale
        bottom = component["y"] / scale
        right = left + master["width"]
        upper = bottom + master["height"]
        for zone in zones:
            if left < zone[2] - 1e-3 and right > zone[0] + 1e-3 and bottom < zone[3] - 1e-3 and upper > zone[1] + 1e-3:
                intruders.append(name)
                break
    checker.item("keep-outs", not intruders,
                 f"{len(intruders)} cells in the macro halos of {halo_x} by {halo_y} um" +
                 (f", such as {intruders[0]}" if intruders else ""))


def check_pins(checker, design, die, core, channels, scale):
    sides = {}
    layers_bad = []
    unplaced = []
    for name, pin in design["pins"].items():
        if pin["x"] is None:
            unplaced.append(name)
            continue
        x = pin["x"] / scale
        y = pin["y"] / scale
        distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        sides[name] = (min(distance, key=distance.get), x, y)
        if pin["layer"] not in SIGNAL_LAYERS:
            layers_bad.append(f"{name} on {pin['layer']}")
    checker.item("pins placed", not unplaced and len(sides) == PORT_COUNT,
                 f"{len(sides)} of {PORT_COUNT} ports placed" + (f", {len(unplaced)} not" if unplaced else ""))
    checker.item("pin layers", not layers_bad, "every pin on M1 to M7" if not layers_bad else ", ".join(layers_bad[:5]))

    wanted = [("lane", r"lane\d_", "west"), ("configuration", r"cfg_", "north"), ("decision", r"dec_", "east"),
              ("clock, resets and scan", r"(core_clk|rst_|scan_)", "south")]
    for label, pattern, side in wanted:
        names = [n for n in sides if re.match(pattern, n)]
        wrong = [n for n in names if sides[n][0] != side]
        checker.item(f"{label} pins", bool(names) and not wrong,
                     f"{len(names) - len(wrong)} of {len(names)} on the {side} edge" +
                     (f", but {', '.join(wrong[:4])} elsewhere" if wrong else ""))

    # Lane 0 northmost, each clock amid its data
    middles = []
    for lane in range(3):
        data = [sides[n][2] for n in sides if n.startswith(f"lane{lane}_data")]
        clock = sides.get(f"lane{lane}_clk")
        good = bool(data) and clock is not None and min(data) < clock[2] < max(data)
        checker.item(f"lane {lane} clock pin", good,
                     f"clock at y {clock[2]:.2f} um, data from {min(data):.2f} to {max(data):.2f} um" if good
                     else "clock missing or outside its data")
        middles.append(sum(data) / len(data) if data else 0.0)
    checker.item("lane order", middles == sorted(middles, reverse=True), "lane 0 northmost, lane 2 southmost")

    # Configuration stream above the central channel
    core_middle = (core[0] + core[2]) / 2
    top_channels = [c for c in channels if core[3] - c[2] < float(setting("MACRO_TRACK_PITCH"))]
    if top_channels:
        central = min(top_channels, key=lambda c: (round(abs((c[0] + c[1]) / 2 - core_middle), 1), -c[0]))
        xs = [sides[n][1] for n in sides if n.startswith("cfg_")]
        good = bool(xs) and central[0] <= min(xs) and max(xs) <= central[1]
        checker.item("configuration pins over the central channel", good,
                     f"pins from x {min(xs):.2f} to {max(xs):.2f} um, channel {central[0]:.2f} to {central[1]:.2f} um")

    # Core clock at the southwest corner
    south = sorted((sides[n][1], n) for n in sides if sides[n][0] == "south")
    good = bool(south) and south[0][1] == "core_clk" and south[0][0] - core[0] < 10.0
    checker.item("core clock pin", good, f"westmost on the south edge at x {south[0][0]:.2f} um" if south else "missing")


def check_layers(checker, design):
    low = setting("MIN_ROUTING_LAYER")
    high = setting("MAX_ROUTING_LAYER")
    good = low in SIGNAL_LAYERS and high in SIGNAL_LAYERS
    checker.item("routing layers", good, f"signals from {low} to {high}, allowed M1 to M7")
    routed = sorted({layer for net in design["nets"].values() for layer in net["layers"]} - set(SIGNAL_LAYERS))
    checker.item("signal wires", not routed, "no signal wire above M7" if not routed else f"wires on {', '.join(routed)}")


def clock_domain(design, cells, instance, drivers):
    """Follow a clock pin back through gates and buffers to a port."""
    net = design["pin_nets"].get((instance, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        ports = [pin for inst, pin in design["nets"][net]["connections"] if inst == "PIN"]
        if ports:
            return ports[0]
        driver = drivers.get(net)
        if driver is None:
            return None
        inst = driver[0]
        net = design["pin_nets"].get((inst, "CLK")) or design["pin_nets"].get((inst, "A"))
    return None


def check_chains(checker, design, cells):
    scan = setting("SCAN_FLOP")
    design["pin_nets"] = {}
    drivers = {}
    for net, record in design["nets"].items():
        for inst, pin in record["connections"]:
            design["pin_nets"][(inst, pin)] = net
            if inst != "PIN":
                master = cells[design["components"][inst]["master"]]
                if master["pins"].get(pin) == "OUTPUT":
                    drivers[net] = (inst, pin)
    passers = {}
    for name, master in cells.items():
        inputs = [p for p, d in master["pins"].items() if d == "INPUT"]
        outputs = [p for p, d in master["pins"].items() if d == "OUTPUT"]
        if len(inputs) == 1 and len(outputs) == 1 and "CLK" not in master["pins"]:
            passers[name] = outputs[0]
    flops = [n for n, c in design["components"].items() if c["master"].startswith(scan)]
    stitched = [f for f in flops if (f, "SI") in design["pin_nets"]]
    if not stitched:
        print(f"note  chains: {len(flops)} scan flops, none stitched yet, so chains are not judged", flush=True)
        return

    # Follow each chain from its scan input, through buffers and inverters
    followers = defaultdict(list)
    for flop in stitched:
        followers[design["pin_nets"][(flop, "SI")]].append(flop)
    loads = defaultdict(list)
    for net, record in design["nets"].items():
        for inst, pin in record["connections"]:
            if inst != "PIN" and design["components"][inst]["master"] in passers:
                if cells[design["components"][inst]["master"]]["pins"].get(pin) == "INPUT":
                    loads[net].append(inst)

    def next_flops(net):
        found = []
        reached = [net]
        queue = [net]
        while queue:
            current = queue.pop()
            found.extend(followers.get(current, []))
            for inst in loads.get(current, []):
                output = design["pin_nets"].get((inst, passers[design["components"][inst]["master"]]))
                if output is not None and output not in reached:
                    reached.append(output)
                    queue.append(output)
        return found, reached
    chains = 0
    seen = set()
    for chain in range(len(CHAIN_DOMAINS)):
        net = design["pins"].get(f"scan_in[{chain}]", {}).get("net")
        length = 0
        domains = set()
        problems = []
        reached = []
        while net is not None:
            nexts, reached = next_flops(net)
            if len(nexts) != 1:
                if len(nexts) > 1:
                    problems.append(f"net {net} feeds {len(nexts)} scan inputs")
                break
            flop = nexts[0]
            if flop in seen:
                problems.append(f"{flop} is in two chains")
                break
            seen.add(flop)
            length += 1
            domains.add(clock_domain(design, cells, flop, drivers))
            if re.search(r"(first|second|third)_stage", flop):
                problems.append(f"{flop} is a synchronizer stage")
            net = design["pin_nets"].get((flop, "QN"))
        ends = design["pins"].get(f"scan_out[{chain}]", {}).get("net") in reached
        if not ends:
            problems.append("does not end at its scan output")
        if domains != {CHAIN_DOMAINS[chain]}:
            problems.append(f"clocked by {', '.join(sorted(str(d) for d in domains))}")
        if length and ends:
            chains += 1
        checker.item(f"chain {chain}", not problems and length > 0,
                     f"{length} flops in {CHAIN_DOMAINS[chain]}" + (f"; {'; '.join(problems)}" if problems else ""))
    checker.item("chain count", chains == len(CHAIN_DOMAINS) and len(seen) == len(stitched),
                 f"{chains} chains of {len(CHAIN_DOMAINS)}, holding {len(seen)} of {len(stitched)} stitched scan flops")
    unchained = sorted(set(flops) - seen)
    checker.item("scan flops on no chain", not unchained,
                 f"{len(unchained)} of {len(flops)} scan flops" + (f", such as {unchained[0]}" if unchained else ""))

    # Spare flops stay plain and off the chains, kept for metal-only fixes
    plain = setting("SCAN_PLAIN_FLOP")
    spares = sorted(n for n in design["components"] if SPARE_FLOP.match(n))
    scanned = [n for n in spares if not design["components"][n]["master"].startswith(plain)
               or n in seen or (n, "SI") in design["pin_nets"]]
    masters = ", ".join(sorted({design["components"][n]["master"] for n in spares if n not in scanned})) or "none"
    checker.item("spare flops", not scanned,
                 f"{len(spares) - len(scanned)} spare flops ({masters}) on no chain, plain flops kept for "
                 f"metal-only fixes" + (f"; {len(scanned)} are scan flops or stitched, such as {scanned[0]}"
                                        if scanned else ""))


def main():
    parser = argparse.ArgumentParser(description="Check a placed BMRX layout against its floorplan and scan targets.")
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    arguments = parser.parse_args()
    checker = Checker()

    print(f"check_floorplan: reading {arguments.def_path}", flush=True)
    lefs = setting("TECH_LEF").split() + setting("SC_LEF").split() + setting("ADDITIONAL_LEFS").split()
    cells = read_lef(lefs)
    design = read_def(arguments.def_path)
    scale = float(design["units"])
    die = [value / scale for value in design["die"]]
    margin = float(setting("CORE_MARGIN"))
    core = [die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin]

    check_outline(checker, design, core)
    check_utilization(checker, design, cells, core, scale)
    macro_boxes, channels = check_macros(checker, design, cells, core, scale) or ([], [])
    check_keepouts(checker, design, cells, macro_boxes, scale)
    check_pins(checker, design, die, core, channels, scale)
    check_layers(checker, design)
    check_chains(checker, design, cells)

    print(f"check_floorplan: {checker.passes} passed, {checker.failures} failed", flush=True)
    sys.exit(1 if checker.failures else 0)


if __name__ == "__main__":
    main()
