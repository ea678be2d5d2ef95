#!/usr/bin/env python3
"""BMRX clock tree and lane capture check"""

import argparse
import os
import sys
from collections import defaultdict

CORNERS = ["slow", "fast"]
LANES = ["lane0_clk", "lane1_clk", "lane2_clk"]
CAPTURE_FLOPS = 19
MACROS = 12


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
    """Read one limit from the environment that make exports."""
    value = os.environ.get(name, "").strip()
    if not value:
        sys.exit(f"check_clocks: the setting {name} is missing; run it through 'make check-clocks'")
    return float(value)


def read_report(path, checker):
    """Read the latency and capture rows of one corner's report."""
    latencies = defaultdict(list)
    captures = defaultdict(list)
    columns = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if columns is None:
                columns = fields
                continue
            row = dict(zip(columns, fields))
            try:
                key = (row["corner"], row["clock"])
                early = float(row["early_ps"])
                late = float(row["late_ps"])
                if row["kind"] in ("latency", "macro"):
                    latencies[key].append((row["pin"], early, late, row["kind"]))
                elif row["kind"] == "capture":
                    captures[key].append((row["pin"], early, late, float(row["setup_ps"]), float(row["hold_ps"])))
                else:
                    raise ValueError(f"unknown kind {row['kind']}")
            except (KeyError, ValueError) as error:
                checker.item(f"report line {number}", False, f"{path} cannot be read: {error}")
    return latencies, captures


def middle(early, late):
    return (early + late) / 2.0


def main():
    parser = argparse.ArgumentParser(description="Check clock insertion, skew and the lane capture window.")
    parser.add_argument("reports", nargs="+", help="one report of scripts/report_clocks.tcl for each corner")
    arguments = parser.parse_args()
    insertion_limit = setting("CLOCK_INSERTION_LIMIT")
    skew_limit = setting("CLOCK_SKEW_LIMIT")
    lane_skew_limit = setting("LANE_SKEW_LIMIT")
    checker = Checker()

    latencies = defaultdict(list)
    captures = defaultdict(list)
    for path in arguments.reports:
        print(f"check_clocks: reading {path}", flush=True)
        found_latencies, found_captures = read_report(path, checker)
        for key, rows in found_latencies.items():
            latencies[key].extend(rows)
        for key, rows in found_captures.items():
            captures[key].extend(rows)

    for corner in CORNERS:
        # Core clock insertion and skew over its registers and macro pins
        rows = latencies.get((corner, "core_clk"), [])
        if not rows:
            checker.item(f"core_clk {corner}", False, "no register latency in the reports")
            continue
        macros = [row for row in rows if row[3] == "macro"]
        checker.item(f"core_clk macro pins {corner}", len(macros) == MACROS,
                     f"{len(macros)} of {MACROS} in the report" + (
                         f", {min(row[1] for row in macros):.1f} to {max(row[2] for row in macros):.1f} ps" if macros else ""))
        latest = max(rows, key=lambda row: row[2])
        checker.item(f"core_clk insertion {corner}", latest[2] <= insertion_limit,
                     f"{latest[2]:.1f} ps late at {latest[0]}, limit {insertion_limit:.0f} ps, "
                     f"{len(rows) - len(macros)} registers and {len(macros)} macro pins")
        middles = sorted((middle(row[1], row[2]), row[0]) for row in rows)
        skew = middles[-1][0] - middles[0][0]
        checker.item(f"core_clk skew {corner}", skew <= skew_limit,
                     f"{skew:.1f} ps from {middles[0][0]:.1f} ps ({middles[0][1]}) to {middles[-1][0]:.1f} ps "
                     f"({middles[-1][1]}), limit {skew_limit:.0f} ps")

        # Lane capture flops against the pin window
        for lane in LANES:
            rows = captures.get((corner, lane), [])
            checker.item(f"{lane} capture flops {corner}", len(rows) == CAPTURE_FLOPS,
                         f"{len(rows)} of {CAPTURE_FLOPS} in the report")
            if not rows:
                continue
            setup = min(rows, key=lambda row: row[3])
            hold = min(rows, key=lambda row: row[4])
            checker.item(f"{lane} capture setup {corner}", setup[3] >= 0.0, f"worst {setup[3]:.1f} ps at {setup[0]}")
            checker.item(f"{lane} capture hold {corner}", hold[4] >= 0.0, f"worst {hold[4]:.1f} ps at {hold[0]}")
            middles = [middle(row[1], row[2]) for row in rows]
            skew = max(middles) - min(middles)
            checker.item(f"{lane} capture skew {corner}", skew <= lane_skew_limit,
                         f"{skew:.1f} ps over {len(rows)} flops, insertion {min(middles):.1f} to {max(middles):.1f} ps, "
                         f"limit {lane_skew_limit:.0f} ps")

    print(f"check_clocks: {checker.passes} passed, {checker.failures} failed", flush=True)
    sys.exit(1 if checker.failures or not checker.passes else 0)


if __name__ == "__main__":
    main()
