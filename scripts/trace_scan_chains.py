"""Scan chain trace of a netlist."""

import argparse
import pathlib
import re
import sys

from check_spares import Unreadable, read_used

INSTANCE = re.compile(r"^ (\S+) (\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
RECORD = re.compile(r"^scan: chain (\d+) in (\w+) holds (\d+) flops", re.M)
SCAN_FLOP = re.compile(r"SDF[HL]x\d+_ASAP7")
PASS_CELL = re.compile(r"(BUF|HB\d|INV|CKINV)\w*_ASAP7")
SPARE_FLOP = re.compile(r"spare_\d+_\d+_flop\d+$")


def read_netlist(path):
    """Map each net to its driver and list the scan flops."""
    drivers = {}
    flops = []
    spares = {}
    spare_pins = {}
    for master, name, pins in INSTANCE.findall(path.read_text()):
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        if SPARE_FLOP.match(name):
            spares[name] = master
            spare_pins[name] = connections
        if SCAN_FLOP.match(master):
            flops.append(name)
            if "QN" in connections and "SI" in connections:
                drivers[connections["QN"]] = (name, master, connections["SI"])
        elif PASS_CELL.match(master) and "A" in connections and "Y" in connections:
            drivers[connections["Y"]] = (name, master, connections["A"])
    return drivers, flops, spares, spare_pins


def trace(chain, drivers):
    """Walk back from a scan output to the scan input that feeds it."""
    net = f"scan_out[{chain}]"
    flops = []
    inverters = 0
    while net in drivers:
        name, master, source = drivers[net]
        if SCAN_FLOP.match(master):
            flops.append(name)
        elif "INV" in master:
            inverters += 1
        net = source
        if len(flops) > len(drivers):
            sys.exit(f"trace_scan_chains: chain {chain} loops")
    return net, flops, inverters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--record", required=True, type=pathlib.Path,
                        help="placement log with the stitched chain lengths")
    parser.add_argument("--chains", type=int, default=11)
    parser.add_argument("--output", required=True, type=pathlib.Path,
                        help="plusargs file for the shift bench")
    parser.add_argument("--used", type=pathlib.Path,
                        help="table of the spares that a metal-only fix used, whose flops must stay plain and unchained")
    args = parser.parse_args()

    # Read the used spares
    used = {}
    if args.used:
        try:
            used = read_used(args.used)
        except (Unreadable, OSError) as error:
            sys.exit(f"trace_scan_chains: {error}")

    # Read the stitched lengths
    record = {int(chain): int(length) for chain, _, length in RECORD.findall(args.record.read_text())}
    if sorted(record) != list(range(args.chains)):
        sys.exit(f"trace_scan_chains: {args.record} records chains {sorted(record)}")

    # Read the netlist
    drivers, all_flops, spares, spare_pins = read_netlist(args.netlist)
    print(f"trace_scan_chains: {len(all_flops)} scan flops in {args.netlist}")

    # Trace every chain
    failures = 0
    seen = set()
    plusargs = []
    print(f"{'chain':>5} {'flops':>6} {'record':>6} {'inverters':>9} {'inverted':>8}  result")
    for chain in range(args.chains):
        start, flops, inverters = trace(chain, drivers)
        inverted = (len(flops) + inverters) % 2
        problems = []
        if start != f"scan_in[{chain}]":
            problems.append(f"starts at {start}")
        if len(flops) != record[chain]:
            problems.append("length differs from the record")
        if seen & set(flops):
            problems.append("shares flops with another chain")
        seen |= set(flops)
        failures += bool(problems)
        result = "; ".join(problems) if problems else "ok"
        print(f"{chain:>5} {len(flops):>6} {record[chain]:>6} {inverters:>9} {inverted:>8}  {result}")
        plusargs.append(f"+length_{chain}={record[chain]} +inverted_{chain}={inverted}")

    # Find flops on no chain
    # Spare flops are plain flops on no chain, kept for metal-only fixes. A
    # spare that became a scan flop or joined a chain fails.
    unchained = len(all_flops) - len(seen & set(all_flops))
    print(f"trace_scan_chains: {unchained} scan flops on no chain")
    failures += unchained > 0
    scanned = sorted(name for name, master in spares.items() if SCAN_FLOP.match(master) or name in seen)
    used_flops = sorted(name for name in used if SPARE_FLOP.match(name))
    kept = [name for name in spares if name not in scanned and name not in used_flops]
    masters = ", ".join(sorted({spares[name] for name in kept})) or "none"
    print(f"trace_scan_chains: {len(kept)} spare flops ({masters}) on no chain, "
          "plain flops kept for metal-only fixes")
    if scanned:
        print(f"trace_scan_chains: {len(scanned)} spare flops are scan flops or on a chain, such as {scanned[0]}")
    failures += bool(scanned)

    # Used spare flops are new registers of a metal-only fix, plain and on no chain
    if args.used:
        print(f"trace_scan_chains: {len(used_flops)} used spare flops in {args.used}")
    for name in used_flops:
        if name not in spares:
            print(f"trace_scan_chains: used spare flop {name} is not in {args.netlist}")
            failures += 1
            continue
        pins = spare_pins[name]
        problems = []
        if spares[name] != used[name]["master"]:
            problems.append(f"listed as {used[name]['master']}")
        if SCAN_FLOP.match(spares[name]):
            problems.append("a scan flop")
        if name in seen:
            problems.append("on a chain")
        detail = f"CLK on {pins.get('CLK', 'no net')}, D on {pins.get('D', 'no net')}"
        if problems:
            print(f"trace_scan_chains: used spare flop {name} ({spares[name]}, {used[name]['function']}) is "
                  f"{' and '.join(problems)}, {detail}")
            failures += 1
        else:
            print(f"trace_scan_chains: used spare flop {name} ({spares[name]}, {used[name]['function']}) is a plain "
                  f"flop on no chain, {detail}")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(plusargs) + "\n")
    if failures:
        sys.exit(f"trace_scan_chains: FAIL, {failures} problems")
    print(f"trace_scan_chains: PASS, wrote {args.output}")


if __name__ == "__main__":
    main()
