#!/usr/bin/env python3
# ============================================================================
# hold_cells.py  Hold delay of ASAP7 buffers and hold cells
# ============================================================================

import argparse
import gzip
import os
import re
import sys

LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
LIB_FILE = "asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz"
SUFFIX = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
CELLS = ["BUFx2", "BUFx3", "BUFx4", "BUFx4f", "BUFx6f",
         "HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67"]
TABLES = ["cell_rise", "cell_fall", "rise_transition", "fall_transition"]
WIRE_CAP = 1.0
SLEW_DRIVER = "BUFx2"


class LibertyError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty reading
# ----------------------------------------------------------------------------

def read_text(path):
    if not os.path.isfile(path):
        raise LibertyError(f"{path}: no such file")
    try:
        with gzip.open(path, "rt") as handle:
            return handle.read()
    except (OSError, EOFError, UnicodeDecodeError) as error:
        raise LibertyError(f"{path}: cannot read ({error})")


def group_body(text, start, where):
    """Text between the brace that opens at or after start and its match."""
    open_at = text.find("{", start)
    if open_at < 0:
        raise LibertyError(f"{where}: no opening brace")
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:index]
    raise LibertyError(f"{where}: group not closed")


def find_group(text, kind, name, where):
    match = re.search(rf"\b{kind}\s*\(\s*\"?{re.escape(name)}\"?\s*\)\s*\{{", text)
    if not match:
        raise LibertyError(f"{where}: no {kind} ({name})")
    return group_body(text, match.start(), f"{where} {kind} ({name})")


def attribute(text, name, where):
    match = re.search(rf"^\s*{name}\s*:\s*([-+0-9.eE]+)\s*;?\s*$", text, re.M)
    if not match:
        raise LibertyError(f"{where}: no {name}")
    return float(match.group(1))


def numbers(quoted, where):
    try:
        return [float(item) for item in quoted.replace('"', "").replace("\\", "").split(",")]
    except ValueError:
        raise LibertyError(f"{where}: cannot parse numbers in {quoted.strip()[:60]}")


def table(timing, name, where):
    match = re.search(rf"\b{name}\s*\(\s*\w+\s*\)\s*\{{", timing)
    if not match:
        raise LibertyError(f"{where}: no {name} table")
    body = group_body(timing, match.start(), f"{where} {name}")
    parts = {}
    for key in ("index_1", "index_2", "values"):
        found = re.search(rf"\b{key}\s*\((.*?)\)\s*;", body, re.S)
        if not found:
            raise LibertyError(f"{where}: {name} has no {key}")
        parts[key] = numbers(found.group(1), f"{where} {name} {key}")
    slews, loads, values = parts["index_1"], parts["index_2"], parts["values"]
    if len(values) != len(slews) * len(loads):
        raise LibertyError(f"{where}: {name} has {len(values)} values for a "
                           f"{len(slews)}x{len(loads)} table")
    rows = [values[i * len(loads):(i + 1) * len(loads)] for i in range(len(slews))]
    return slews, loads, rows


def read_library(path, names):
    text = read_text(path)
    if text.count("{") != text.count("}") or not text.rstrip().endswith("}"):
        raise LibertyError(f"{path}: unbalanced braces, the file is cut short or damaged")
    units = {}
    for key, pattern in (("time", r'time_unit\s*:\s*"([^"]+)"'),
                         ("cap", r"capacitive_load_unit\s*\(([^)]+)\)")):
        match = re.search(pattern, text)
        if not match:
            raise LibertyError(f"{path}: no {key} unit")
        units[key] = match.group(1).replace(" ", "")
    if units != {"time": "1ps", "cap": "1,ff"}:
        raise LibertyError(f"{path}: units {units}, expected 1ps and 1,ff")

    cells = {}
    for name in names:
        where = f"{os.path.basename(path)} {name}"
        body = find_group(text, "cell", name, os.path.basename(path))
        pin_a = find_group(body, "pin", "A", where)
        pin_y = find_group(body, "pin", "Y", where)
        timing = group_body(pin_y, pin_y.find("timing"), f"{where} timing")
        cells[name] = {
            "area": attribute(body, "area", where),
            "cap": attribute(pin_a, "capacitance", where),
            "tables": {key: table(timing, key, where) for key in TABLES},
        }
    return cells


# ----------------------------------------------------------------------------
# Table look-up
# ----------------------------------------------------------------------------

def bracket(axis, value):
    index = 0
    while index < len(axis) - 2 and value > axis[index + 1]:
        index += 1
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def lookup(lut, slew, load):
    slews, loads, rows = lut
    i, u = bracket(slews, slew)
    j, v = bracket(loads, load)
    low = rows[i][j] + v * (rows[i][j + 1] - rows[i][j])
    high = rows[i + 1][j] + v * (rows[i + 1][j + 1] - rows[i + 1][j])
    return low + u * (high - low)


def settled_slew(cell, load, edge):
    """Output slew of a long chain of this cell, each driving load."""
    slew = 20.0
    for _ in range(50):
        slew = lookup(cell["tables"][f"{edge}_transition"], slew, load)
    return slew


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vt", default="RVT", help="comma list of RVT, LVT, SLVT")
    parser.add_argument("--cells", default=",".join(CELLS))
    parser.add_argument("--wire", type=float, default=WIRE_CAP, help="wire load, fF")
    parser.add_argument("--lib-dir", default=LIB_DIR)
    parser.add_argument("--target", type=float, default=0.0,
                        help="FF hold delay for a chain of each cell, ps")
    args = parser.parse_args()
    bases = args.cells.split(",")

    for vt in args.vt.split(","):
        if vt not in SUFFIX:
            raise LibertyError(f"unknown Vt {vt}")
        names = [f"{base}_ASAP7_75t_{SUFFIX[vt]}" for base in bases]
        driver = f"{SLEW_DRIVER}_ASAP7_75t_{SUFFIX[vt]}"
        libs = {corner: read_library(os.path.join(args.lib_dir, LIB_FILE.format(vt=vt, corner=corner)),
                                     sorted(set(names + [driver])))
                for corner in ("SS", "FF")}

        # Input slews: a BUFx2 in a chain of its own kind, each stage driving
        # one BUFx2 input and the wire.
        driver_load = {corner: libs[corner][driver]["cap"] + args.wire for corner in libs}
        slews = {corner: {edge: settled_slew(libs[corner][driver], driver_load[corner], edge)
                          for edge in ("rise", "fall")} for corner in libs}
        print(f"{vt}, ps, fF, um2; each cell drives its own input and {args.wire:g} fF of wire")
        print("input slew, a BUFx2 driving a BUFx2 and the wire: "
              + ", ".join(f"{corner} rise {slews[corner]['rise']:.1f} fall {slews[corner]['fall']:.1f} "
                          f"(load {driver_load[corner]:.3f})" for corner in ("SS", "FF")))
        print("FF hold: the smaller edge at FF; SS max: the larger edge at SS; ratio: SS max / FF hold;")
        print("chain: each stage driven by the same cell, at the slew it settles to")
        print(f"{'cell':9} {'area':>7} {'cin FF':>6} {'SS rise':>8} {'SS fall':>8} {'FF rise':>8} "
              f"{'FF fall':>8} {'FF hold':>8} {'SS max':>7} {'ratio':>6} {'hold/um2':>9} "
              f"{'chain FF':>9} {'chain SS':>9}")
        costs = []
        for base, name in zip(bases, names):
            ff, ss = libs["FF"][name], libs["SS"][name]
            delay = {}
            chain = {}
            for corner, cell in (("SS", ss), ("FF", ff)):
                cell_load = cell["cap"] + args.wire
                for edge in ("rise", "fall"):
                    delay[corner, edge] = lookup(cell["tables"][f"cell_{edge}"],
                                                 slews[corner][edge], cell_load)
                    chain[corner, edge] = lookup(cell["tables"][f"cell_{edge}"],
                                                 settled_slew(cell, cell_load, edge), cell_load)
            hold = min(delay["FF", "rise"], delay["FF", "fall"])
            setup = max(delay["SS", "rise"], delay["SS", "fall"])
            chain_hold = min(chain["FF", "rise"], chain["FF", "fall"])
            chain_setup = max(chain["SS", "rise"], chain["SS", "fall"])
            print(f"{base:9} {ff['area']:7.4f} {ff['cap']:6.3f} "
                  f"{delay['SS', 'rise']:8.1f} {delay['SS', 'fall']:8.1f} "
                  f"{delay['FF', 'rise']:8.1f} {delay['FF', 'fall']:8.1f} "
                  f"{hold:8.1f} {setup:7.1f} {setup / hold:6.2f} {hold / ff['area']:9.1f} "
                  f"{chain_hold:9.1f} {chain_setup:9.1f}")
            costs.append((base, chain_hold, chain_setup, ff["area"]))

        # Chains of one kind that give the target hold delay at FF
        if args.target > 0:
            print(f"\nchain of one kind for {args.target:g} ps at FF (chain stage delays):")
            print(f"{'cell':9} {'stages':>6} {'SS':>7} {'area':>7}")
            for base, chain_hold, chain_setup, area in costs:
                stages = args.target / chain_hold
                print(f"{base:9} {stages:6.2f} {stages * chain_setup:7.1f} {stages * area:7.3f}")
        print()


if __name__ == "__main__":
    try:
        main()
    except LibertyError as error:
        sys.exit(f"hold_cells: {error}")
