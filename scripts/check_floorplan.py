#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  Placed design against floorplan, pin order and scan targets
# ============================================================================

import argparse
import glob
import os
import re
import sys

import pin_order

DEF_ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
              "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
PIN_SIDES = [("s_axis_", "west"), ("m_axis_", "east"), ("ring_", "south"), ("scan_", "south"),
             ("core_clk", "south"), ("core_rst_n", "south")]
ALLOWED_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
PIN_TURNS = {"N": lambda u, v: (u, v), "S": lambda u, v: (-u, -v), "W": lambda u, v: (-v, u),
             "E": lambda u, v: (v, -u), "FN": lambda u, v: (-u, v), "FS": lambda u, v: (u, -v),
             "FW": lambda u, v: (v, u), "FE": lambda u, v: (-v, -u)}
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
DIE_AREA_MAX = 61250.0
POSITION_TOLERANCE = 0.001


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            settings[match.group(1)] = value
    return settings


def read_lef_sizes(folder):
    sizes = {}
    for path in glob.glob(os.path.join(folder, "*.lef")):
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
                master = None
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(), "rows": []}
    section = None
    statement = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) for word in re.findall(r"-?\d+\.?\d*", line)]
            design["die"] = numbers[:4]
        elif words[0] == "ROW" and section is None:
            match = re.search(r"\S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY \d+ STEP (\d+) \d+", line)
            design["rows"].append(tuple(int(value) for value in match.groups()) if match else None)
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and section is None:
            section = words[0]
            statement = ""
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section:
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                parse_statement(design, section, statement)
                statement = ""
    return design


def parse_statement(design, section, text):
    words = text.split()
    if words[0] != "-":
        return
    name = words[1].replace("\\", "")
    if section == "COMPONENTS":
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        design["components"][name] = {
            "master": words[2],
            "status": placed.group(1) if placed else "UNPLACED",
            "x": int(placed.group(2)) if placed else None,
            "y": int(placed.group(3)) if placed else None,
            "orient": DEF_ORIENT[placed.group(4)] if placed else None,
        }
    elif section == "PINS":
        if re.search(r"\+ USE (POWER|GROUND)", text):
            return
        shapes = []
        for port in re.split(r"\+ PORT\b", text):
            placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            for layer, *corners in re.findall(
                    r"\+ LAYER (\w+)(?: \+ (?:MASK|SPACING|DESIGNRULEWIDTH) \d+)* "
                    r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                shapes.append((layer, place_shape([int(value) for value in corners], placed)))
        design["pins"][name] = shapes
    elif section == "NETS":
        design["nets"][name] = [(inst.replace("\\", ""), pin)
                                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", text)]
    elif section == "SPECIALNETS":
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (\w+)", text))


def place_shape(corners, placed):
    if placed is None:
        return None
    x, y = int(placed.group(2)), int(placed.group(3))
    turn = PIN_TURNS[placed.group(4)]
    first = turn(corners[0], corners[1])
    second = turn(corners[2], corners[3])
    return (x + min(first[0], second[0]), y + min(first[1], second[1]),
            x + max(first[0], second[0]), y + max(first[1], second[1]))


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Checker:

    def __init__(self):
        self.misses = 0

    def check(self, name, passed, detail):
        print(f"{'ok  ' if passed else 'MISS'} {name:28s} {detail}")
        if not passed:
            self.misses += 1


def box_of(component, sizes, dbu):
    width, height = sizes[component["master"]]
    if component["orient"] in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    x = component["x"] / dbu
    y = component["y"] / dbu
    return (x, y, x + width, y + height)


def overlaps(first, second, tolerance=1e-4):
    return (first[0] < second[2] - tolerance and second[0] < first[2] - tolerance
            and first[1] < second[3] - tolerance and second[1] < first[3] - tolerance)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan-report")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    sizes = read_lef_sizes(os.path.join(platform, "lef"))
    design = read_def(args.def_file)
    dbu = design["dbu"]
    checker = Checker()
    print(f"check_floorplan: {args.def_file}")

    # outline
    die = [value / dbu for value in design["die"]]
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    checker.check("die aspect", abs(die_width - 2 * die_height) <= SITE_WIDTH + 1e-6,
                  f"die {die_width:.3f} x {die_height:.3f} um, width/height {die_width / die_height:.3f}, "
                  f"2:1 to within {SITE_WIDTH} um")
    checker.check("die area", die_width * die_height <= DIE_AREA_MAX,
                  f"{die_width * die_height:,.0f} um2, at most {DIE_AREA_MAX:,.0f} um2")

    # core
    margin_west = float(settings["core_margin_west"])
    margin_east = float(settings["core_margin_east"])
    margin_y = float(settings["core_margin_y"])
    site_rows = design["rows"]
    readable = bool(site_rows) and None not in site_rows
    if readable:
        core = (min(row[0] for row in site_rows) / dbu, min(row[1] for row in site_rows) / dbu,
                max(row[0] + row[2] * row[3] for row in site_rows) / dbu,
                max(row[1] for row in site_rows) / dbu + ROW_HEIGHT)
    else:
        core = (die[0] + margin_west, die[1] + margin_y, die[2] - margin_east, die[3] - margin_y)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    margins = (core[0] - die[0], die[2] - core[2], core[1] - die[1], die[3] - core[3])
    wanted = (float(settings["core_width"]), float(settings["core_height"]), margin_west, margin_east, margin_y, margin_y)
    found = (core_width, core_height) + margins
    if readable:
        detail = (f"rows {core_width:.3f} x {core_height:.3f} um, margins {margins[0]:.3f}, {margins[1]:.3f}, "
                  f"{margins[2]:.3f}, {margins[3]:.3f} um (west, east, south, north)")
    else:
        detail = "no readable ROW in the DEF"
    matched = all(abs(value - target) < 0.5 / dbu for value, target in zip(found, wanted))
    checker.check("core outline", readable and matched,
                  f"{detail}; set to {wanted[0]:.3f} x {wanted[1]:.3f} um, margins {margin_west}, {margin_east}, {margin_y} um")

    # pin order
    try:
        written = {pin["port"]: pin for pin in pin_order.load(settings["pin_order_file"])}
    except (OSError, pin_order.PinOrderError) as error:
        sys.exit(f"check_floorplan: pin order unreadable: {error}")
    unwritten = sorted(set(design["pins"]) - set(written))
    absent = sorted(set(written) - set(design["pins"]))
    checker.check("pin list", not unwritten and not absent,
                  f"{len(design['pins'])} ports in the DEF, {len(written)} in {settings['pin_order_file']}"
                  + (f"; {len(unwritten)} not written, e.g. {unwritten[0]}" if unwritten else "")
                  + (f"; {len(absent)} not in the DEF, e.g. {absent[0]}" if absent else ""))

    moved = []
    misshapen = []
    for name, shapes in design["pins"].items():
        if name not in written:
            continue
        target = written[name]
        if len(shapes) != 1 or shapes[0][1] is None:
            misshapen.append(f"{name} has {len(shapes)} shapes, {sum(box is not None for _, box in shapes)} placed")
            continue
        layer, box = shapes[0]
        edge, position, along, depth, gap = edge_position([value / dbu for value in box], die)
        shifted = abs(position - target["position_um"]) > POSITION_TOLERANCE
        if (edge, layer) != (target["edge"], target["layer"]) or shifted:
            moved.append(f"{name} at {edge} {layer} {position:.3f} um, written {target['edge']} {target['layer']} "
                         f"{target['position_um']:.3f} um")
        if gap > 0.5 / dbu:
            misshapen.append(f"{name} {gap:.3f} um off the {edge} edge")
        elif abs(along - pin_order.PIN_WIDTH_UM) > 0.5 / dbu or abs(depth - pin_order.PIN_DEPTH_UM) > 0.5 / dbu:
            misshapen.append(f"{name} {along:.3f} um wide and {depth:.3f} um deep")
    checker.check("pin order", not moved,
                  f"edge, layer and centre to within {POSITION_TOLERANCE} um of the written order"
                  + (f"; {len(moved)} off: " + "; ".join(moved[:4]) if moved else ""))
    checker.check("pin shapes", not misshapen,
                  f"{pin_order.PIN_WIDTH_UM} um wide, {pin_order.PIN_DEPTH_UM} um deep from the die edge"
                  + (f"; {len(misshapen)} not, e.g. {misshapen[0]}" if misshapen else ""))

    bank_master = settings["bank_master"]
    row_master = settings["row_master"]
    macros = {name: part for name, part in design["components"].items() if part["master"] in (bank_master, row_master)}
    cells = {name: part for name, part in design["components"].items() if name not in macros}
    unplaced = [name for name, part in design["components"].items() if part["status"] == "UNPLACED"]
    checker.check("placement", not unplaced and cells,
                  f"{len(cells) - len(unplaced)} of {len(cells)} cells placed, {len(unplaced)} unplaced")
    if unplaced:
        return finish(checker)

    # utilization
    macro_area = sum(sizes[part["master"]][0] * sizes[part["master"]][1] for part in macros.values())
    cell_area = sum(sizes[part["master"]][0] * sizes[part["master"]][1] for part in cells.values())
    placed_utilization = (macro_area + cell_area) / (core_width * core_height)
    checker.check("placed utilization", placed_utilization <= 0.80,
                  f"{100 * placed_utilization:.1f}% of the core (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2)")
    if args.floorplan_report:
        report = dict(line.split() for line in open(args.floorplan_report) if line.strip())
        start = float(report["utilization"])
        target = float(settings["core_utilization"])
        same_core = (abs(float(report["core_width_um"]) - core_width) < 0.001
                     and abs(float(report["core_height_um"]) - core_height) < 0.001)
        checker.check("starting utilization", abs(start - target) <= 0.005 and same_core,
                      f"netlist fills {100 * start:.2f}% of a {float(report['core_width_um']):.3f} x "
                      f"{float(report['core_height_um']):.3f} um core, {100 * target:.0f}% to within half a point")

    # macros
    halo = float(settings["macro_halo"])
    banks = {}
    rows = {}
    nameless = []
    for name, part in macros.items():
        if part["master"] == bank_master:
            match = re.search(r"g_bank\[(\d+)\]", name)
            if match:
                banks[int(match.group(1))] = part
            else:
                nameless.append(name)
        else:
            match = re.search(settings["row_pattern"], name)
            if match:
                rows[match.group(1)] = part
            else:
                nameless.append(name)
    checker.check("macro names", not nameless,
                  "bank index and row memory half found" + (f"; not in {nameless}" if nameless else ""))
    checker.check("bank count", len(banks) == 16, f"{len(banks)} instances of {bank_master}")
    checker.check("row memory count", set(rows) == {"low", "high"}, f"halves {sorted(rows)}")
    if len(banks) != 16 or set(rows) != {"low", "high"}:
        return finish(checker)

    bank_boxes = {index: box_of(part, sizes, dbu) for index, part in banks.items()}
    strip_bottom = min(box[1] for box in bank_boxes.values())
    checker.check("bank strip on north edge",
                  all(abs(box[1] - strip_bottom) < 1e-3 and core[3] - box[3] < ROW_HEIGHT for box in bank_boxes.values()),
                  f"banks from y {strip_bottom:.3f} to the core top at {core[3]:.3f} um")
    wrong = [index for index, part in banks.items() if part["orient"] != ("MY" if index % 2 == 0 else "R0")]
    checker.check("bank orientation", not wrong, "bank 2k MY, bank 2k+1 R0" + (f"; wrong: {wrong}" if wrong else ""))
    channel_min = float(settings["bank_channel_min"])
    channels = [bank_boxes[2 * pair + 1][0] - bank_boxes[2 * pair][2] for pair in range(8)]
    checker.check("bank pin channels", min(channels) >= channel_min - 0.054,
                  f"{min(channels):.3f} to {max(channels):.3f} um, at least {channel_min} um")
    order = sorted(range(16), key=lambda index: bank_boxes[index][0])
    checker.check("bank pairs in order", order == list(range(16)), "pairs 0 to 7 from west to east")
    gaps = [bank_boxes[2 * pair + 2][0] - bank_boxes[2 * pair + 1][2] for pair in range(7)]
    gap = float(settings["bank_pair_gap"])
    checker.check("bank pairs back to back", all(gap - 1e-3 <= value <= gap + 0.054 for value in gaps),
                  f"gaps {min(gaps):.3f} to {max(gaps):.3f} um")

    low = box_of(rows["low"], sizes, dbu)
    high = box_of(rows["high"], sizes, dbu)
    checker.check("row memory orientation", rows["low"]["orient"] == "MY" and rows["high"]["orient"] == "R0",
                  f"low {rows['low']['orient']}, high {rows['high']['orient']}")
    checker.check("row memory faces across",
                  low[2] < high[0] and high[0] - low[2] >= float(settings["row_gap"]) - 0.11,
                  f"eliminator gap {high[0] - low[2]:.2f} um")
    checker.check("row memory in south band", max(low[3], high[3]) <= strip_bottom - halo,
                  f"tops at {max(low[3], high[3]):.2f} um, strip at {strip_bottom:.2f} um")

    boxes = [box_of(part, sizes, dbu) for part in macros.values()]
    inside = all(core[0] - 1e-3 <= box[0] and box[2] <= core[2] + 1e-3 and core[1] - 1e-3 <= box[1]
                 and box[3] <= core[3] + 1e-3 for box in boxes)
    checker.check("macros inside the core", inside, f"{len(boxes)} macros")
    clash = [(first, second) for first in range(len(boxes)) for second in range(first)
             if overlaps(boxes[first], boxes[second])]
    checker.check("macros apart", not clash, f"{len(clash)} overlaps")

    # keep-outs
    grown = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in boxes]
    intruders = [name for name, part in cells.items()
                 if any(overlaps(box_of(part, sizes, dbu), zone) for zone in grown)]
    checker.check("macro keep-outs", not intruders,
                  f"{halo} um around every macro" + (f"; {len(intruders)} cells inside, e.g. {intruders[0]}" if intruders else ""))

    # pins
    misplaced = []
    for name, shapes in design["pins"].items():
        if not shapes or shapes[0][1] is None:
            misplaced.append(f"{name} unplaced")
            continue
        box = shapes[0][1]
        x, y = (box[0] + box[2]) / 2 / dbu, (box[1] + box[3]) / 2 / dbu
        side = ("west" if x <= die[0] + 0.5 else "east" if x >= die[2] - 0.5 else
                "south" if y <= die[1] + 0.5 else "north" if y >= die[3] - 0.5 else "inside")
        wanted = next((edge for prefix, edge in PIN_SIDES if name.startswith(prefix)), None)
        if wanted is None or side != wanted:
            misplaced.append(f"{name} on {side}")
        elif side in ("west", "east") and y > strip_bottom:
            misplaced.append(f"{name} beside the bank strip")
    checker.check("pin sides", not misplaced,
                  f"{len(design['pins'])} pins" + (f"; {len(misplaced)} wrong, e.g. {misplaced[0]}" if misplaced else ""))

    # layers
    pin_layers = {layer for shapes in design["pins"].values() for layer, _ in shapes}
    bad_layers = (pin_layers | design["special_layers"]) - ALLOWED_LAYERS
    checker.check("routing layers", not bad_layers,
                  f"pins on {sorted(pin_layers)}, supply up to {max(design['special_layers'], default='none')}"
                  + (f"; above M7: {sorted(bad_layers)}" if bad_layers else ""))

    # scan
    plain = re.compile(r"^DFF[HL]QNx\d_ASAP7_75t_\w+$")
    scan_flops = [name for name, part in cells.items() if part["master"].startswith("SDF")]
    unswapped = [name for name, part in cells.items() if plain.match(part["master"])]
    checker.check("scan flops", scan_flops and not unswapped,
                  f"{len(scan_flops)} scan flops, {len(unswapped)} plain flops with a twin")
    enable_pins = sum(1 for net in design["nets"].values() for inst, pin in net if pin == "SE" and inst in scan_flops)
    checker.check("scan enable", enable_pins == len(scan_flops), f"{enable_pins} SE pins on nets")
    chains = check_chains(design, design["components"], scan_flops)
    if chains is None:
        print("     scan chains                  not checked: no scan_in port reaches an SI pin, the chains are not stitched")
    else:
        checker.check("scan chains", chains[0], chains[1])

    return finish(checker)


def edge_position(box, die):
    gaps = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    edge = min(gaps, key=lambda side: abs(gaps[side]))
    if edge in ("west", "east"):
        return edge, (box[1] + box[3]) / 2 - die[1], box[3] - box[1], box[2] - box[0], abs(gaps[edge])
    return edge, (box[0] + box[2]) / 2 - die[0], box[2] - box[0], box[3] - box[1], abs(gaps[edge])


def check_chains(design, components, scan_flops):
    loads = {}
    net_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
            loads.setdefault(net, []).append((inst, pin))
    port_nets = {pin: net for net, pins in design["nets"].items() for inst, pin in pins if inst == "PIN"}
    starts = {name: net for name, net in port_nets.items() if name.startswith("scan_in[")}
    if not any(next_scan_pin(loads, components, net_of, net) for net in starts.values()):
        return None

    seen = set()
    lengths = []
    problems = []
    for name, net in sorted(starts.items()):
        index = name[len("scan_in["):-1]
        length = 0
        last = None
        while True:
            step = next_scan_pin(loads, components, net_of, net)
            if step is None:
                problems.append(f"{name} ends without reaching scan_out")
                break
            inst, pin = step
            if inst == "PIN":
                if pin != f"scan_out[{index}]":
                    problems.append(f"{name} ends at {pin}")
                break
            if inst in seen:
                problems.append(f"{name} loops at {inst}")
                break
            if pin == "SI":
                seen.add(inst)
                length += 1
                last = inst
                net = net_of.get((inst, "QN"))
            else:
                net = net_of.get((inst, "Q"))
        lengths.append(length)
        if last and "first_stage" in last:
            problems.append(f"{name} ends on a synchronizer's first stage")
    missing = len(set(scan_flops) - seen)
    if missing:
        problems.append(f"{missing} scan flops on no chain")
    text = (f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
            f"{len(seen)} of {len(scan_flops)} scan flops")
    if problems:
        text += "; " + problems[0]
    return (not problems, text)


def next_scan_pin(loads, components, net_of, net, depth=0):
    # The next SI pin, lockup latch or scan output behind a net, through
    # buffers and inverters that repair put on the chain
    if net is None or depth > 8:
        return None
    found = None
    for inst, pin in loads.get(net, []):
        if inst == "PIN" and pin.startswith("scan_out["):
            return (inst, pin)
        master = components.get(inst, {}).get("master", "")
        if pin == "SI" and master.startswith("SDF"):
            return (inst, pin)
        if pin == "D" and master.startswith("DLL"):
            found = (inst, pin)
    if found:
        return found
    for inst, pin in loads.get(net, []):
        master = components.get(inst, {}).get("master", "")
        if pin == "A" and master.startswith(("BUF", "INV")):
            step = next_scan_pin(loads, components, net_of, net_of.get((inst, "Y")), depth + 1)
            if step:
                return step
    return None


def finish(checker):
    if checker.misses:
        print(f"check_floorplan: {checker.misses} miss(es)")
        return 1
    print("check_floorplan: all targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
