#!/usr/bin/env python3

import argparse
import concurrent.futures
import os
import subprocess
import sys
from pathlib import Path

MODES = ["func", "shift", "capture"]
CORNERS = ["slow", "typical", "fast"]
TAGS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def read_table(path):
    header = None
    notes = {}
    rows = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("# "):
            key, _, value = line[2:].partition("\t")
            notes[key] = value
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            continue
        rows[fields[0]] = dict(zip(header, fields))
    return notes, rows


def number(text):
    return None if text in ("", "-") else float(text)


def run_check(args, removals_file, mode, corner, round_number):
    work = Path(args.work) / f"round{round_number}"
    table = work / f"check.{mode}.{corner}.tsv"
    log = work / f"check.{mode}.{corner}.log"
    environment = dict(os.environ, LAYOUT_DEF=args.layout, SPEF=f"{args.spef_dir}/{TAGS[corner]}.spef",
                       MODE=mode, CORNER=corner, REMOVALS=str(removals_file), CHECK_TABLE=str(table),
                       HOLD_MARGIN=str(args.margin))
    with open(log, "w") as output:
        status = subprocess.run(args.timer + ["eco/removal_check.tcl"], env=environment, stdout=output,
                                stderr=subprocess.STDOUT).returncode
    if status != 0 or not table.is_file():
        raise SystemExit(f"select: the check of {mode} at the {corner} corner stopped (exit code {status}); see {log}")
    return mode, corner, table


def read_check(path):
    notes = {}
    buffers = {}
    endpoints = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("# "):
            key, _, value = line[2:].partition("\t")
            notes[key] = value
            continue
        fields = line.split("\t")
        if fields[0] == "buffer":
            buffers[fields[1]] = (number(fields[2]), number(fields[3]))
        elif fields[0] == "endpoint":
            on_path = [name for name in fields[3].split(",") if name]
            driven = [name for name in fields[4].split(",") if name] if len(fields) > 4 else []
            endpoints.append((fields[1], float(fields[2]), on_path, driven))
        else:
            raise SystemExit(f"select: unparsed line in {path}: {line}")
    if notes.get("unexplained") is None:
        raise SystemExit(f"select: {path} has no closing line")
    return notes, buffers, endpoints


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tables", required=True, help="folder of the hold report's nine tables")
    parser.add_argument("--spef-dir", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--margin", type=float, default=6.5, help="hold slack kept after removal, in ps")
    parser.add_argument("--setup-guard", type=float, default=25.0,
                        help="least setup slack at a removed buffer's driver, in ps")
    parser.add_argument("--rounds", type=int, default=5)
    parser.add_argument("--jobs", type=int, default=9)
    parser.add_argument("--timer", default="openroad -no_splash -threads 2 -exit")
    args = parser.parse_args()
    args.timer = args.timer.split()

    # CANDIDATES
    # A buffer is a candidate when, in every mode and corner that times a path through it, its slack less its
    # own delay keeps the margin.
    tables = {}
    for mode in MODES:
        for corner in CORNERS:
            notes, rows = read_table(Path(args.tables) / f"hold_report.{mode}.{corner}.tsv")
            if notes.get("parasitics", "").find(TAGS[corner]) < 0:
                raise SystemExit(f"select: the {mode} {corner} table was not timed on the {TAGS[corner]} parasitics")
            tables[mode, corner] = rows
    names = sorted(tables["func", "slow"])
    if any(sorted(rows) != names for rows in tables.values()):
        raise SystemExit("select: the nine tables do not list the same buffers")
    reasons = {}
    for name in names:
        for (mode, corner), rows in tables.items():
            slack = number(rows[name]["slack_ps"])
            delay = number(rows[name]["delay_ps"])
            if slack is None:
                continue
            if delay is None or slack - delay < args.margin:
                reasons[name] = f"hold {mode} {corner}"
                break
    candidates = [name for name in names if name not in reasons]
    print(f"select: {len(names)} hold buffers, {len(candidates)} candidates within a {args.margin} ps margin")

    # ROUNDS
    # Each round removes the list in every mode and corner and times the block again. A failing endpoint takes
    # back the removed buffers on its path, largest delay first, until their delays cover its deficit; where
    # none stood on the path, those whose driver it passes come back.
    work = Path(args.work)
    removals = list(candidates)
    for round_number in range(1, args.rounds + 1):
        (work / f"round{round_number}").mkdir(parents=True, exist_ok=True)
        removals_file = work / f"round{round_number}" / "removals.txt"
        removals_file.write_text("".join(f"{name}\n" for name in removals))
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = [pool.submit(run_check, args, removals_file, mode, corner, round_number)
                       for mode in MODES for corner in CORNERS]
            results = [future.result() for future in futures]
        back = {}
        failing = 0
        for mode, corner, table in results:
            notes, buffers, endpoints = read_check(table)
            if int(notes.get("not_removed", "0")):
                raise SystemExit(f"select: {notes['not_removed']} buffers were not removed in {table}")
            for name, (delay, setup) in buffers.items():
                if setup is not None and setup < args.setup_guard:
                    back.setdefault(name, f"setup {setup:.1f} ps at the driver, {mode} {corner}")
            for endpoint, slack, on_path, driven in endpoints:
                failing += 1
                deficit = args.margin - slack
                for group in (on_path, driven):
                    ranked = sorted((name for name in group if name in buffers),
                                    key=lambda name: -(buffers[name][0] or 0.0))
                    for name in ranked:
                        if deficit <= 0:
                            break
                        back.setdefault(name, f"hold {mode} {corner} at {endpoint}, {slack:.1f} ps")
                        delay = buffers[name][0]
                        deficit -= delay if delay is not None else 1e9
                if deficit > 0:
                    raise SystemExit(f"select: {endpoint} in {mode} {corner} misses by {slack:.1f} ps with no "
                                     f"removed buffer left to take back")
        print(f"select: round {round_number}, {len(removals)} removed, {failing} endpoints under the margin, "
              f"{len(back)} taken back")
        if not back:
            break
        reasons.update(back)
        removals = [name for name in removals if name not in back]
    else:
        raise SystemExit(f"select: still taking buffers back after {args.rounds} rounds")

    # LIST
    rows = tables["func", "slow"]
    with open(args.output, "w") as output:
        output.write(f"# Generated by eco/select_removals.py from the hold report's nine tables of release 1.0's\n")
        output.write(f"# final layout on sign-off's parasitics, with a {args.margin} ps hold margin and a\n")
        output.write(f"# {args.setup_guard} ps setup guard at each driver. Not edited by hand.\n")
        output.write("instance\tcell\tarea_um2\tpass\tcause\n")
        for name in removals:
            row = rows[name]
            output.write(f"{name}\t{row['cell']}\t{row['area_um2']}\t{row['pass']}\t{row['cause']}\n")
    kept = Path(args.work) / "kept.tsv"
    with open(kept, "w") as output:
        for name in names:
            if name in reasons:
                output.write(f"{name}\t{reasons[name]}\n")
    print(f"select: {len(removals)} buffers to remove, {len(names) - len(removals)} kept; list {args.output}")


if __name__ == "__main__":
    sys.exit(main())
