#!/usr/bin/env python3
"""BMRX lane capture document"""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import textwrap

LANES = [0, 1, 2]
FLOP_NAME = re.compile(r"^u_lane(\d)\.(capture_data\[(\d+)\]|capture_valid)(\$\S*)?$")
EXPECTED = [f"capture_data[{bit}]" for bit in range(18)] + ["capture_valid"]
COLUMNS = ["flop", "lane_clock", "early_ps", "late_ps",
           "setup_ps", "setup_start", "setup_launch", "setup_capture",
           "hold_ps", "hold_start", "hold_launch", "hold_capture"]
HEADER_KEYS = ["corner", "layout", "parasitics"]


class ReportError(Exception):
    pass


def number(text, path, line_number, column):
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{path} line {line_number}: {column} is '{text}', not a number")


def expected_start(lane, register):
    if register == "capture_valid":
        return f"lane{lane}_valid"
    bit = re.search(r"\[(\d+)\]", register).group(1)
    return f"lane{lane}_data[{bit}]"


def read_report(path, corner):
    """Read one corner's rows and check each against its lane and port."""
    if not os.path.isfile(path):
        raise ReportError(f"{path} is missing")
    header = {}
    columns = None
    flops = {lane: {} for lane in LANES}
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                continue
            fields = line.split("\t")
            if columns is None and len(fields) == 2 and fields[0] in HEADER_KEYS:
                header[fields[0]] = fields[1]
                continue
            if columns is None:
                if fields != COLUMNS:
                    raise ReportError(f"{path} line {line_number}: unexpected header '{line}'")
                columns = fields
                continue
            if len(fields) != len(COLUMNS):
                raise ReportError(f"{path} line {line_number}: {len(fields)} fields, expected {len(COLUMNS)}")
            row = dict(zip(COLUMNS, fields))
            match = FLOP_NAME.match(row["flop"])
            if not match:
                raise ReportError(f"{path} line {line_number}: '{row['flop']}' is no lane capture flop")
            lane = int(match.group(1))
            register = match.group(2)
            clock = f"lane{lane}_clk"
            if row["lane_clock"] != clock:
                raise ReportError(f"{path} line {line_number}: {row['flop']} is reported on {row['lane_clock']}")
            for side in ("setup", "hold"):
                start = row[f"{side}_start"]
                if start != expected_start(lane, register):
                    raise ReportError(f"{path} line {line_number}: the {side} path of {row['flop']} starts at "
                                      f"{start}, not at {expected_start(lane, register)}")
                if row[f"{side}_launch"] != clock or row[f"{side}_capture"] != clock:
                    raise ReportError(f"{path} line {line_number}: the {side} path of {row['flop']} runs from "
                                      f"{row[f'{side}_launch']} to {row[f'{side}_capture']}, not in {clock}")
            if register in flops[lane]:
                raise ReportError(f"{path} line {line_number}: {row['flop']} appears twice")
            flops[lane][register] = {
                "early": number(row["early_ps"], path, line_number, "early_ps"),
                "late": number(row["late_ps"], path, line_number, "late_ps"),
                "setup": number(row["setup_ps"], path, line_number, "setup_ps"),
                "hold": number(row["hold_ps"], path, line_number, "hold_ps"),
            }
    if columns is None:
        raise ReportError(f"{path} has no column header")
    for key in HEADER_KEYS:
        if key not in header:
            raise ReportError(f"{path} does not name its {key}")
    if header["corner"] != corner:
        raise ReportError(f"{path} is the report of {header['corner']}, not of {corner}")
    for lane in LANES:
        missing = [register for register in EXPECTED if register not in flops[lane]]
        if missing:
            raise ReportError(f"{path}: lane {lane} lacks {', '.join(missing)}")
    return header, flops


def digest(path):
    """A file's SHA-256 in hex."""
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def spef_digest(path):
    """A SPEF's SHA-256 in hex, without its *DATE line."""
    # The date changes with every extraction, so that the whole file's digest
    # differs between two extractions of one layout.
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for line in handle:
            if not line.startswith(b"*DATE "):
                hasher.update(line)
    return hasher.hexdigest()


def signed(report_path, layout, layout_digest):
    """Say whether the sign-off run of this report judged the layout."""
    with open(report_path) as handle:
        report = json.load(handle)
    verdict = report.get("verdict", "unknown")
    judged = report.get("inputs", {}).get(layout)
    if judged is None:
        return f"The sign-off report ``{report_path}`` (verdict {verdict}) does not name ``{layout}``."
    if judged != layout_digest:
        return (f"The layout is NOT the one that the sign-off report ``{report_path}`` judged "
                f"(its digest there begins {judged[:12]}).")
    return f"The layout is the one that the sign-off report ``{report_path}`` judged, with the verdict {verdict}."


# Documents that make signoff itself writes, which leave the tree clean
WRITTEN_BY_SIGNOFF = {"doc/lane_capture.rst", "doc/track_hold/lane_capture.rst", "doc/layout/bmrx.png",
                      "doc/track_hold/bmrx.png", "doc/integration.rst"}


def commit():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    changed = [line[3:] for line in status.splitlines() if line.strip() and line[3:] not in WRITTEN_BY_SIGNOFF]
    return head + ("-dirty" if changed else "")


def arrival(flop):
    """Clock arrival midway between the early and the late edge."""
    return (flop["early"] + flop["late"]) / 2.0


def paragraph(lines, text):
    lines.extend(textwrap.wrap(text, width=78, break_long_words=False, break_on_hyphens=False))
    lines.append("")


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


def write_document(path, corners, reports, skew_limit, sources):
    lines = []
    title = "Lane capture report"
    lines += [".. Generated by 'make lane-report' (scripts/lane_report.tcl and scripts/lane_report.py). Do not edit.", ""]
    lines += [title, "=" * len(title), ""]
    first = reports[corners[0]][0]
    paragraph(lines,
        "Witherod-BMRX captures each of its three ADC lanes in a register of 19 flops "
        "(``u_laneN.capture_data[0]`` to ``[17]`` and ``u_laneN.capture_valid``) on the lane's own clock. "
        "This report gives the clock arrival, setup slack and hold slack of every one of them against the pin "
        "data window, and the skew within each lane, on the signed layout with the sign-off extraction.")
    paragraph(lines,
        "The window is valid from 200 ps before to 180 ps after each rising lane-clock edge at the pins. The "
        "functional constraints state it as input delays against the lane clock pin, so the slacks below are "
        "those of the window, less the clock uncertainty (22 ps for setup, 8 ps for hold) and with 5% on-chip "
        "variation. The clock arrival is the rising edge's latency from the lane clock pin to the flop, midway "
        "between its early and late values, and the skew is the spread of these arrivals over the lane's "
        f"19 flops, against the limit of {skew_limit:.0f} ps.")
    lines.append("Source")
    lines.append("------")
    lines.append("")
    paragraph(lines,
        f"This file was generated by ``make lane-report`` at commit ``{sources['commit']}``. OpenROAD timed each "
        "corner in a session of its own, with the functional constraints and that corner's SPEF. "
        + sources["signed"] + " A SPEF's digest leaves out its ``*DATE`` line, which changes with every "
        "extraction, so that two extractions of one layout give one digest.")
    rows = [["Layout", f"``{first['layout']}``", sources["layout"][:12]]]
    for corner in corners:
        rows.append([f"Parasitics, {corner}", f"``{reports[corner][0]['parasitics']}``", sources[corner][:12]])
    list_table(lines, ["Input", "File", "SHA-256 (first 12 digits)"], rows)

    # Summary
    lines.append("Summary")
    lines.append("-------")
    lines.append("")
    rows = []
    verdicts = []
    for lane in LANES:
        for corner in corners:
            flops = reports[corner][1][lane]
            setup = min(flops, key=lambda name: flops[name]["setup"])
            hold = min(flops, key=lambda name: flops[name]["hold"])
            arrivals = [arrival(flop) for flop in flops.values()]
            skew = max(arrivals) - min(arrivals)
            good = flops[setup]["setup"] >= 0 and flops[hold]["hold"] >= 0 and skew <= skew_limit
            verdicts.append(good)
            rows.append([f"``lane{lane}_clk``", corner,
                         f"{flops[setup]['setup']:+.1f} (``{setup}``)",
                         f"{flops[hold]['hold']:+.1f} (``{hold}``)",
                         f"{min(arrivals):.1f} to {max(arrivals):.1f}",
                         f"{skew:.1f}", "met" if good else "missed"])
    list_table(lines, ["Lane clock", "Corner", "Worst setup slack (ps)", "Worst hold slack (ps)",
                       "Clock arrival (ps)", "Skew (ps)", "Budget"], rows)

    # One table a lane
    for lane in LANES:
        heading = f"Lane {lane}"
        lines += [heading, "-" * len(heading), ""]
        headers = ["Flop"]
        for corner in corners:
            headers += [f"Arrival {corner} (ps)", f"Setup {corner} (ps)", f"Hold {corner} (ps)"]
        rows = []
        for register in EXPECTED:
            row = [f"``{register}``"]
            for corner in corners:
                flop = reports[corner][1][lane][register]
                row += [f"{arrival(flop):.1f}", f"{flop['setup']:+.1f}", f"{flop['hold']:+.1f}"]
            rows.append(row)
        list_table(lines, headers, rows)

    temporary = path + ".part"
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")
    os.replace(temporary, path)
    return all(verdicts)


def main():
    parser = argparse.ArgumentParser(description="Write the lane capture report from the corners' timing.")
    parser.add_argument("--report", action="append", default=[], metavar="CORNER=TSV",
                        help="the report of scripts/lane_report.tcl for one corner; give SS and FF")
    parser.add_argument("--skew-limit", type=float, required=True, help="within-lane skew limit in ps")
    parser.add_argument("--corners", default="SS,FF", help="corners that must be reported")
    parser.add_argument("--signoff-report", required=True, help="report.json of the sign-off run that judged the layout")
    parser.add_argument("--output", required=True, help="the reStructuredText file to write")
    arguments = parser.parse_args()

    corners = arguments.corners.split(",")
    paths = {}
    try:
        for item in arguments.report:
            corner, separator, path = item.partition("=")
            if not separator:
                raise ReportError(f"--report {item} is not CORNER=TSV")
            paths[corner] = path
        reports = {}
        sources = {"commit": commit()}
        for corner in corners:
            if corner not in paths:
                raise ReportError(f"no report for the {corner} corner")
            print(f"lane_report: reading {paths[corner]}", flush=True)
            reports[corner] = read_report(paths[corner], corner)
            sources[corner] = spef_digest(reports[corner][0]["parasitics"])
        layouts = {reports[corner][0]["layout"] for corner in corners}
        if len(layouts) != 1:
            raise ReportError(f"the corners were timed on different layouts: {', '.join(sorted(layouts))}")
        layout = layouts.pop()
        sources["layout"] = digest(layout)
        sources["signed"] = signed(arguments.signoff_report, layout, sources["layout"])
    except (ReportError, OSError, ValueError, subprocess.CalledProcessError) as error:
        print(f"lane_report: ERROR {error}; {arguments.output} not written", file=sys.stderr, flush=True)
        sys.exit(1)

    met = write_document(arguments.output, corners, reports, arguments.skew_limit, sources)
    print(f"lane_report: wrote {arguments.output}, every lane {'meets' if met else 'does NOT meet'} its budget",
          flush=True)


if __name__ == "__main__":
    main()
