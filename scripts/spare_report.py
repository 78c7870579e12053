#!/usr/bin/env python3
# ============================================================================
# spare_report.py  Spare cell fabric and decap of a final layout
# ============================================================================

import argparse
import collections
import os
import re
import subprocess
import sys

# one thread for NumPy's libraries
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")
import numpy

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CONTROL_UNITS = "window,ingress,egress,regnode,ring"
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TURNED = {"E", "W", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}


class ReportError(Exception):
    pass


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

SETTINGS_DUMP = r"""
if {[catch {source flow/settings.tcl} message]} {
    puts stderr "flow/settings.tcl: $message"
    exit 1
}
foreach name {spare_group_cells spare_units spare_flop_units spare_tie_low spare_tie_high spare_tie_fanout
              decap_cells decap_target_cap cell_lefs macro_lefs fill_cells tap_master
              core_margin_west core_margin_east core_margin_y} {
    if {![info exists $name]} { puts stderr "flow/settings.tcl sets no $name"; exit 1 }
}
if {[llength $spare_group_cells] % 3} { puts stderr "spare_group_cells is not a list of kind, master, count"; exit 1 }
if {[llength $spare_units] % 4} { puts stderr "spare_units is not a list of name, prefixes, groups, clock"; exit 1 }
if {[llength $decap_cells] % 2} { puts stderr "decap_cells is not a list of master, capacitance"; exit 1 }
foreach {kind master count} $spare_group_cells { puts "setting\tcell\t$kind\t$master\t$count" }
foreach {unit prefixes groups clock} $spare_units { puts "setting\tunit\t$unit\t[join $prefixes { }]\t$groups\t$clock" }
foreach {master cap} $decap_cells { puts "setting\tdecap\t$master\t$cap" }
foreach name {spare_tie_low spare_tie_high spare_tie_fanout decap_target_cap tap_master
              core_margin_west core_margin_east core_margin_y} {
    puts "setting\tvalue\t$name\t[set $name]"
}
foreach name {spare_flop_units cell_lefs macro_lefs fill_cells} { puts "setting\tlist\t$name\t[join [set $name] { }]" }
"""


def read_settings(path):
    # The variant file is sourced by settings.tcl itself, and the variant
    # sources others by paths from the top of the repository, so tclsh runs
    # there. The base file as --settings means no variant.
    variant = os.path.abspath(path) if path else ""
    if variant and not os.path.isfile(variant):
        raise ReportError(f"no settings file {path}")
    if variant == os.path.join(ROOT, "flow", "settings.tcl"):
        variant = ""
    environment = dict(os.environ, FLOW_SETTINGS=variant)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    try:
        result = subprocess.run(["tclsh"], input=SETTINGS_DUMP, cwd=ROOT, env=environment,
                                capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise ReportError(f"tclsh did not read the settings: {error}")
    if result.returncode != 0:
        raise ReportError(f"tclsh could not source flow/settings.tcl with FLOW_SETTINGS={variant or '(none)'}: "
                          f"{result.stderr.strip()}")

    settings = {"cells": [], "units": [], "decap": {}}
    for line in result.stdout.splitlines():
        fields = line.split("\t")
        if fields[0] != "setting":
            continue
        try:
            if fields[1] == "cell":
                settings["cells"].append((fields[2], fields[3], int(fields[4])))
            elif fields[1] == "unit":
                settings["units"].append((fields[2], fields[3].split(), int(fields[4]), fields[5]))
            elif fields[1] == "decap":
                settings["decap"][fields[2]] = float(fields[3])
            elif fields[1] == "value":
                settings[fields[2]] = fields[3]
            elif fields[1] == "list":
                settings[fields[2]] = fields[3].split()
        except (IndexError, ValueError):
            raise ReportError(f"unreadable setting from tclsh: {line!r}")
    if not settings["cells"] or not settings["units"]:
        raise ReportError(f"the settings ({path}) list no spare cells or no spare units")
    return settings


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        if not os.path.isfile(path):
            raise ReportError(f"no LEF file {path}")
        macro = None
        site = None
        pin = None
        properties = False
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS" or properties:
                properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
            elif macro is None and site is None:
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    masters[macro] = {"size": None, "class": None, "pins": {}}
                elif words[0] == "SITE" and len(words) > 1 and words[-1] != ";":
                    site = words[1]
            elif words[0] == "END" and words[1:2] == [macro or site]:
                macro = site = pin = None
            elif pin:
                if words[0] == "END" and words[1:2] == [pin]:
                    pin = None
                elif words[0] in ("DIRECTION", "USE") and len(words) > 1:
                    masters[macro]["pins"][pin][words[0].lower()] = words[1].rstrip(";")
            elif macro and words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                masters[macro]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                size = (float(words[1]), float(words[3]))
                if macro:
                    masters[macro]["size"] = size
                else:
                    sites[site] = size
            elif macro and words[0] == "CLASS" and masters[macro]["class"] is None:
                masters[macro]["class"] = words[1].rstrip(";")
    return masters, sites


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def read_def(path):
    if not os.path.isfile(path):
        raise ReportError(f"no DEF file {path}")
    design = {"dbu": None, "die": None, "rows": [], "declared": None, "declared_nets": None,
              "names": [], "masters": [], "x": [], "y": [], "orients": [], "nets": {}}
    section = None
    ended = set()
    statement = ""
    start = 0
    net = None
    routing = False
    with open(path) as lines:
        for number, line in enumerate(lines, 1):

            # net routing, skipped to the end of its statement
            if routing:
                routing = not line.rstrip().endswith(";")
                continue

            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS" and len(words) >= 4:
                    design["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(numbers) < 4:
                        raise ReportError(f"{path}:{number}: unparsed DIEAREA")
                    xs, ys = numbers[0::2], numbers[1::2]
                    design["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "ROW":
                    match = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line.strip())
                    if not match:
                        raise ReportError(f"{path}:{number}: unparsed ROW")
                    site, *values = match.groups()
                    design["rows"].append((site, *[int(value) for value in values]))
                elif words[0] in ("COMPONENTS", "NETS"):
                    if len(words) < 2 or not words[1].isdigit():
                        raise ReportError(f"{path}:{number}: unparsed {words[0]} count")
                    section = words[0]
                    design["declared" if section == "COMPONENTS" else "declared_nets"] = int(words[1])
                elif words[:2] == ["END", "DESIGN"]:
                    break
                continue

            if section == "COMPONENTS":
                if not statement:
                    if line.split()[:2] == ["END", "COMPONENTS"]:
                        ended.add(section)
                        section = None
                        continue
                    start = number
                statement += line
                if not line.rstrip().endswith(";"):
                    continue
                add_component(design, statement, path, start)
                statement = ""
                continue

            # NETS: the connections of each net up to its first + or ;
            words = line.split()
            if not words:
                continue
            if net is None:
                if words[:2] == ["END", "NETS"]:
                    ended.add(section)
                    section = None
                    continue
                if words[0] != "-" or len(words) < 2:
                    raise ReportError(f"{path}:{number}: unparsed net: {line.strip()[:120]}")
                net = words[1].replace("\\", "")
                if net in design["nets"]:
                    raise ReportError(f"{path}:{number}: net {net} given twice")
                design["nets"][net] = []
                position = 2
            else:
                position = 0
            pins = design["nets"][net]
            while position < len(words):
                word = words[position]
                if word == "(" and position + 3 < len(words) and words[position + 3] == ")":
                    pins.append((words[position + 1].replace("\\", ""), words[position + 2]))
                    position += 4
                elif word == ";":
                    net = None
                    break
                elif word.startswith("+"):
                    net = None
                    routing = not line.rstrip().endswith(";")
                    break
                else:
                    raise ReportError(f"{path}:{number}: unparsed connection of net {net}: {line.strip()[:120]}")

    for name in ("COMPONENTS", "NETS"):
        if name not in ended:
            declared = design["declared" if name == "COMPONENTS" else "declared_nets"]
            raise ReportError(f"{path}: {'no ' + name + ' section' if declared is None else name + ' section has no END'}")
    if design["dbu"] is None:
        raise ReportError(f"{path}: no UNITS DISTANCE MICRONS")
    if len(design["names"]) != design["declared"]:
        raise ReportError(f"{path}: COMPONENTS declares {design['declared']} components, the section holds "
                          f"{len(design['names'])}")
    if len(design["nets"]) != design["declared_nets"]:
        raise ReportError(f"{path}: NETS declares {design['declared_nets']} nets, the section holds "
                          f"{len(design['nets'])}")
    return design


def add_component(design, statement, path, number):
    words = statement.split()
    place = next((index for index, word in enumerate(words) if word in PLACEMENTS), None)
    if (words[0] != "-" or len(words) < 3 or place is None or place + 5 >= len(words)
            or words[place + 1] != "(" or words[place + 4] != ")" or words[place + 5] not in ORIENTS):
        raise ReportError(f"{path}:{number}: unparsed or unplaced component: {' '.join(words)[:120]}")
    try:
        x, y = int(words[place + 2]), int(words[place + 3])
    except ValueError:
        raise ReportError(f"{path}:{number}: unparsed location: {' '.join(words)[:120]}")
    design["names"].append(words[1].replace("\\", ""))
    design["masters"].append(words[2])
    design["x"].append(x)
    design["y"].append(y)
    design["orients"].append(words[place + 5])


def core_box(design, sites, settings):
    dbu = design["dbu"]
    if design["rows"]:
        boxes = []
        for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
            if site not in sites:
                raise ReportError(f"ROW site {site} has no SIZE in the LEFs")
            width, height = sites[site]
            boxes.append((x / dbu, y / dbu, x / dbu + (count_x - 1) * step_x / dbu + width,
                          y / dbu + (count_y - 1) * step_y / dbu + height))
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        return box, f"extent of the {len(boxes)} ROWs"
    if design["die"] is None:
        raise ReportError("the DEF has neither ROWs nor a DIEAREA")
    die = [value / dbu for value in design["die"]]
    west, east, margin_y = (float(settings[name]) for name in ("core_margin_west", "core_margin_east", "core_margin_y"))
    return (die[0] + west, die[1] + margin_y, die[2] - east, die[3] - margin_y), "DIEAREA less the settings' margins"


# ----------------------------------------------------------------------------
# Distances
# ----------------------------------------------------------------------------

def farthest_from(cells, spares, limit):
    # The largest distance from a cell to its nearest spare, that cell, and
    # the count of cells whose nearest spare is beyond the limit
    farthest, where, beyond = -1.0, -1, 0
    for first in range(0, len(cells), 4096):
        chunk = cells[first:first + 4096]
        nearest = (numpy.abs(chunk[:, None, 0] - spares[None, :, 0])
                   + numpy.abs(chunk[:, None, 1] - spares[None, :, 1])).min(axis=1)
        beyond += int((nearest > limit).sum())
        index = int(nearest.argmax())
        if nearest[index] > farthest:
            farthest, where = float(nearest[index]), first + index
    return farthest, where, beyond


# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------

MISS_SHOWN = 20
TREE_DEPTH = 64


def check_wiring(design, masters, spare_of, tie_of, unit_clocks, tie_fanout):
    nets = design["nets"]
    master_of = dict(zip(design["names"], design["masters"]))
    net_of = {pin: net for net, pins in nets.items() for pin in pins}
    misses = []

    def pins_of(instance, direction):
        master = masters.get(master_of.get(instance))
        if master is None:
            return []
        return [pin for pin, info in master["pins"].items()
                if info["direction"] == direction and info["use"] in ("SIGNAL", "CLOCK")]

    def drivers(net):
        return [(instance, pin) for instance, pin in nets[net]
                if instance != "PIN" and pin in pins_of(instance, "OUTPUT")]

    def ports(net):
        return [pin for instance, pin in nets[net] if instance == "PIN"]

    # A tie net is the one net that a tie cell drives, whatever its name.
    def tie_driver(net):
        ties = [instance for instance, pin in drivers(net) if instance in tie_of]
        return ties[0] if len(ties) == 1 and len(drivers(net)) == 1 else None

    def is_scan_flop(instance):
        pins = masters.get(master_of.get(instance), {}).get("pins", {})
        return "SE" in pins and "SI" in pins

    def miss(what, instance, pin, reason):
        misses.append(f"MISS wiring {what} {instance} {pin} {reason}")

    # A CLK net is followed up its drivers, through single-input tree
    # buffers (clkbuf_*, or a name holding _clk), to a clock port. A clock
    # gate or any other cell on the way ends the walk as a miss.
    def clock_of(net):
        for _ in range(TREE_DEPTH):
            found = ports(net)
            if found:
                return found, None
            driving = drivers(net)
            if len(driving) != 1:
                return [], f"{len(driving)} drivers on {net}"
            instance = driving[0][0]
            if not (instance.startswith("clkbuf_") or "_clk" in instance):
                return [], f"{instance} ({master_of.get(instance)}) on the way, not a tree buffer"
            inputs = pins_of(instance, "INPUT")
            if len(inputs) != 1:
                return [], f"{instance} ({master_of.get(instance)}) on the way has {len(inputs)} inputs"
            net = net_of.get((instance, inputs[0]))
            if net is None:
                return [], f"{instance} {inputs[0]} unconnected"
        return [], f"no port within {TREE_DEPTH} cells"

    # The scan enable reaches the flops through a buffer tree, so each SE
    # net is taken back through buffers and inverters to its source, with
    # the inversions counted, and spare and chain flops compare sources.
    sources = {}

    def enable_source(net):
        if net not in sources:
            source, inverted = net, False
            for _ in range(TREE_DEPTH):
                driving = drivers(source)
                if ports(source) or len(driving) != 1:
                    break
                instance = driving[0][0]
                master = master_of.get(instance, "")
                inputs = pins_of(instance, "INPUT")
                upstream = net_of.get((instance, inputs[0])) if len(inputs) == 1 else None
                if not master.startswith(("BUF", "HB", "INV")) or upstream is None:
                    break
                source, inverted = upstream, inverted != master.startswith("INV")
            sources[net] = (source, inverted)
        return sources[net]

    # scan enable of the chains' own flops
    scan_enables = collections.Counter()
    for instance in master_of:
        if instance in spare_of or not is_scan_flop(instance):
            continue
        enable, scan_in = net_of.get((instance, "SE")), net_of.get((instance, "SI"))
        if enable and scan_in and tie_driver(scan_in) is None and (drivers(scan_in) or ports(scan_in)):
            scan_enables[enable_source(enable)] += 1
    if any(is_scan_flop(instance) for instance in spare_of) and not scan_enables:
        raise ReportError("no scan flop outside the spares is on a chain, so no scan enable net to compare with")

    def tie_miss(instance, pin, level):
        unit, group, _ = spare_of[instance]
        net = net_of.get((instance, pin))
        if net is None:
            return "unconnected"
        tie = tie_driver(net)
        if tie is None:
            return f"on {net}, which no tie cell of its own drives"
        if tie_of[tie] != (unit, group, level):
            return f"on {net}, driven by {tie}, not a {level} tie of spare_{unit}_{group}"
        return None

    # spare pins, as the spare placement connects them
    counts = collections.Counter()
    clocks = collections.Counter()
    for instance in sorted(spare_of):
        scan_flop = is_scan_flop(instance)
        for pin in pins_of(instance, "INPUT"):
            net = net_of.get((instance, pin))
            if pin == "CLK":
                counts["clock"] += 1
                clock = unit_clocks[spare_of[instance][0]]
                found, reason = clock_of(net) if net else ([], "unconnected")
                if clock in found:
                    clocks[clock] += 1
                else:
                    miss("clock", instance, pin, reason or f"on the tree of {' '.join(found)}, not {clock}")
            elif scan_flop and pin == "SE":
                counts["scan"] += 1
                if net is None:
                    miss("scan_enable", instance, pin, "unconnected")
                elif enable_source(net) not in scan_enables:
                    source, inverted = enable_source(net)
                    origin = f", from {'inverted ' * inverted}{source}" if (source, inverted) != (net, False) else ""
                    miss("scan_enable", instance, pin, f"on {net}{origin}, not the scan enable of the chains' flops")
            elif scan_flop and pin == "SI":
                if net is None:
                    miss("scan_in", instance, pin, "unconnected")
                elif tie_driver(net) is not None:
                    miss("scan_in", instance, pin, f"on tie net {net}")
                elif not (drivers(net) or ports(net)):
                    miss("scan_in", instance, pin, f"on {net}, which has no driver")
            else:
                level = "tiehigh" if pin in ("RESETN", "SETN") else "tielow"
                counts[level] += 1
                reason = tie_miss(instance, pin, level)
                if reason:
                    miss("tie", instance, pin, reason)

    # tie fanout
    largest = 0
    for tie in sorted(tie_of):
        for pin in pins_of(tie, "OUTPUT"):
            net = net_of.get((tie, pin))
            loads = len(nets[net]) - 1 if net else 0
            largest = max(largest, loads)
            if loads > tie_fanout:
                miss("tie_fanout", tie, pin, f"{loads} loads (limit {tie_fanout})")

    # An output is on a scan chain when every load, through buffers, is a
    # scan input: SI, a lockup latch or a scan_out port.
    def to_chain(instance, pin, depth=0):
        if (pin == "SI" and is_scan_flop(instance)) or (instance.startswith("scan_lockup_") and pin == "D"):
            return True
        if instance == "PIN":
            return pin.startswith("scan_out")
        outputs = pins_of(instance, "OUTPUT")
        if depth >= 8 or len(pins_of(instance, "INPUT")) != 1 or len(outputs) != 1:
            return False
        net = net_of.get((instance, outputs[0]))
        return net is not None and all(to_chain(*load, depth + 1) for load in nets[net] if load != (instance, outputs[0]))

    outputs = collections.Counter()
    elsewhere = []
    for instance in sorted(spare_of):
        for pin in pins_of(instance, "OUTPUT"):
            net = net_of.get((instance, pin))
            loads = [load for load in nets[net] if load != (instance, pin)] if net else []
            if not loads:
                outputs["unconnected"] += 1
            elif all(to_chain(*load) for load in loads):
                outputs["chain"] += 1
            else:
                outputs["elsewhere"] += 1
                elsewhere.append(f"{instance} {pin} on {net}")

    def result(what, text):
        if not any(line.startswith(f"MISS wiring {what} ") for line in misses):
            print(f"PASS wiring {what} {text}")

    print(f"  {'nets':14s} {len(nets):>7,d}   read from the NETS section")
    print(f"  {'scan enable':14s} " + ", ".join(f"{'inverted ' * inverted}{source} ({count:,} flops)"
                                                for (source, inverted), count in scan_enables.most_common(3)))
    print(f"  {'spare outputs':14s} {sum(outputs.values()):>7,d}   unconnected {outputs['unconnected']:,}, "
          f"to scan chains {outputs['chain']:,}, elsewhere {outputs['elsewhere']:,}")
    for line in elsewhere[:5]:
        print(f"  {'':14s} elsewhere: {line}")
    print()
    result("clock", f"{counts['clock']} spare flop CLK pins on their unit's tree: "
                    + ", ".join(f"{clock} {count}" for clock, count in sorted(clocks.items())))
    result("scan_enable", f"{counts['scan']} spare scan flops on the chains' scan enable")
    result("scan_in", f"{counts['scan']} spare scan flops with SI on a driven net")
    result("tie", f"{counts['tielow']:,} inputs on their group's tie-low nets, {counts['tiehigh']:,} on tie-high")
    result("tie_fanout", f"{len(tie_of)} tie cells, largest fanout {largest} (limit {tie_fanout})")
    for line in misses[:MISS_SHOWN]:
        print(line)
    if len(misses) > MISS_SHOWN:
        print(f"  {len(misses) - MISS_SHOWN} more MISS wiring lines, {len(misses)} in all")
    elif misses:
        print(f"  {len(misses)} MISS wiring lines in all")
    return len(misses)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def report(args):
    failures = []
    settings = read_settings(args.settings)
    kinds = [kind for kind, _, _ in settings["cells"]]
    unit_names = [unit for unit, _, _, _ in settings["units"]]
    control = [unit for unit in args.control.split(",") if unit]
    unknown = [unit for unit in control if unit not in unit_names]
    if unknown:
        raise ReportError(f"control units {unknown} are not in spare_units")
    flop_units = settings["spare_flop_units"]
    unknown = [unit for unit in flop_units if unit not in unit_names]
    if unknown:
        raise ReportError(f"spare_flop_units {unknown} are not in spare_units")

    lef_paths = args.lef or settings["cell_lefs"] + settings["macro_lefs"]
    masters, sites = read_lefs(lef_paths)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    core, core_source = core_box(design, sites, settings)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # sizes and centres
    names = design["names"]
    master_names = design["masters"]
    unsized = sorted({master for master in master_names if master not in masters or masters[master]["size"] is None})
    if unsized:
        raise ReportError(f"masters with no SIZE in the LEFs read: {len(unsized)}, e.g. {unsized[:4]}")
    width = numpy.array([masters[master]["size"][0] for master in master_names])
    height = numpy.array([masters[master]["size"][1] for master in master_names])
    turned = numpy.array([orient in TURNED for orient in design["orients"]])
    width, height = numpy.where(turned, height, width), numpy.where(turned, width, height)
    centre_x = numpy.array(design["x"]) / dbu + width / 2
    centre_y = numpy.array(design["y"]) / dbu + height / 2
    area = width * height

    # classes
    fill_masters = set(settings["fill_cells"])
    decap_masters = settings["decap"]
    group_of = {"fill": [], "tap": [], "decap": [], "macro": [], "cell": []}
    for index, master in enumerate(master_names):
        if master.startswith("FILLER") or master in fill_masters:
            group_of["fill"].append(index)
        elif master.startswith("TAPCELL") or master == settings["tap_master"]:
            group_of["tap"].append(index)
        elif master in decap_masters:
            group_of["decap"].append(index)
        elif masters[master]["class"] == "BLOCK":
            group_of["macro"].append(index)
        else:
            group_of["cell"].append(index)

    # spare names
    units_pattern = "|".join(re.escape(unit) for unit in sorted(unit_names, key=len, reverse=True))
    kinds_pattern = "|".join(re.escape(kind) for kind in sorted(kinds, key=len, reverse=True))
    spare_name = re.compile(rf"spare_({units_pattern})_(\d{{2,}})_(?:(tielow|tiehigh)|({kinds_pattern}))_(\d+)")
    spares = collections.defaultdict(list)
    spare_masters = collections.defaultdict(collections.Counter)
    unit_groups = collections.defaultdict(set)
    unit_cells = collections.Counter()
    unit_flops = collections.Counter()
    ties = collections.Counter()
    tie_masters = collections.Counter()
    spare_of = {}
    tie_of = {}
    unparsed = []
    for index in group_of["cell"]:
        name = names[index]
        if not name.startswith("spare_"):
            continue
        match = spare_name.fullmatch(name)
        if not match:
            unparsed.append(name)
            continue
        unit, group, tie, kind, _ = match.groups()
        unit_groups[unit].add(int(group))
        if tie:
            ties[(unit, tie)] += 1
            tie_masters[master_names[index]] += 1
            tie_of[name] = (unit, group, tie)
        else:
            spares[kind].append(index)
            spare_masters[kind][master_names[index]] += 1
            unit_cells[unit] += 1
            spare_of[name] = (unit, group, kind)
            if "CLK" in masters[master_names[index]]["pins"]:
                unit_flops[unit] += 1
    if unparsed:
        raise ReportError(f"{len(unparsed)} spare_ instances match no unit and kind of the settings, e.g. {unparsed[:3]}")

    # header
    placed_cells = len(group_of["cell"])
    spare_total = sum(len(found) for found in spares.values())
    tie_total = sum(ties.values())
    print(f"spare_report: {args.def_file}")
    print(f"  {'settings':14s} {args.settings}")
    print(f"  {'core':14s} {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, {core_area:,.1f} um2 ({core_source})")
    print(f"  {'components':14s} {len(names):,}: cells {placed_cells:,}, macros {len(group_of['macro'])}, "
          f"taps {len(group_of['tap']):,}, decap {len(group_of['decap']):,}, fill {len(group_of['fill']):,}")

    # ------------------------------------------------------------------------
    print()
    print("1. Spare cells")
    # Flops go only to the groups of spare_flop_units
    total_groups = sum(groups for _, _, groups, _ in settings["units"])
    flop_groups = sum(groups for unit, _, groups, _ in settings["units"] if unit in flop_units)
    print(f"  {'kind':8s} {'master':26s} {'per group':>9s} {'set':>6s} {'placed':>7s}  other masters")
    for kind, master, count in settings["cells"]:
        if master not in masters:
            raise ReportError(f"spare master {master} is in no LEF read")
        found = spare_masters[kind]
        others = ", ".join(f"{name} {number}" for name, number in sorted(found.items()) if name != master)
        groups = flop_groups if "CLK" in masters[master]["pins"] else total_groups
        print(f"  {kind:8s} {master:26s} {count:>9d} {count * groups:>6d} {len(spares[kind]):>7d}  {others}")
        if not spares[kind]:
            failures.append(f"no {kind} spares")
    print()
    print(f"  {'unit':12s} {'groups set':>10s} {'found':>6s} {'cells':>6s} {'flops':>6s} {'tie low':>8s} "
          f"{'tie high':>9s}  prefixes")
    for unit, prefixes, groups, _ in settings["units"]:
        print(f"  {unit:12s} {groups:>10d} {len(unit_groups[unit]):>6d} {unit_cells[unit]:>6d} {unit_flops[unit]:>6d} "
              f"{ties[(unit, 'tielow')]:>8d} {ties[(unit, 'tiehigh')]:>9d}  {' '.join(prefixes)}")
    for unit in unit_names:
        if unit_flops[unit] and unit not in flop_units:
            print(f"MISS spares {unit}: {unit_flops[unit]} spare flops, and the unit is not in spare_flop_units")
            failures.append(f"spare flops in {unit}")
    print()
    tie_text = ", ".join(f"{name} {number}" for name, number in sorted(tie_masters.items()))
    print(f"  {'spare cells':14s} {spare_total:>7,d}   {100 * spare_total / max(placed_cells, 1):.2f}% of the placed cells")
    print(f"  {'tie cells':14s} {tie_total:>7,d}   {tie_text or 'none'}")
    print(f"  {'placed cells':14s} {placed_cells:>7,d}   every instance but fill, decap, taps and macros")

    # ------------------------------------------------------------------------
    print()
    print(f"2. Largest distance from a control unit's cell to the nearest spare of each kind, um")
    print(f"  Manhattan between cell centres, to the spares of any unit")
    unit_of_prefix = {prefix: unit for unit, prefixes, _, _ in settings["units"] for prefix in prefixes}
    members = collections.defaultdict(list)
    for index in group_of["cell"]:
        unit = unit_of_prefix.get(names[index].split(".", 1)[0])
        if unit in control:
            members[unit].append(index)
    empty = [unit for unit in control if not members[unit]]
    if empty:
        raise ReportError(f"control units {empty} have no cells in the DEF")

    distances = {}
    for unit in control:
        cells = numpy.column_stack((centre_x[members[unit]], centre_y[members[unit]]))
        for kind in kinds:
            if spares[kind]:
                spare_points = numpy.column_stack((centre_x[spares[kind]], centre_y[spares[kind]]))
                farthest, where, beyond = farthest_from(cells, spare_points, args.max_distance)
                distances[(unit, kind)] = (farthest, members[unit][where], beyond)
    print("  " + f"{'unit':10s} {'cells':>6s}" + "".join(f"{kind:>7s}" for kind in kinds))
    for unit in control:
        row = "".join(f"{distances[(unit, kind)][0]:>7.1f}" if (unit, kind) in distances else f"{'none':>7s}"
                      for kind in kinds)
        print(f"  {unit:10s} {len(members[unit]):>6d}{row}")
    worst = {}
    for kind in kinds:
        found = [(distances[(unit, kind)][0], unit) for unit in control if (unit, kind) in distances]
        if found:
            worst[kind] = max(found)
    print("  " + f"{'worst':10s} {'':6s}" + "".join(f"{worst[kind][0]:>7.1f}" if kind in worst else f"{'none':>7s}"
                                                   for kind in kinds))
    print()
    limit = args.max_distance
    for kind in kinds:
        if kind not in worst:
            print(f"MISS spares {kind}: none in the DEF")
            continue
        missed = [unit for unit in control if distances[(unit, kind)][0] > limit]
        for unit in missed:
            farthest, index, beyond = distances[(unit, kind)]
            print(f"MISS distance {unit} {kind} {farthest:.1f} um (limit {limit:g})")
            print(f"     {beyond} of {len(members[unit])} cells beyond the limit, farthest {names[index]} "
                  f"at ({centre_x[index]:.2f}, {centre_y[index]:.2f}) um")
            failures.append(f"{unit} {kind} {farthest:.1f} um")
        if not missed:
            print(f"PASS distance {kind} {worst[kind][0]:.1f} um at {worst[kind][1]} (limit {limit:g})")

    # ------------------------------------------------------------------------
    # How many spares of the named kinds lie within the distance bound of each
    # cell of a unit: a fix of several gates of one kind needs that many in
    # reach, not only the nearest (--reach UNIT:KIND+KIND:COUNT).
    if args.reach:
        print()
        print(f"2b. Spares within {args.max_distance:g} um of each cell, Manhattan between cell centres")
        print(f"  {'unit':10s} {'kinds':16s} {'least':>6s} {'10%':>5s} {'median':>7s} {'required':>9s}")
        for requirement in args.reach:
            fields = requirement.split(":")
            if len(fields) != 3 or not fields[2].isdigit():
                raise ReportError(f"--reach {requirement!r} is not UNIT:KIND[+KIND]:COUNT")
            unit, kind_text, required = fields[0], fields[1].split("+"), int(fields[2])
            if unit not in control:
                raise ReportError(f"--reach names {unit}, which is not a control unit")
            missing = [kind for kind in kind_text if kind not in kinds]
            if missing:
                raise ReportError(f"--reach names kinds {missing}, which the settings do not list")
            chosen = [index for kind in kind_text for index in spares[kind]]
            if not chosen:
                raise ReportError(f"--reach: no spares of {'+'.join(kind_text)} in the DEF")
            points_x = centre_x[chosen]
            points_y = centre_y[chosen]
            counts = numpy.array([int(numpy.count_nonzero(numpy.abs(points_x - centre_x[index]) +
                                                          numpy.abs(points_y - centre_y[index]) <= args.max_distance))
                                  for index in members[unit]])
            least = int(counts.min())
            print(f"  {unit:10s} {'+'.join(kind_text):16s} {least:>6d} {int(numpy.percentile(counts, 10)):>5d} "
                  f"{int(numpy.median(counts)):>7d} {required:>9d}")
            if least < required:
                short = int(numpy.count_nonzero(counts < required))
                where = members[unit][int(counts.argmin())]
                print(f"MISS reach {unit} {'+'.join(kind_text)} {least} within {args.max_distance:g} um (required {required})")
                print(f"     {short} of {len(counts)} cells have fewer, the fewest at {names[where]}")
                failures.append(f"reach {unit} {'+'.join(kind_text)} {least}")
            else:
                print(f"PASS reach {unit} {'+'.join(kind_text)} {least} within {args.max_distance:g} um (required {required})")

    # ------------------------------------------------------------------------
    print()
    print("3. Wiring")
    unit_clocks = {unit: clock for unit, _, _, clock in settings["units"]}
    misses = check_wiring(design, masters, spare_of, tie_of, unit_clocks, int(settings["spare_tie_fanout"]))
    if misses:
        failures.append(f"wiring misses {misses}")

    # ------------------------------------------------------------------------
    print()
    print("4. Decap")
    decap_count = collections.Counter(master_names[index] for index in group_of["decap"])
    decap_area = float(area[group_of["decap"]].sum())
    decap_cap = sum(decap_masters[master] * count for master, count in decap_count.items())
    macro_area = float(area[group_of["macro"]].sum())
    cell_area = float(area[group_of["cell"]].sum())
    tap_area = float(area[group_of["tap"]].sum())
    free_area = core_area - macro_area - cell_area - tap_area
    print(f"  {'master':22s} {'fF each':>8s} {'count':>7s} {'area um2':>10s} {'cap fF':>10s}")
    decap_areas = collections.Counter()
    for index in group_of["decap"]:
        decap_areas[master_names[index]] += float(area[index])
    for master, cap in decap_masters.items():
        count = decap_count[master]
        master_area = decap_areas[master]
        print(f"  {master:22s} {cap:>8.2f} {count:>7,d} {master_area:>10.1f} {cap * count:>10.1f}")
    print(f"  {'total':22s} {'':8s} {sum(decap_count.values()):>7,d} {decap_area:>10.1f} {decap_cap:>10.1f}")
    target = float(settings["decap_target_cap"])
    target_text = f", {100 * decap_cap / target:.1f}% of the {target / 1000:g} pF target" if target else ""
    print(f"  {'capacitance':14s} {decap_cap / 1000:.2f} pF at TT{target_text}")
    print(f"  {'free area':14s} {free_area:,.1f} um2 (core less macros, cells and taps), "
          f"{100 * decap_area / free_area if free_area > 0 else 0:.1f}% of it taken by decap")
    if decap_masters and not decap_count:
        print("MISS decap: the settings list decap cells and the DEF has none")
        failures.append("no decap")

    # ------------------------------------------------------------------------
    print()
    print("5. Utilization")
    print(f"  {'macros':20s} {macro_area:>10,.1f} um2")
    print(f"  {'cells':20s} {cell_area:>10,.1f} um2")
    print(f"  {'taps':20s} {tap_area:>10,.1f} um2")
    print(f"  {'decap':20s} {decap_area:>10,.1f} um2")
    print(f"  {'without decap':20s} {100 * (macro_area + cell_area + tap_area) / core_area:>9.1f}%")
    print(f"  {'with decap':20s} {100 * (macro_area + cell_area + tap_area + decap_area) / core_area:>9.1f}%")
    print("  Macros, cells and taps over the core, as check_floorplan counts placed utilization. Fill never counts.")

    print()
    if failures:
        shown = "; ".join(failures[:6]) + (f"; {len(failures) - 6} more" if len(failures) > 6 else "")
        print(f"spare_report: FAIL ({shown})")
        return 1
    print("spare_report: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", help="cell or macro LEF; the settings' cell_lefs and macro_lefs if none")
    parser.add_argument("--settings", required=True, help="the FLOW_SETTINGS file")
    parser.add_argument("--max-distance", type=float, default=25.0, help="um")
    parser.add_argument("--control", default=CONTROL_UNITS, help="control units, comma separated")
    parser.add_argument("--reach", action="append", default=[],
                        help="UNIT:KIND[+KIND]:COUNT, the least count of those spares within the distance bound of each cell of UNIT")
    args = parser.parse_args()
    try:
        return report(args)
    except (ReportError, OSError, UnicodeDecodeError) as error:
        print(f"spare_report: FAIL ({error})")
        return 1


if __name__ == "__main__":
    sys.exit(main())
