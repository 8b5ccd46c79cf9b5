#!/usr/bin/env python3
import argparse
import bisect
import math
import os
import re
import sys
from collections import defaultdict

SPARE_NAME = re.compile(r"spare_(c\d{2,3})_(\w+)_(\d+)")
CLUSTER_NAME = re.compile(r"c\d{2,3}")
TIE_KEY = "tie"
TIE_NET_KEY = "low"  # a tie net may not share its cell's name, which Verilog would reject
LIST_HEADER = ["instance", "cell", "cluster", "x_um", "y_um", "orientation"]
ORIENTATIONS = ("N", "S", "FN", "FS", "E", "W", "FE", "FW")
OFFENDERS_SHOWN = 5
NET_HEADER = re.compile(rb"\s*-\s+(\S+)")
NET_PIN = re.compile(rb"\s*\(\s*([^\s()]+)\s+([^\s()]+)(?:\s+\+\s*SYNTHESIZED)?\s*\)")


class InputError(Exception):
    pass


def lef_files():
    flow_home = os.environ.get("FLOW_HOME", "")
    if not flow_home:
        raise InputError("FLOW_HOME is not set, so the kit's LEFs cannot be found (or give --lef)")
    lef = os.path.join(flow_home, "platforms", "asap7", "lef")
    return [os.path.join(lef, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")] + \
        [os.path.join(lef, "fakeregfile_128x64.lef")]


# PLAN AND MIX
def read_tsv(path, header):
    if not os.path.isfile(path):
        raise InputError(f"no file {path}")
    rows = []
    found_header = False
    with open(path) as table:
        for line_number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split("\t")
            if not found_header:
                if fields[:len(header)] != header:
                    raise InputError(f"{path}:{line_number}: header does not begin {' '.join(header)}")
                found_header = True
                continue
            if len(fields) < len(header):
                raise InputError(f"{path}:{line_number}: {len(fields)} fields, fewer than {len(header)}")
            rows.append((f"{path}:{line_number}", fields))
    if not found_header:
        raise InputError(f"{path}: no header")
    return rows


def read_mix(path):
    mix = {}
    for where, fields in read_tsv(path, ["key", "cell", "count"]):
        key, cell, count = fields[:3]
        if not re.fullmatch(r"\w+", key) or key in mix:
            raise InputError(f"{where}: key '{key}' is not a name or comes twice")
        if not count.isdigit() or int(count) == 0:
            raise InputError(f"{where}: count '{count}' is not a positive whole number")
        mix[key] = (cell, int(count))
    if TIE_KEY not in mix:
        raise InputError(f"{path}: no '{TIE_KEY}' entry")
    if len(mix) < 2:
        raise InputError(f"{path}: no spare entry beside the tie cell")
    return mix


def read_plan(path):
    plan = {}
    for where, fields in read_tsv(path, ["cluster", "x_um", "y_um"]):
        name = fields[0]
        if not CLUSTER_NAME.fullmatch(name) or name in plan:
            raise InputError(f"{where}: cluster '{name}' is not a cluster name or comes twice")
        try:
            plan[name] = (float(fields[1]), float(fields[2]))
        except ValueError:
            raise InputError(f"{where}: centre '{fields[1]}, {fields[2]}' is not a number pair") from None
    if not plan:
        raise InputError(f"{path}: no clusters")
    return plan


# LEF
def read_lefs(paths):
    sites = {}
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"no LEF {path}")
        with open(path) as lef:
            text = lef.read()
        for found in re.finditer(r"^\s*SITE\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", found[2])
            kind = re.search(r"\bCLASS\s+(\w+)", found[2])
            if not size or not kind:
                raise InputError(f"{path}: site {found[1]} without a size or class")
            sites[found[1]] = (float(size[1]), float(size[2]), kind[1])
        for found in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", found[2], re.M)
            if not size:
                raise InputError(f"{path}: macro {found[1]} without a size")
            inputs, outputs = [], []
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", found[2], re.M | re.S):
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin[2])
                use = re.search(r"\bUSE\s+(\w+)", pin[2])
                if use and use[1] in ("POWER", "GROUND"):
                    continue
                if not direction:
                    raise InputError(f"{path}: pin {pin[1]} of {found[1]} has no direction")
                (outputs if direction[1] == "OUTPUT" else inputs).append(pin[1])
            kind = re.search(r"^\s*CLASS\s+([\w ]+?)\s*;", found[2], re.M)
            if not kind:
                raise InputError(f"{path}: macro {found[1]} without a class")
            macros[found[1]] = {"width": float(size[1]), "height": float(size[2]), "inputs": inputs,
                                "outputs": outputs, "class": kind[1].split()}
    return sites, macros


# DEF
def read_def(path):
    if not os.path.isfile(path):
        raise InputError(f"no DEF {path}")
    with open(path, "rb") as layout:
        return layout.read()


def section(data, name, path):
    start = data.find(b"\n" + name + b" ")
    end = data.find(b"\nEND " + name, start + 1)
    if start < 0 or end < 0:
        raise InputError(f"{path}: no {name.decode()} section")
    return start, end


def def_units(data, path):
    components, _ = section(data, b"COMPONENTS", path)
    found = re.search(rb"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", data[:components], re.M)
    if not found:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    return int(found[1])


def def_rows(data, path):
    components, _ = section(data, b"COMPONENTS", path)
    rows = []
    for found in re.finditer(rb"^\s*ROW\s[^;]*;", data[:components], re.M):
        text = found[0].decode()
        tokens = text.replace(";", " ").split()
        try:
            name, site, x, y, orientation = tokens[1], tokens[2], int(tokens[3]), int(tokens[4]), tokens[5]
            columns, lines, step_x, step_y = 1, 1, 0, 0
            rest = tokens[6:]
            if rest[:1] == ["DO"]:
                columns, lines = int(rest[1]), int(rest[3])
                if rest[2] != "BY":
                    raise ValueError
                rest = rest[4:]
                if rest[:1] == ["STEP"]:
                    step_x, step_y = int(rest[1]), int(rest[2])
                    rest = rest[3:]
            if rest and rest[0] != "+" or orientation not in ORIENTATIONS or columns < 1 or lines < 1:
                raise ValueError
        except (IndexError, ValueError):
            raise InputError(f"{path}: unparsed row statement '{text}'") from None
        rows.append((name, site, x, y, columns, lines, step_x, step_y))
    if not rows:
        raise InputError(f"{path}: no ROW statements")
    return rows


# Area of the logic cells that are not spares: every standard cell other than taps, fillers and decaps, as the
# cell report counts them.
def def_logic_area(data, path, macros):
    start, end = section(data, b"COMPONENTS", path)
    area = 0.0
    unknown = set()
    for found in re.finditer(rb"^\s*- (\S+)\s+(\S+)", data[start:end], re.M):
        name, cell = found[1].decode(), found[2].decode()
        if name.startswith("spare_"):
            continue
        if cell not in macros:
            unknown.add(cell)
            continue
        kind = macros[cell]["class"]
        if kind[0] != "CORE" or kind[1:] in (["WELLTAP"], ["SPACER"]):
            continue
        area += macros[cell]["width"] * macros[cell]["height"]
    if unknown:
        raise InputError(f"{path}: components of cells without a LEF: {', '.join(sorted(unknown))}")
    if area <= 0.0:
        raise InputError(f"{path}: no logic cells")
    return area


# Components named spare_*, whatever their name says after that.
def def_spares(data, path):
    start, end = section(data, b"COMPONENTS", path)
    spares = {}
    for found in re.finditer(rb"- (spare_\S*)\s+(\S+)([^;]*);", data[start:end]):
        name, cell, body = found[1].decode(), found[2].decode(), found[3].decode()
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", body)
        if place and place[4] in ORIENTATIONS:
            status, x, y, orientation = place[1], int(place[2]), int(place[3]), place[4]
        elif re.search(r"\+\s*UNPLACED\b", body) or "+" not in body:
            status, x, y, orientation = "UNPLACED", None, None, None
        else:
            raise InputError(f"{path}: unparsed component '{found[0].decode()}'")
        if name in spares:
            raise InputError(f"{path}: component {name} twice")
        spares[name] = {"cell": cell, "status": status, "x": x, "y": y, "orientation": orientation}
    return spares


# Only the nets that touch a spare pin or carry a spare's name are read. A statement starts after the ';' that
# ends the one before it, since names and pin lists hold no ';'.
def def_spare_nets(data, path):
    start, end = section(data, b"NETS", path)
    nets_text = data[start:end]
    starts = set()
    pins = []
    for found in re.finditer(rb"spare_", nets_text):
        before = found.start() - 1
        while before > 0 and nets_text[before] in b" \t\r\n":
            before -= 1
        if before < found.start() - 1 and nets_text[before] in b"(-":
            starts.add(nets_text.rfind(b";", 0, found.start()) + 1)
            if nets_text[before] == ord("("):
                pins.append(found.start())
    nets = {}
    read = []
    for position in sorted(starts):
        header = NET_HEADER.match(nets_text, position)
        if not header:
            raise InputError(f"{path}: unparsed net statement at byte {start + position}")
        name = header[1].decode()
        connections = []
        position = header.end()
        while True:
            found = NET_PIN.match(nets_text, position)
            if not found:
                break
            connections.append((found[1].decode(), found[2].decode()))
            position = found.end()
        read.append((header.start(), position))
        following = nets_text[position:position + 64].lstrip()[:1]
        if following not in (b"+", b";"):
            raise InputError(f"{path}: unparsed pin list of net {name}")
        if name in nets:
            raise InputError(f"{path}: net {name} twice")
        nets[name] = connections

    # A spare pin outside every pin list, after a '+' say, would otherwise go unseen.
    for pin in pins:
        index = bisect.bisect_right(read, (pin, math.inf)) - 1
        if index < 0 or not read[index][0] <= pin < read[index][1]:
            line = nets_text[:pin].count(b"\n") + data[:start].count(b"\n") + 1
            raise InputError(f"{path}:{line}: a spare pin outside the pin list of its net")
    return nets


# CLUSTERS
def split_names(spares):
    members = defaultdict(dict)
    misnamed = []
    for name in spares:
        found = SPARE_NAME.fullmatch(name)
        if found:
            members[found[1]][name] = (found[2], int(found[3]))
        else:
            misnamed.append(name)
    return members, sorted(misnamed)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def plural(count, word):
    return f"{count:,} {word}" + ("" if count == 1 else "s")


def offenders(items, ordered=False, separator=", "):
    items = list(items) if ordered else sorted(items, key=natural)
    shown = separator.join(items[:OFFENDERS_SHOWN])
    return shown + (f" and {len(items) - OFFENDERS_SHOWN} more" if len(items) > OFFENDERS_SHOWN else "")


def lacking(cells, spares, mix):
    found = defaultdict(int)
    for name, (key, _) in cells.items():
        spare = spares[name]
        if key in mix and spare["cell"] == mix[key][0] and spare["status"] in ("PLACED", "FIXED"):
            found[key] += 1
    return [f"{key} {found[key]} of {count}" for key, (_, count) in mix.items() if found[key] < count]


# COVERAGE
# The distance from a site to a cluster, max |dx| + |dy| over the cluster's cell centres, depends only on the
# extremes of x + y and x - y over those centres. Along a row it is max(x + a, b - x) for each cluster, so the
# distance to the nearest cluster is min(x + min a, min b - x) between two consecutive cluster minima, where the
# a are taken over the clusters whose minimum lies left of x and the b over the rest. That function is concave
# between minima, so its largest value over a row's sites lies at a site next to a minimum, next to a peak
# between two minima, or at an end of the row. Coordinates are in half database units to stay whole numbers.
def coverage(rows, sites, centres, units):
    extents = []
    for name in sorted(centres, key=natural):
        sums = [x + y for x, y in centres[name]]
        differences = [x - y for x, y in centres[name]]
        extents.append((name, min(sums), max(sums), min(differences), max(differences)))

    segments = defaultdict(list)
    site_count = 0
    for name, site, x, y, columns, lines, step_x, step_y in rows:
        width, height, _ = sites[site]
        width, height = round(width * units), round(height * units)
        for line in range(lines):
            segments[2 * (y + line * step_y) + height].append((2 * x + width, 2 * step_x, columns, name))
        site_count += columns * lines

    worst = (-1, None, None, None)
    for y, row_segments in segments.items():
        rising = [max(y - low_sum, -y - low_difference) for _, low_sum, _, low_difference, _ in extents]
        falling = [max(high_sum - y, high_difference + y) for _, _, high_sum, _, high_difference in extents]
        order = sorted(range(len(extents)), key=lambda index: falling[index] - rising[index])
        minima = [falling[index] - rising[index] for index in order]
        left = [math.inf]
        for index in order:
            left.append(min(left[-1], rising[index]))
        right = [math.inf] * (len(order) + 1)
        for position in range(len(order) - 1, -1, -1):
            right[position] = min(right[position + 1], falling[order[position]])
        peaks = [right[position] - left[position] for position in range(1, len(order))]
        candidates = sorted(set(minima + peaks))

        for first, step, columns, name in row_segments:
            last = first + step * (columns - 1)
            indices = {0, columns - 1}
            if step > 0:
                for doubled in candidates[bisect.bisect_left(candidates, 2 * first):
                                          bisect.bisect_right(candidates, 2 * last)]:
                    below = (doubled - 2 * first) // (2 * step)
                    indices.update(index for index in range(below - 1, below + 3) if 0 <= index < columns)
            for index in indices:
                x = first + index * step
                split = bisect.bisect_right(minima, 2 * x)
                distance = min(x + left[split], right[split] - x)
                if distance > worst[0]:
                    worst = (distance, x, y, name)

    distance, x, y, row = worst
    nearest = min(extents, key=lambda extent: max(x + y - extent[1], extent[2] - x - y, x - y - extent[3],
                                                   extent[4] - x + y))[0]
    return distance / (2 * units), x / (2 * units), y / (2 * units), row, nearest, site_count


# REPORT
class Report:
    def __init__(self):
        self.failures = 0

    def rule(self, name, passed, figure):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {figure}")
        if not passed:
            self.failures += 1

    def finish(self):
        print(f"spare_report: {'FAIL' if self.failures else 'PASS'}")
        return 1 if self.failures else 0


def check(arguments, report):
    mix = read_mix(arguments.mix)
    plan = read_plan(arguments.plan)
    sites, macros = read_lefs(arguments.lef or lef_files())
    data = read_def(arguments.layout)
    units = def_units(data, arguments.layout)
    spares = def_spares(data, arguments.layout)
    base_area = arguments.base_area or def_logic_area(data, arguments.layout, macros)
    nets = def_spare_nets(data, arguments.layout)
    all_rows = def_rows(data, arguments.layout)
    del data
    unknown_sites = sorted({row[1] for row in all_rows} - set(sites))
    if unknown_sites:
        raise InputError(f"rows of sites without a LEF: {', '.join(unknown_sites)}")
    rows = [row for row in all_rows if sites[row[1]][2] == "CORE"]
    if not rows:
        raise InputError(f"{arguments.layout}: no standard-cell rows")
    no_size = sorted({spare["cell"] for spare in spares.values() if spare["cell"] not in macros} |
                     {cell for cell, _ in mix.values() if cell not in macros})
    if no_size:
        raise InputError(f"cells without a LEF: {', '.join(no_size)}")
    tie_cell = mix[TIE_KEY][0]
    if len(macros[tie_cell]["outputs"]) != 1:
        raise InputError(f"tie cell {tie_cell} has {len(macros[tie_cell]['outputs'])} outputs, not one")
    tie_pin = macros[tie_cell]["outputs"][0]
    members, misnamed = split_names(spares)

    # CLUSTERS
    broken = []
    for cluster in sorted(plan, key=natural):
        if cluster not in members:
            broken.append(f"{cluster} absent")
            continue
        missing = lacking(members[cluster], spares, mix)
        if missing:
            broken.append(f"{cluster} {', '.join(missing)}")
    whole = [cluster for cluster in sorted(plan, key=natural) if cluster in members and
             not lacking(members[cluster], spares, mix)]
    outside = [f"{cluster} with {plural(len(members[cluster]), 'cell')}" for cluster in sorted(members, key=natural)
               if cluster not in plan]
    problems = []
    if broken:
        problems.append(f"{len(broken)} of {len(plan)} planned clusters not whole, by placed cells of each mix entry "
                        f"({offenders(broken)})")
    if outside:
        problems.append(f"{plural(len(outside), 'cluster')} outside the plan ({offenders(outside)})")
    if misnamed:
        problems.append(f"{plural(len(misnamed), 'spare')} not named spare_<cluster>_<key>_<n> ({offenders(misnamed)})")
    per_cluster = sum(count for _, count in mix.values())
    report.rule("clusters", not problems, "; ".join(problems) if problems else
                f"all {len(plan)} planned clusters are whole, each with at least the {per_cluster} cells of the mix "
                "placed, and no spare lies outside them")

    # COUNT AND AREA
    def area(name):
        macro = macros[spares[name]["cell"]]
        return macro["width"] * macro["height"]

    ties = [name for name in spares if spares[name]["cell"] == tie_cell and name not in misnamed and
            SPARE_NAME.fullmatch(name)[2] == TIE_KEY]
    tie_names = set(ties)
    spare_cells = [name for name in spares if name not in tie_names]
    spare_area = sum(area(name) for name in spare_cells)
    tie_area = sum(area(name) for name in ties)
    share = 100.0 * (spare_area + tie_area) / base_area
    report.rule("area", arguments.share_min <= share <= arguments.share_max,
                f"{len(spare_cells):,} spares and {len(ties):,} tie cells in {len(members)} clusters take "
                f"{spare_area:.2f} + {tie_area:.2f} um2, {share:.2f}% of the other logic cells' {base_area:,.1f} um2 "
                f"(from {arguments.share_min:.1f} to {arguments.share_max:.1f}%)")

    # MIX
    wrong = sorted((f"{name} is {spares[name]['cell']}" if key in mix else f"{name} has no key in the mix"
                    for cluster in members for name, (key, _) in members[cluster].items()
                    if key not in mix or spares[name]["cell"] != mix[key][0]), key=natural)
    if whole:
        def cells_of(cluster):
            counts = defaultdict(int)
            for name, (key, _) in members[cluster].items():
                counts[(key, spares[name]["cell"])] += 1
            return counts

        sample = whole[0]
        cells = cells_of(sample)
        differing = [cluster for cluster in whole[1:] if cells_of(cluster) != cells]
        keys = list(mix)
        print(f"Mix of cluster {sample}:")
        print(f"  {'key':8} {'cell':24} {'count':>5} {'area_um2':>9}")
        for (key, cell), count in sorted(cells.items(), key=lambda item: (
                keys.index(item[0][0]) if item[0][0] in keys else len(keys), item[0])):
            macro = macros[cell]
            print(f"  {key:8} {cell:24} {count:5d} {count * macro['width'] * macro['height']:9.3f}")
        total = sum(count * macros[cell]["width"] * macros[cell]["height"] for (_, cell), count in cells.items())
        print(f"  {'total':8} {'':24} {sum(cells.values()):5d} {total:9.3f}")
        alike = ("the same in every whole cluster" if not differing else
                 f"{plural(len(differing), 'whole cluster')} with another mix ({offenders(differing)})")
    else:
        alike = "no whole cluster to print"
    report.rule("mix", not wrong,
                f"{plural(len(wrong), 'spare')} of another cell than the mix names ({offenders(wrong)})" if wrong
                else f"every spare is the cell that the mix names for its key; {alike}")

    # TIES
    pin_nets = defaultdict(list)
    for net, connections in nets.items():
        for instance, pin in connections:
            pin_nets[(instance, pin)].append(net)
    tie_nets = {}
    bad_nets = []
    for name in ties:
        cluster, _, number = SPARE_NAME.fullmatch(name).groups()
        tie_net = f"spare_{cluster}_{TIE_NET_KEY}_{number}"
        on = pin_nets.get((name, tie_pin), [])
        if on != [tie_net]:
            bad_nets.append(f"{name}/{tie_pin} on {' and '.join(on) or 'no net'}, not on a net named {tie_net}")
            continue
        strangers = [f"{instance}/{pin}" for instance, pin in nets[tie_net]
                     if instance not in members.get(cluster, {}) or
                     (pin not in macros[spares[instance]["cell"]]["inputs"] and (instance, pin) != (name, tie_pin))]
        if strangers:
            bad_nets.append(f"{name} reaches {offenders(strangers)}")
            continue
        tie_nets[tie_net] = cluster
    for net in nets:
        found = SPARE_NAME.fullmatch(net)
        if found and found[2] == TIE_NET_KEY and net not in tie_nets:
            bad_nets.append(f"{net} has no tie cell of that name")
    bad_pins = []
    inputs = 0
    for name in spare_cells:
        cluster = SPARE_NAME.fullmatch(name)[1] if name not in misnamed else None
        macro = macros[spares[name]["cell"]]
        for pin in macro["inputs"]:
            inputs += 1
            on = pin_nets.get((name, pin), [])
            if len(on) != 1 or tie_nets.get(on[0]) != cluster:
                bad_pins.append(f"{name}/{pin} on {' and '.join(on) or 'no net'}")
        for pin in macro["outputs"]:
            for net in pin_nets.get((name, pin), []):
                others = [f"{instance}/{other}" for instance, other in nets[net] if (instance, other) != (name, pin)]
                if others:
                    bad_pins.append(f"{name}/{pin} drives {offenders(others)} on {net}")
    # Faults of the tie nets come first, since each also faults every input on the net.
    bad_ties = sorted(bad_nets, key=natural) + sorted(bad_pins, key=natural)
    report.rule("ties", not bad_ties, f"{plural(len(bad_ties), 'fault')}: {offenders(bad_ties, True, '; ')}"
                if bad_ties else
                f"all {inputs:,} inputs of {len(spare_cells):,} spares lie on tie nets of their own clusters, which "
                "reach nothing outside them, and every output is open")

    # COVERAGE
    if whole:
        centres = defaultdict(list)
        for cluster in whole:
            for name in members[cluster]:
                spare = spares[name]
                macro = macros[spare["cell"]]
                width, height = round(macro["width"] * units), round(macro["height"] * units)
                if spare["orientation"] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                centres[cluster].append((2 * spare["x"] + width, 2 * spare["y"] + height))
        distance, x, y, row, nearest, site_count = coverage(rows, sites, centres, units)
        report.rule("coverage", distance <= arguments.coverage_limit,
                    f"the farthest of {site_count:,} row sites from a whole cluster, at ({x:.3f}, {y:.3f}) um in "
                    f"{row}, lies {distance:.3f} um from {nearest} (at most {arguments.coverage_limit:.1f} um)")
    else:
        report.rule("coverage", False, "no whole cluster to measure from")

    # FLAVOUR
    slvt = sorted((name for name in spares if spares[name]["cell"].endswith("_SL")), key=natural)
    report.rule("flavour", not slvt, f"{plural(len(slvt), 'SLVT cell')} ({offenders(slvt)})" if slvt else
                f"none of {len(spares):,} spare and tie cells is SLVT")


# LIST
def format_um(value, units):
    digits = max(0, math.ceil(math.log10(units)))
    return f"{value / units:.{digits}f}"


def listed(arguments):
    data = read_def(arguments.layout)
    units = def_units(data, arguments.layout)
    spares = def_spares(data, arguments.layout)
    del data
    members, misnamed = split_names(spares)
    if misnamed:
        raise InputError(f"spares not named spare_<cluster>_<key>_<n>: {offenders(misnamed)}")
    unplaced = [name for name, spare in spares.items() if spare["x"] is None]
    if unplaced:
        raise InputError(f"unplaced spares: {offenders(unplaced)}")
    rows = []
    for cluster in sorted(members, key=natural):
        for name in sorted(members[cluster], key=natural):
            spare = spares[name]
            rows.append([name, spare["cell"], cluster, format_um(spare["x"], units), format_um(spare["y"], units),
                         spare["orientation"]])
    return rows, units, len(members)


def write_list(arguments):
    rows, _, clusters = listed(arguments)
    with open(arguments.list, "w") as output:
        output.write("# Spare and tie cells of the final layout, generated by scripts/spare_report.py --list\n")
        output.write("\t".join(LIST_HEADER) + "\n")
        for row in rows:
            output.write("\t".join(row) + "\n")
    print(f"spare_report: {len(rows):,} spare and tie cells of {clusters} clusters listed in {arguments.list}")
    return 0


def compare_list(arguments, report):
    rows, units, _ = listed(arguments)
    layout = {row[0]: row for row in rows}
    given = {}
    for where, fields in read_tsv(arguments.compare, LIST_HEADER):
        if len(fields) != len(LIST_HEADER):
            raise InputError(f"{where}: {len(fields)} fields, not {len(LIST_HEADER)}")
        try:
            fields[3:5] = [format_um(round(float(value) * units), units) for value in fields[3:5]]
        except (ValueError, OverflowError):
            raise InputError(f"{where}: place '{fields[3]}, {fields[4]}' is not a number pair") from None
        if fields[0] in given:
            raise InputError(f"{where}: {fields[0]} twice")
        given[fields[0]] = fields

    differences = []
    for name in sorted(set(layout) | set(given), key=natural):
        if name not in given:
            differences.append(f"{name} is in the DEF only")
        elif name not in layout:
            differences.append(f"{name} is in the list only")
        elif given[name] != layout[name]:
            differences.append(f"{name} is {' '.join(given[name][1:])} in the list, "
                               f"{' '.join(layout[name][1:])} in the DEF")
    report.rule("list", not differences,
                f"{plural(len(differences), 'difference')} from the DEF: {'; '.join(differences[:OFFENDERS_SHOWN])}"
                if differences else f"the {len(given):,} cells of {arguments.compare} match the DEF")


def main():
    parser = argparse.ArgumentParser(description="spare-cell report of a final DEF")
    parser.add_argument("layout", help="final DEF")
    parser.add_argument("--plan", default="eco/spare_clusters.tsv")
    parser.add_argument("--mix", default="eco/spare_mix.tsv")
    parser.add_argument("--lef", action="append", help="LEF with the sites and cells (repeat; default the kit's)")
    parser.add_argument("--base-area", type=float, help="standard-cell area, um2 (default: the layout's logic cells "
                        "other than the spares)")
    parser.add_argument("--share-min", type=float, default=1.0, help="percent of the base area")
    parser.add_argument("--share-max", type=float, default=2.0, help="percent of the base area")
    parser.add_argument("--coverage-limit", type=float, default=30.0, help="um")
    action = parser.add_mutually_exclusive_group()
    action.add_argument("--list", metavar="OUT", help="write the spare-cell list and check nothing")
    action.add_argument("--compare", metavar="LIST", help="check a spare-cell list against the DEF")
    arguments = parser.parse_args()
    if arguments.base_area is not None and arguments.base_area <= 0:
        parser.error("--base-area must be positive")

    report = Report()
    try:
        if arguments.list:
            return write_list(arguments)
        if arguments.compare:
            compare_list(arguments, report)
        else:
            check(arguments, report)
    except InputError as error:
        report.rule("input", False, str(error))
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
