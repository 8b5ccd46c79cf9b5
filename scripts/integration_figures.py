#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import textwrap

TREES = ("core_clk", "hclk", "rx_up_clk", "rx_dn_clk", "tx_clk")
CORNERS = ("slow", "typical", "fast")
CORNER_NAMES = {"slow": "Slow (SS)", "typical": "Typical (TT)", "fast": "Fast (FF)"}
CORNER_TAGS = {"slow": "SS", "typical": "TT", "fast": "FF"}
CHAINS = 16


class InputError(Exception):
    pass


# The documents that make writes from the layout; a run may write them side by side.
# The sign-off record is rewritten by the same make signoff run, ahead of these documents.
GENERATED_DOCUMENTS = ("doc/hold_report.rst", "doc/clock_insertion.rst", "doc/scan_chains.rst", "runs/signoff.csv")


# CLOCK REPORT LOGS
def read_clock_log(path):
    if not os.path.isfile(path):
        raise InputError(f"no clock report {path}")
    with open(path) as log:
        lines = log.read().splitlines()
    title = [index for index, line in enumerate(lines) if line.startswith("Clock trees, mode ")]
    if len(title) != 1:
        raise InputError(f"{path}: {len(title)} clock tree tables, not one")
    start = title[0]
    found = re.match(r"Clock trees, mode (\w+), corner (\w+), propagated, extracted: times in ps$", lines[start])
    if not found:
        raise InputError(f"{path}:{start + 1}: unparsed title '{lines[start]}'")
    mode, corner = found.groups()
    if lines[start + 1].split() != ["Tree", "Sinks", "Macro", "Mean", "Min", "Max", "Skew", "Insertion"]:
        raise InputError(f"{path}:{start + 2}: unexpected header")
    trees = {}
    for offset, tree in enumerate(TREES, 2):
        fields = lines[start + offset].split()
        if len(fields) != 8 or fields[0] != tree:
            raise InputError(f"{path}:{start + offset + 1}: no row for {tree}")
        try:
            sinks, macros = int(fields[1]), int(fields[2])
            mean, earliest, latest, skew, insertion = (float(field) for field in fields[3:])
        except ValueError:
            raise InputError(f"{path}:{start + offset + 1}: unparsed row for {tree}") from None
        if sinks == 0:
            raise InputError(f"{path}: {tree} has no sink with an arrival")
        trees[tree] = {"sinks": sinks, "mean": mean, "earliest": earliest, "latest": latest, "skew": skew,
                       "insertion": insertion}
    spread = None
    for line in lines[start:]:
        found = re.match(r"all trees\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+\(tree means ([\d.]+) apart\)$",
                         line)
        if found:
            spread = {"sinks": int(found[1]), "earliest": float(found[2]), "latest": float(found[3]),
                      "all": float(found[4]), "means": float(found[5])}
    if spread is None:
        raise InputError(f"{path}: no line for all trees")
    # A sink without an arrival would leave a tree's figures short, so the figures are not taken.
    if "PASS sinks:" not in "\n".join(lines) or not any(line.startswith("clock_report ") for line in lines):
        raise InputError(f"{path}: not every sink had an arrival, or the report did not finish")
    return mode, corner, trees, spread


def read_clock_logs(paths):
    logs = {}
    for path in paths:
        mode, corner, trees, spread = read_clock_log(path)
        if corner not in CORNERS or mode not in ("func", "shift"):
            raise InputError(f"{path}: mode {mode}, corner {corner} not wanted")
        if (mode, corner) in logs:
            raise InputError(f"{path}: a second report of mode {mode}, corner {corner}")
        logs[(mode, corner)] = (trees, spread)
    absent = [f"{mode} {corner}" for mode in ("func", "shift") for corner in CORNERS if (mode, corner) not in logs]
    if absent:
        raise InputError(f"no clock report for {', '.join(absent)}")
    return logs


# SCAN CHAINS
def chain_clocks():
    with open("flow/scan.tcl") as script:
        found = re.search(r"set chain_clocks \{([^}]*)\}", script.read())
    clocks = found[1].split() if found else []
    if len(clocks) != CHAINS:
        raise InputError(f"flow/scan.tcl: {len(clocks)} chain clocks, not {CHAINS}")
    return clocks


def read_chains(path):
    if not os.path.isfile(path):
        raise InputError(f"no scan chain trace {path}")
    chains = {}
    flops = None
    spares = 0
    with open(path) as trace:
        for line_number, line in enumerate(trace, 1):
            line = line.strip()
            found = re.match(r"chain (\d+): (\d+) flops, (\d+) inversions, from (.+)$", line)
            if found:
                chain = int(found[1])
                if found[4] != f"scan_in[{chain}]":
                    raise InputError(f"{path}:{line_number}: chain {chain} starts at {found[4]}")
                chains[chain] = (int(found[2]), int(found[3]))
                continue
            found = re.match(r"(\d+) scan flops$", line)
            if found:
                flops = int(found[1])
                continue
            found = re.match(r"(\d+) spare flops \(spare_\*\) are outside the chains, since .+$", line)
            if found:
                spares = int(found[1])
                continue
            if line.startswith("spare flop "):
                raise InputError(f"{path}:{line_number}: {line}")
            raise InputError(f"{path}:{line_number}: unparsed line '{line}'")
    if sorted(chains) != list(range(CHAINS)) or flops is None:
        raise InputError(f"{path}: {len(chains)} chains{'' if flops is not None else ' and no flop count'}")
    if sum(length for length, _ in chains.values()) != flops:
        raise InputError(f"{path}: the chains hold {sum(length for length, _ in chains.values())} of {flops} "
                         "scan flops")
    return chains, flops, spares


# SOURCE
def commit(outputs):
    def git(*arguments):
        result = subprocess.run(["git", *arguments], capture_output=True, text=True)
        if result.returncode:
            raise InputError(f"git {' '.join(arguments)}: {result.stderr.strip()}")
        return result.stdout.strip()

    head = git("rev-parse", "--short=10", "HEAD")
    # The generated files, this one and those written beside it, do not make the tree dirty.
    inside = [os.path.relpath(path) for path in outputs] + list(GENERATED_DOCUMENTS)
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


def clock_text(logs, stamp):
    text = []
    add = text.append
    add("Clock arrival at the sinks of each tree in func, in ps from the clock pin. The mean is over every "
        "register and macro clock pin, each taken midway between its early and late arrival. Insertion is the "
        "latest late arrival, with the 5% derate.")
    add("")
    header = ["Clock"] + [f"Mean {CORNER_TAGS[corner]}" for corner in CORNERS] + \
        [f"Insertion {CORNER_TAGS[corner]}" for corner in CORNERS] + ["Sinks"]
    rows = []
    for tree in TREES:
        figures = [logs[("func", corner)][0][tree] for corner in CORNERS]
        rows.append([tree] + [f"{figure['mean']:.1f}" for figure in figures] +
                    [f"{figure['insertion']:.1f}" for figure in figures] + [f"{figures[0]['sinks']:,}"])
    add(table(header, rows))
    add("")
    add("In shift and capture the five trees run from the one test clock. The spread is that of the five trees' "
        "mean arrivals, and the range that of every sink of all five trees.")
    add("")
    header = ["Corner", "Spread of the means (ps)", "Range over all sinks (ps)", "Earliest", "Latest"]
    rows = []
    for corner in CORNERS:
        spread = logs[("shift", corner)][1]
        rows.append([CORNER_NAMES[corner], f"{spread['means']:.1f}", f"{spread['all']:.1f}",
                     f"{spread['earliest']:.1f}", f"{spread['latest']:.1f}"])
    add(table(header, rows))
    add("")
    add(stamp)
    add("")
    return paragraphs(text)


def scan_text(chains, flops, spares, clocks, stamp):
    text = []
    add = text.append
    header = ["Chain", "Input", "Output", "Clock", "Flops", "Inverts"]
    rows = []
    for chain in range(CHAINS):
        length, inversions = chains[chain]
        rows.append([str(chain), f"``scan_in[{chain}]``", f"``scan_out[{chain}]``", clocks[chain], f"{length:,}",
                     "yes" if inversions % 2 else "no"])
    add(table(header, rows))
    add("")
    longest = max(length for length, _ in chains.values())
    add(f"The chains hold all {flops:,} scan flops. The longest has {longest:,} flops, so a load takes "
        f"{longest:,} shift cycles, {longest * 5 / 1000:.2f} us at the 5 ns test clock. A chain that inverts "
        "gives at its output the complement of what was shifted in.")
    if spares:
        add("")
        add(f"The {spares:,} spare flops (``spare_*``) that the spare-cell ECO adds are outside the chains, because "
            "stitching them in would reorder the chains of the flow's layout. The scan shift simulation names "
            "them as an exception and requires their scan input and scan enable to be tied off.")
    add("")
    add(stamp)
    add("")
    return paragraphs(text)


def write(path, text):
    partial = f"{path}.{os.getpid()}"
    with open(partial, "w") as output:
        output.write(text)
    os.replace(partial, path)


def main():
    parser = argparse.ArgumentParser(description="clock and scan tables for the integration notes")
    parser.add_argument("--run", help="the run that made the layout; without it the tables name none")
    parser.add_argument("--layout", required=True)
    parser.add_argument("--scan", required=True)
    parser.add_argument("--clock-output", required=True)
    parser.add_argument("--scan-output", required=True)
    parser.add_argument("logs", nargs="+")
    arguments = parser.parse_args()
    try:
        if arguments.run is not None and not arguments.run.strip():
            raise InputError("an empty run name")
        if not os.path.isfile(arguments.layout):
            raise InputError(f"no layout {arguments.layout}")
        for path in arguments.logs + [arguments.scan]:
            if os.path.isfile(path) and os.path.getmtime(path) < os.path.getmtime(arguments.layout):
                raise InputError(f"{path} is older than {arguments.layout}")
        logs = read_clock_logs(arguments.logs)
        chains, flops, spares = read_chains(arguments.scan)
        clocks = chain_clocks()
        source = commit([arguments.clock_output, arguments.scan_output])
    except InputError as error:
        print(f"integration_figures: {error}; nothing written", file=sys.stderr)
        return 1
    origin = f"run {arguments.run}" if arguments.run else "an unnumbered run"
    command = f"make integration-figures RUN={arguments.run}" if arguments.run else "make integration-figures"
    stamp = f"Generated by ``{command}`` from the final layout of {origin} at commit {source}."
    write(arguments.clock_output, clock_text(logs, stamp))
    write(arguments.scan_output, scan_text(chains, flops, spares, clocks, stamp))
    print(f"integration_figures: {arguments.clock_output} and {arguments.scan_output} from {origin}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
