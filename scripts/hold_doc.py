#!/usr/bin/env python3
import argparse
import math
import os
import subprocess
import sys
import textwrap

MODES = ("func", "shift", "capture")
CORNERS = ("slow", "typical", "fast")
CORNER_NAMES = {"slow": "slow (SS)", "typical": "typical (TT)", "fast": "fast (FF)"}
CAUSES = ("crossing", "macro", "scan", "io", "register", "none")
CAUSE_NAMES = {"crossing": "Crossing", "macro": "Macro pin", "scan": "Scan", "io": "I/O",
               "register": "Register", "none": "No cause"}
PASSES = {
    "cts_func": ("func", "after the clock tree"),
    "shift": ("shift", "after the clock tree"),
    "capture": ("capture", "after the clock tree"),
    "global_route": ("func", "at global routing"),
    "grt_shift": ("shift", "after global routing"),
    "grt_capture": ("capture", "after global routing"),
    "routed": ("func", "after detailed routing"),
    "none": ("none", "not recorded"),
}
HEADER = ["instance", "cell", "area_um2", "pass", "cause", "slack_ps", "delay_ps", "needed"]
KEYS = ("mode", "corner", "layout", "layout_mtime", "parasitics", "margin_ps", "standard_cell_area_um2",
        "worst_slack_ps", "worst_endpoint", "limit_attribution", "limit_hold-area")
BUDGET_PERCENT = 7.0


class InputError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        raise InputError(f"{where}: '{text}' is not a number")
    return value


# The documents that make writes from the layout; a run may write them side by side.
# The sign-off record is rewritten by the same make signoff run, ahead of these documents.
GENERATED_DOCUMENTS = ("doc/hold_report.rst", "doc/clock_insertion.rst", "doc/scan_chains.rst", "runs/signoff.csv")


# TABLES
def read_table(path):
    if not os.path.isfile(path):
        raise InputError(f"no table {path}")
    meta = {}
    rows = {}
    header = None
    with open(path) as table:
        for line_number, line in enumerate(table, 1):
            where = f"{path}:{line_number}"
            line = line.rstrip("\n")
            if line.startswith("# "):
                if header is not None:
                    raise InputError(f"{where}: comment after the header")
                key, tab, value = line[2:].partition("\t")
                if not tab or key not in KEYS:
                    raise InputError(f"{where}: unknown line '{line}'")
                meta[key] = value
                continue
            fields = line.split("\t")
            if header is None:
                if fields != HEADER:
                    raise InputError(f"{where}: header is not {' '.join(HEADER)}")
                header = fields
                continue
            if len(fields) != len(HEADER):
                raise InputError(f"{where}: {len(fields)} fields, not {len(HEADER)}")
            name, cell, area, repair, cause, slack, delay, needed = fields
            if cause not in CAUSES or repair not in PASSES or needed not in ("0", "1"):
                raise InputError(f"{where}: cause '{cause}', pass '{repair}' or needed '{needed}' unknown")
            if name in rows:
                raise InputError(f"{where}: {name} twice")
            rows[name] = {
                "cell": cell,
                "area": number(area, where),
                "pass": repair,
                "cause": cause,
                "slack": None if slack == "-" else number(slack, where),
                "delay": None if delay == "-" else number(delay, where),
                "needed": needed == "1",
            }
    missing = [key for key in KEYS if key not in meta]
    if missing:
        raise InputError(f"{path}: no {', '.join(missing)}")
    if header is None or not rows:
        raise InputError(f"{path}: no buffer rows")
    for key in ("layout_mtime", "margin_ps", "standard_cell_area_um2"):
        number(meta[key], f"{path}: {key}")
    if meta["worst_slack_ps"] != "-":
        number(meta["worst_slack_ps"], f"{path}: worst_slack_ps")
    for limit in ("limit_attribution", "limit_hold-area"):
        if meta[limit] not in ("PASS", "FAIL"):
            raise InputError(f"{path}: {limit} is '{meta[limit]}'")
    return meta, rows


def read_tables(paths, layout):
    tables = {}
    for path in paths:
        meta, rows = read_table(path)
        key = (meta["mode"], meta["corner"])
        if key[0] not in MODES or key[1] not in CORNERS:
            raise InputError(f"{path}: mode {key[0]}, corner {key[1]} unknown")
        if not os.path.basename(path).endswith(f".{key[0]}.{key[1]}.tsv"):
            raise InputError(f"{path}: holds mode {key[0]}, corner {key[1]}, not what its name says")
        if key in tables:
            raise InputError(f"{path}: a second table of mode {key[0]}, corner {key[1]}")
        if os.path.normpath(meta["layout"]) != os.path.normpath(layout):
            raise InputError(f"{path}: of layout {meta['layout']}, not {layout}")
        if int(number(meta["layout_mtime"], path)) != int(os.path.getmtime(layout)):
            raise InputError(f"{path}: made from an earlier write of {layout}")
        tables[key] = (meta, rows)
    absent = [f"{mode} {corner}" for mode in MODES for corner in CORNERS if (mode, corner) not in tables]
    if absent:
        raise InputError(f"no table for {', '.join(absent)}")

    # Every session must have seen the same buffers, cell area and margin.
    first_meta, first_rows = tables[(MODES[0], CORNERS[0])]
    for (mode, corner), (meta, rows) in tables.items():
        if rows.keys() != first_rows.keys():
            raise InputError(f"mode {mode}, corner {corner}: another set of hold buffers than mode "
                             f"{MODES[0]}, corner {CORNERS[0]}")
        for key in ("standard_cell_area_um2", "margin_ps"):
            if meta[key] != first_meta[key]:
                raise InputError(f"mode {mode}, corner {corner}: another {key} than mode {MODES[0]}, "
                                 f"corner {CORNERS[0]}")
    return tables


# SOURCE
def commit(output):
    def git(*arguments):
        result = subprocess.run(["git", *arguments], capture_output=True, text=True)
        if result.returncode:
            raise InputError(f"git {' '.join(arguments)}: {result.stderr.strip()}")
        return result.stdout.strip()

    head = git("rev-parse", "--short=10", "HEAD")
    # The generated files, this one and those written beside it, do not make the tree dirty.
    inside = [os.path.relpath(path) for path in output] + list(GENERATED_DOCUMENTS)
    changed = git("status", "--porcelain", "--untracked-files=no", "--", ".",
                  *[f":(exclude){path}" for path in inside if not path.startswith("..")])
    return head + (" (dirty)" if changed else "")


# RST
def table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def paragraphs(entries):
    return "\n".join(entry if "\n" in entry else textwrap.fill(entry, width=100, break_long_words=False,
                                                               break_on_hyphens=False) for entry in entries)


def join(items):
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def count_area(rows):
    return len(rows), sum(row["area"] for row in rows)


def cell(rows):
    count, area = count_area(rows)
    return f"{count:,} ({area:.2f})" if count else "0"


def document(tables, run, source, layout, parasitics):
    meta, rows = tables[(MODES[0], CORNERS[0])]
    cell_area = float(meta["standard_cell_area_um2"])
    margin = float(meta["margin_ps"])
    present = [cause for cause in CAUSES if any(row["cause"] == cause for row in rows.values())]
    needed_somewhere = {name for (_, table_rows) in tables.values()
                        for name, row in table_rows.items() if row["needed"]}
    total_count, total_area = count_area(rows.values())
    share = 100.0 * total_area / cell_area
    verdict = "within" if share < BUDGET_PERCENT else "over"

    text = []
    add = text.append
    add("Orvieto-LAR hold report")
    add("=======================")
    add("")
    origin = f"run {run}" if run else "an unnumbered run"
    command = f"make hold-doc RUN={run}" if run else "make hold-doc"
    add(f"These are the hold buffers of ``lar_router`` in the final layout of {origin}, in the func, shift and "
        f"capture modes at the slow, typical and fast corners. The document is generated by ``{command}`` from "
        f"``{os.path.basename(layout)}`` of {origin}, at commit {source}, and is not edited by hand.")
    add("")
    add("A hold buffer is an instance that a hold repair of the flow added. Each is named after the class of "
        "endpoint that it served when it was added (crossing, macro pin, scan, I/O, or register to register), "
        "and the flow's record of the repairs must agree. Every mode and corner is timed in a session of its "
        f"own on {parasitics}, with propagated clocks.")
    add("")
    add("Budget")
    add("------")
    add("")
    add(f"Hold buffers must stay under {BUDGET_PERCENT:g}% of the standard-cell area (all cells but macros, taps "
        f"and fill). The final layout holds {total_count:,} hold buffers with {total_area:.2f} um2, "
        f"{share:.2f}% of the {cell_area:,.2f} um2 of standard cells, which is {verdict} the budget.")
    add("")
    add(f"A buffer counts in a mode and corner when the worst hold slack through it, less its own delay, is "
        f"under the repair's {margin:g} ps margin, so that a repair there would put it back. A buffer is "
        "counted in every mode and corner that needs it, and the totals below count each instance once. "
        "Buffers that no mode or corner needs any longer still take their area and stay in the total. Need is "
        "judged one buffer at a time, so removing several on the same path at once can still fail.")
    add("")
    header = ["Cause", "Buffers", "Area (um2)", "Needed somewhere", "Needed nowhere"]
    body = []
    for cause in present:
        group = [(name, row) for name, row in rows.items() if row["cause"] == cause]
        needed = [row for name, row in group if name in needed_somewhere]
        idle = [row for name, row in group if name not in needed_somewhere]
        count, area = count_area([row for _, row in group])
        body.append([CAUSE_NAMES[cause], f"{count:,}", f"{area:.2f}", cell(needed), cell(idle)])
    needed = [row for name, row in rows.items() if name in needed_somewhere]
    idle = [row for name, row in rows.items() if name not in needed_somewhere]
    body.append(["All", f"{total_count:,}", f"{total_area:.2f}", cell(needed), cell(idle)])
    add(table(header, body))
    add("")
    add("Counts are instances, with their area in um2 in parentheses.")
    add("")

    add("By mode and corner")
    add("------------------")
    add("")
    add("The buffers that each mode and corner needs, by cause. A buffer needed in several of them appears in "
        "each row.")
    add("")
    header = ["Mode", "Corner"] + [CAUSE_NAMES[cause] for cause in present] + ["All", "Share"]
    body = []
    for mode in MODES:
        for corner in CORNERS:
            _, table_rows = tables[(mode, corner)]
            needed = [row for row in table_rows.values() if row["needed"]]
            cells = [cell([row for row in needed if row["cause"] == cause]) for cause in present]
            share = 100.0 * count_area(needed)[1] / cell_area
            body.append([mode, CORNER_NAMES[corner]] + cells + [cell(needed), f"{share:.2f}%"])
    add(table(header, body))
    add("")

    add("Worst hold slack")
    add("----------------")
    add("")
    add("The worst hold slack over every endpoint in each mode and corner, and the hold buffers without which "
        "a path would fail outright (worst slack through the buffer less its delay below 0).")
    add("")
    header = ["Mode", "Corner", "Worst slack (ps)", "Endpoint", "Would fail without"]
    body = []
    for mode in MODES:
        for corner in CORNERS:
            table_meta, table_rows = tables[(mode, corner)]
            slack = table_meta["worst_slack_ps"]
            slack = "none timed" if slack == "-" else f"{float(slack):+.1f}"
            failing = [row for row in table_rows.values()
                       if row["slack"] is not None and row["delay"] is not None and row["slack"] < row["delay"]]
            body.append([mode, CORNER_NAMES[corner], slack, f"``{table_meta['worst_endpoint'] or '-'}``",
                         cell(failing)])
    add(table(header, body))
    add("")
    add("The slacks are this report's own timing of the final database and can differ from sign-off's by a few "
        "picoseconds. Sign-off's timing decides hold.")
    below = [f"{mode} at the {corner} corner" for mode in MODES for corner in CORNERS
             if tables[(mode, corner)][0]["worst_slack_ps"] != "-"
             and float(tables[(mode, corner)][0]["worst_slack_ps"]) < 0]
    if below:
        add(f"By this report's timing, hold is not met in {join(below)}.")
    add("")

    add("Repair passes")
    add("-------------")
    add("")
    add("Where the buffers were added. Each pass repaired one mode at the slow and fast corners, on the "
        "parasitics estimated at its stage, or extracted in the routed pass.")
    add("")
    header = ["Pass", "Mode", "Stage", "Buffers"]
    body = []
    for repair, (mode, stage) in PASSES.items():
        group = [row for row in rows.values() if row["pass"] == repair]
        if group:
            body.append([f"``{repair}``", mode, stage, cell(group)])
    add(table(header, body))
    add("")

    add("Limits and caveats")
    add("------------------")
    add("")
    unattributed = [name for name, row in rows.items() if row["cause"] == "none"]
    if unattributed:
        add(f"{len(unattributed)} hold buffers have no cause in their name or the record (such as "
            f"``{sorted(unattributed)[0]}``), so the attribution limit fails in every mode and corner. Their "
            "area is in the total.")
    else:
        add("Every hold buffer has a cause in its name that the record confirms.")
    add("")
    add("The SRAM macros have a typical Liberty view only, which serves every corner with a 10% derate on its "
        "delays. Its hold check is one flat 50 ps, and the constraints raise every hold check at a macro input "
        "by 10%, to 55 ps, at every corner, as an allowance for the growth of the macros' hold requirement at "
        "the fast corner. The macro-pin counts and any slack at a macro pin at the slow and fast corners rest on "
        "that view and are estimates.")
    add("")
    return paragraphs(text)


def main():
    global BUDGET_PERCENT
    parser = argparse.ArgumentParser(description="hold report document from the hold report's tables")
    parser.add_argument("--run", help="the run that made the layout; without it the document names none")
    parser.add_argument("--layout", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--parasitics", default="the flow's extracted parasitics")
    parser.add_argument("--budget", type=float, default=BUDGET_PERCENT,
                        help="share of the standard-cell area that hold buffers may take, in percent")
    parser.add_argument("tables", nargs="+")
    arguments = parser.parse_args()
    BUDGET_PERCENT = arguments.budget
    try:
        if arguments.run is not None and not arguments.run.strip():
            raise InputError("an empty run name")
        if not os.path.isfile(arguments.layout):
            raise InputError(f"no layout {arguments.layout}")
        tables = read_tables(arguments.tables, arguments.layout)
        text = document(tables, arguments.run, commit([arguments.output]), arguments.layout,
                        arguments.parasitics)
    except InputError as error:
        print(f"hold_doc: {error}; no document written", file=sys.stderr)
        return 1
    partial = f"{arguments.output}.{os.getpid()}"
    with open(partial, "w") as output:
        output.write(text)
    os.replace(partial, arguments.output)
    origin = f"run {arguments.run}" if arguments.run else "an unnumbered run"
    print(f"hold_doc: {arguments.output} from {len(tables)} tables of {origin}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
