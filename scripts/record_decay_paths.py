#!/usr/bin/env python3
"""BMRX timing before and after the record decay ECO"""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import textwrap

# Setup at the slow corner in the functional mode, hold at the fast corner in both modes
REQUIRED_SESSIONS = ["func_SS", "func_FF", "shift_FF"]
CHECKS = {"SS": "setup", "FF": "hold"}
HEADER_KEYS = ["layout", "parasitics", "corner", "mode", "check"]
COLUMNS = ["endpoint", "slack_ps", "startpoint", "launch", "capture", "cells"]
TITLE_LINE = "# BMRX endpoint slack, written by scripts/record_decay_paths.tcl"
PATH_SLACK = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)\s*$")
LARGEST_MOVES = 5
# The path report rounds to 0.01 ps and the table to 0.001 ps.
REPORT_AGREEMENT = 0.011


class ReportError(Exception):
    pass


def glob_pattern(text):
    """A name pattern with * for any run of characters, brackets taken literally."""
    return re.compile(re.escape(text).replace(r"\*", ".*") + "$")


def register_name(cell):
    """A register's RTL name, without the suffix that synthesis gave its flop."""
    return cell.split("$", 1)[0]


def endpoint_cell(endpoint):
    slash = endpoint.rfind("/")
    return endpoint[:slash] if slash >= 0 else None


def read_table(path, session):
    """Read one session's endpoint table and check its header against the session."""
    if not os.path.isfile(path):
        raise ReportError(f"{path} is missing")
    mode, corner = session.split("_")
    header = {}
    columns = None
    rows = {}
    total = None
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            where = f"{path} line {line_number}"
            if line_number == 1:
                if line != TITLE_LINE:
                    raise ReportError(f"{where}: '{line[:80]}' is not the title of an endpoint table")
                continue
            if total is not None:
                raise ReportError(f"{where}: text after the endpoint count")
            fields = line.split("\t")
            if columns is None and len(fields) == 2 and fields[0] in HEADER_KEYS:
                header[fields[0]] = fields[1]
                continue
            if columns is None:
                if fields != COLUMNS:
                    raise ReportError(f"{where}: unexpected header '{line[:80]}'")
                columns = fields
                continue
            if len(fields) == 2 and fields[0] == "endpoints":
                if not fields[1].isdigit():
                    raise ReportError(f"{where}: endpoint count '{fields[1]}' is not a number")
                total = int(fields[1])
                continue
            if len(fields) != len(COLUMNS):
                raise ReportError(f"{where}: {len(fields)} fields, expected {len(COLUMNS)}")
            row = dict(zip(COLUMNS, fields))
            try:
                slack = float(row["slack_ps"])
            except ValueError:
                raise ReportError(f"{where}: slack '{row['slack_ps']}' is not a number")
            if row["endpoint"] in rows:
                raise ReportError(f"{where}: {row['endpoint']} is listed twice")
            rows[row["endpoint"]] = {"slack": slack, "start": row["startpoint"], "cells": row["cells"].split()}
    for key in HEADER_KEYS:
        if key not in header:
            raise ReportError(f"{path} does not name its {key}")
    if columns is None:
        raise ReportError(f"{path} has no column header")
    if total is None:
        raise ReportError(f"{path} has no endpoint count, so it may be cut short")
    if total != len(rows):
        raise ReportError(f"{path} counts {total} endpoints but lists {len(rows)}")
    if not rows:
        raise ReportError(f"{path} lists no endpoint")
    if (header["mode"], header["corner"]) != (mode, corner):
        raise ReportError(f"{path} is the table of {header['mode']} at {header['corner']}, not of {mode} at {corner}")
    if header["check"] != CHECKS[corner]:
        raise ReportError(f"{path} judges {header['check']} at {corner}, not {CHECKS[corner]}")
    return header, rows


def read_path_report(path, rows):
    """Read the worst path report beside a table and check that it agrees with the table."""
    if not os.path.isfile(path):
        raise ReportError(f"{path} is missing")
    slacks = []
    with open(path) as handle:
        for line in handle:
            match = PATH_SLACK.match(line)
            if match:
                slacks.append(float(match.group(1)))
    if not slacks:
        raise ReportError(f"{path} reports no path")
    worst_table = min(row["slack"] for row in rows.values())
    if abs(min(slacks) - worst_table) > REPORT_AGREEMENT:
        raise ReportError(f"{path} gives a worst slack of {min(slacks):.2f} ps, its table {worst_table:.3f} ps")
    return min(slacks)


def digest(path):
    """A file's SHA-256 in hex."""
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def signoff_run(parasitics, layout, layout_digest):
    """The sign-off run that extracted a SPEF, checked to have judged this very layout."""
    run = os.path.dirname(os.path.dirname(parasitics))
    report_path = os.path.join(run, "report.json")
    if not os.path.isfile(report_path):
        raise ReportError(f"{report_path}, the report of the run that extracted {parasitics}, is missing")
    with open(report_path) as handle:
        report = json.load(handle)
    judged = report.get("inputs", {}).get(layout)
    if judged is None:
        raise ReportError(f"{report_path} does not name {layout}, so {parasitics} may belong to another layout")
    if judged != layout_digest:
        raise ReportError(f"{report_path} judged another {layout} (digest {judged[:12]}, now {layout_digest[:12]})")
    if report.get("checks", {}).get("parasitics", {}).get("status") != "pass":
        raise ReportError(f"{report_path} has no passed parasitics check")
    return run, report.get("verdict", "unknown")


def commit():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    return head + ("-dirty" if status.strip() else "")


def paragraph(lines, text):
    lines.extend(textwrap.wrap(text, width=78, break_long_words=False, break_on_hyphens=False))
    lines.append("")


def list_table(lines, headers, rows):
    lines.append(".. list-table::")
    lines.append("   :header-rows: 1")
    lines.append("")
    for row in [headers] + rows:
        lines.append(f"   * - {row[0]}")
        for cell in row[1:]:
            lines.append(f"     - {cell}")
    lines.append("")


def heading(lines, text, underline):
    lines += [text, underline * len(text), ""]


def signed(value):
    return f"{value:+.2f}"


def describe(session):
    mode, corner = session.split("_")
    return CHECKS[corner], mode, corner


def compare(sessions, before, after, registers, removed, new_cells, tolerance):
    """Sort each session's endpoints into the changed cone and the rest, and measure the rest's moves."""
    results = {}
    for session in sessions:
        rows_before = before[session][1]
        rows_after = after[session][1]
        changed_registers = set()
        through = set()
        for endpoint in set(rows_before) | set(rows_after):
            cell = endpoint_cell(endpoint)
            if cell is not None and any(pattern.match(register_name(cell)) for pattern in registers):
                changed_registers.add(endpoint)
            if endpoint in rows_before and any(cell in removed for cell in rows_before[endpoint]["cells"]):
                through.add(endpoint)
            elif endpoint in rows_after and any(new_cells.match(cell) for cell in rows_after[endpoint]["cells"]):
                through.add(endpoint)
        outside = (set(rows_before) | set(rows_after)) - changed_registers - through
        common = sorted(outside & set(rows_before) & set(rows_after))
        moves = [(rows_after[endpoint]["slack"] - rows_before[endpoint]["slack"], endpoint) for endpoint in common]
        moved = [move for move in moves if abs(move[0]) > tolerance]
        results[session] = {
            "registers": len({register_name(endpoint_cell(endpoint)) for endpoint in changed_registers}),
            "register_endpoints": len(changed_registers),
            "through": len(through),
            "through_elsewhere": len(through - changed_registers),
            "compared": len(common),
            "only_before": sorted(outside & (set(rows_before) - set(rows_after))),
            "only_after": sorted(outside & (set(rows_after) - set(rows_before))),
            "worse": sum(1 for move in moved if move[0] < 0),
            "better": sum(1 for move in moved if move[0] > 0),
            "moves": sorted(moves, key=lambda move: (-abs(move[0]), move[1])),
            "least_moved": min((rows_after[move[1]]["slack"] for move in moved), default=None),
        }
    return results


def write_document(path, sessions, before, after, reports, results, sources, tolerance, arguments):
    lines = [".. Generated by 'make record-decay-paths' (scripts/record_decay_paths.tcl and "
             "scripts/record_decay_paths.py). Do not edit.", ""]
    heading(lines, "Timing before and after the record decay ECO", "=")
    paragraph(lines,
        "Release 1.2 of Witherod-BMRX changes the decay rule of the histogram record. Its ECO rebuilt the logic "
        "that feeds the data pins of the registers ``u_stats.store_counts`` and ``u_stats.stored_counts`` on "
        "the signed layout of release 1.1, removed the cells of the old logic, added cells named "
        f"``{arguments.new_cells}`` and gave some cells on the changed paths another threshold voltage. "
        "This excerpt shows you how the slack of every timed endpoint moved, with each layout timed on the "
        "extraction of its own sign-off run.")
    paragraph(lines,
        "The changed cone is the set of endpoints on the changed registers, together with the endpoints whose "
        "worst path passes a removed cell before the ECO or a new cell after it. Every other endpoint lies "
        f"outside the cone, and a move of more than {tolerance:g} ps there is counted.")

    # Source
    heading(lines, "Source", "-")
    paragraph(lines,
        f"This file was generated by ``make record-decay-paths`` at commit ``{sources['commit']}``. OpenROAD "
        "timed each layout in one session for each mode and corner, setup at SS and hold at FF, with the built "
        "clock trees propagated. The parasitics of release 1.1 come from the sign-off run "
        f"``{sources['runs']['Before'][0]}`` (verdict {sources['runs']['Before'][1]}) and those of the ECO "
        f"layout from ``{sources['runs']['After'][0]}`` (verdict {sources['runs']['After'][1]}). The report of "
        "each run names the digest of the layout below.")
    rows = []
    for label, layout in (("Before", before), ("After", after)):
        header = layout[sessions[0]][0]
        rows.append([f"{label}, layout", f"``{header['layout']}``", sources[header["layout"]][:12]])
        spefs = sorted({layout[session][0]["parasitics"] for session in sessions})
        for spef in spefs:
            rows.append([f"{label}, parasitics", f"``{spef}``", sources[spef][:12]])
    rows.append(["Removed cells", f"``{arguments.removed}``", sources[arguments.removed][:12]])
    list_table(lines, ["Input", "File", "SHA-256 (first 12 digits)"], rows)

    # Worst slack
    heading(lines, "Worst slack", "-")
    rows = []
    for session in sessions:
        check, mode, corner = describe(session)
        worst_before = min(before[session][1].items(), key=lambda item: (item[1]["slack"], item[0]))
        worst_after = min(after[session][1].items(), key=lambda item: (item[1]["slack"], item[0]))
        rows.append([check.capitalize(), mode, corner,
                     signed(worst_before[1]["slack"]), f"``{worst_before[0]}``",
                     signed(worst_after[1]["slack"]), f"``{worst_after[0]}``"])
    list_table(lines, ["Check", "Mode", "Corner", "Before (ps)", "Endpoint before", "After (ps)", "Endpoint after"],
               rows)

    # Outside the changed cone
    heading(lines, "Outside the changed cone", "-")
    rows = []
    for session in sessions:
        check, mode, corner = describe(session)
        result = results[session]
        largest = result["moves"][0] if result["moves"] else None
        rows.append([check.capitalize(), mode, corner, str(result["registers"]), str(result["through"]),
                     str(result["through_elsewhere"]), str(result["compared"]), str(result["worse"]),
                     str(result["better"]), signed(largest[0]) if largest else "none",
                     signed(result["least_moved"]) if result["least_moved"] is not None else "none"])
    paragraph(lines,
        "The table counts the changed registers that have timed endpoints, the endpoints whose worst path passes "
        "a new or removed cell and those of them that lie on no changed register, and then the endpoints "
        "outside the cone that both layouts time. The last column gives the least slack after the ECO among "
        "the endpoints outside the cone that moved.")
    list_table(lines, ["Check", "Mode", "Corner", "Changed registers", "Paths through new or removed cells",
                       "Of these elsewhere", "Endpoints compared", f"Worse by more than {tolerance:g} ps",
                       f"Better by more than {tolerance:g} ps", "Largest move (ps)",
                       "Least slack after a move (ps)"], rows)
    for session in sessions:
        result = results[session]
        check, mode, corner = describe(session)
        if not result["registers"]:
            paragraph(lines,
                f"In {mode} at {corner}, no timed endpoint lies on a changed register in either layout, so "
                "that session compares only endpoints outside the cone.")
        if result["only_before"] or result["only_after"]:
            paragraph(lines,
                f"In {mode} at {corner}, {len(result['only_before'])} endpoints outside the cone are timed only "
                f"before the ECO and {len(result['only_after'])} only after it, such as "
                f"``{(result['only_before'] + result['only_after'])[0]}``.")

    moves = [(move, session) for session in sessions for move in results[session]["moves"][:LARGEST_MOVES]]
    paragraph(lines, f"These are the {LARGEST_MOVES} largest moves outside the cone in each session.")
    rows = []
    for (change, endpoint), session in moves:
        check, mode, corner = describe(session)
        rows.append([check.capitalize(), mode, corner, f"``{endpoint}``",
                     signed(before[session][1][endpoint]["slack"]), signed(after[session][1][endpoint]["slack"]),
                     signed(change)])
    list_table(lines, ["Check", "Mode", "Corner", "Endpoint", "Before (ps)", "After (ps)", "Change (ps)"], rows)

    moved = sum(results[session]["worse"] + results[session]["better"] for session in sessions)
    if moved:
        paragraph(lines,
            f"Paths outside the changed cone moved by more than {tolerance:g} ps, at {moved} endpoints over the "
            f"{len(sessions)} sessions.")
    else:
        paragraph(lines, f"No path outside the changed cone moved by more than {tolerance:g} ps.")
    with open(path + ".part", "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")
    os.replace(path + ".part", path)
    return moved


def session_argument(text):
    if "=" not in text:
        raise argparse.ArgumentTypeError(f"'{text}' is not SESSION=TABLE")
    session, path = text.split("=", 1)
    if not re.fullmatch(r"(func|shift)_(SS|FF)", session):
        raise argparse.ArgumentTypeError(f"'{session}' is not a mode and corner such as func_SS")
    return session, path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", type=session_argument, action="append", required=True,
                        help="endpoint table of release 1.1, as MODE_CORNER=TABLE")
    parser.add_argument("--after", type=session_argument, action="append", required=True,
                        help="endpoint table of the ECO layout, as MODE_CORNER=TABLE")
    parser.add_argument("--before-layout", required=True, help="DEF of release 1.1")
    parser.add_argument("--before-parasitics", required=True, help="SPEF folder of release 1.1's sign-off run")
    parser.add_argument("--after-layout", required=True, help="DEF of the ECO layout")
    parser.add_argument("--after-parasitics", required=True, help="SPEF folder of the ECO layout's sign-off run")
    parser.add_argument("--registers", nargs="+", required=True, help="changed registers, with * for indexes")
    parser.add_argument("--removed", required=True, help="cells that the ECO removed, one a line")
    parser.add_argument("--new-cells", required=True, help="name pattern of the cells that the ECO added")
    parser.add_argument("--tolerance", type=float, required=True, help="slack move in ps counted outside the cone")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        before = {}
        after = {}
        for label, pairs, tables in (("before", arguments.before, before), ("after", arguments.after, after)):
            for session, path in pairs:
                if session in tables:
                    raise ReportError(f"{session} is given twice {label} the ECO")
                print(f"record_decay_paths: reading {path}", flush=True)
                tables[session] = read_table(path, session)
                header = tables[session][0]
                layout = getattr(arguments, f"{label}_layout")
                spef = os.path.join(getattr(arguments, f"{label}_parasitics"), session.split("_")[1] + ".spef")
                # Make keeps a table that is newer than its inputs, even when a variable now names others.
                if os.path.normpath(header["layout"]) != os.path.normpath(layout):
                    raise ReportError(f"{path} times {header['layout']}, not {layout}; remove it to time anew")
                if os.path.normpath(header["parasitics"]) != os.path.normpath(spef):
                    raise ReportError(f"{path} takes {header['parasitics']}, not {spef}; remove it to time anew")
        sessions = REQUIRED_SESSIONS + sorted((set(before) | set(after)) - set(REQUIRED_SESSIONS))
        for session in sessions:
            for label, tables in (("before", before), ("after", after)):
                if session not in tables:
                    raise ReportError(f"no table of {session} {label} the ECO")
        reports = {}
        for label, tables, pairs in (("before", before, arguments.before), ("after", after, arguments.after)):
            for session, path in pairs:
                reports[(label, session)] = read_path_report(os.path.splitext(path)[0] + ".rpt", tables[session][1])

        if not os.path.isfile(arguments.removed):
            raise ReportError(f"{arguments.removed} is missing")
        with open(arguments.removed) as handle:
            removed = {line.strip() for line in handle if line.strip()}
        if not removed:
            raise ReportError(f"{arguments.removed} lists no cell")

        # One layout and one extraction run for each side
        sources = {"commit": commit(), "runs": {}}
        for label, tables in (("Before", before), ("After", after)):
            layouts = {tables[session][0]["layout"] for session in sessions}
            if len(layouts) != 1:
                raise ReportError(f"the tables {label.lower()} the ECO time different layouts: {sorted(layouts)}")
            layout = layouts.pop()
            for path in [layout] + [tables[session][0]["parasitics"] for session in sessions]:
                if path not in sources:
                    if not os.path.isfile(path):
                        raise ReportError(f"{path} is missing")
                    sources[path] = digest(path)
            runs = {signoff_run(tables[session][0]["parasitics"], layout, sources[layout]) for session in sessions}
            if len(runs) != 1:
                raise ReportError(f"the tables {label.lower()} the ECO take parasitics of different runs")
            sources["runs"][label] = runs.pop()
        sources[arguments.removed] = digest(arguments.removed)

        registers = [glob_pattern(pattern) for pattern in arguments.registers]
        results = compare(sessions, before, after, registers, removed, glob_pattern(arguments.new_cells),
                          arguments.tolerance)
        if not any(results[session]["registers"] for session in sessions):
            raise ReportError("no endpoint of any session lies on a changed register")
        for session in sessions:
            if results[session]["compared"] == 0:
                raise ReportError(f"no endpoint of {session} outside the cone is timed on both layouts")
        moved = write_document(arguments.output, sessions, before, after, reports, results, sources,
                               arguments.tolerance, arguments)
    except (ReportError, OSError, json.JSONDecodeError, subprocess.CalledProcessError) as error:
        print(f"record_decay_paths: ERROR {error}; {arguments.output} not written", file=sys.stderr, flush=True)
        sys.exit(1)
    print(f"record_decay_paths: wrote {arguments.output}, {moved} endpoints outside the changed cone moved by more "
          f"than {arguments.tolerance:g} ps", flush=True)


if __name__ == "__main__":
    main()
