#!/usr/bin/env python3
# ============================================================================
# decap_cap.py  Supply capacitance of the ASAP7 decap cells
# ============================================================================

import argparse
import gzip
import math
import os
import re
import subprocess
import sys

PDK = os.environ.get("PDK_ROOT", "/opt/pdk") + "/asap7"
PLATFORM = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7"

NETLISTS = [PDK + "/netlist/asap7sc7p5t_28_R.sp", PDK + "/netlist/asap7sc7p5t_28_R.cdl"]
MODELS = PDK + "/models"
LEF = PLATFORM + "/lef/asap7sc7p5t_28_R_1x_220121a.lef"
SUPPLY_LIB = PLATFORM + "/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_{corner}_nldm_211120.lib.gz"
INVERTER_LIB = PLATFORM + "/lib/NLDM/asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib.gz"

DECAPS = ["DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]
SUFFIX = "_ASAP7_75t_R"
INVERTER = "INVx1" + SUFFIX
EMPTY_CELL = "TAPCELL" + SUFFIX
REFERENCE_FARADS = 1e-15


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

def logical_lines(path):
    lines = []
    for raw in open(path, errors="replace"):
        line = raw.rstrip("\n")
        if line.startswith("+") and lines:
            lines[-1] += " " + line[1:]
        else:
            lines.append(line)
    return lines


def read_subcircuits(path):
    subcircuits = {}
    name = None
    for line in logical_lines(path):
        words = line.split()
        if not words:
            continue
        keyword = words[0].lower()
        if keyword == ".subckt":
            name = words[1]
            subcircuits[name.lower()] = {"name": name, "ports": words[2:], "body": []}
        elif keyword == ".ends":
            name = None
        elif name and not keyword.startswith("*"):
            subcircuits[name.lower()]["body"].append(words)
    return subcircuits


def find_cell(cell, netlists, cache):
    for path in netlists:
        if not os.path.isfile(path):
            raise Failure(f"netlist {path} not found")
        if path not in cache:
            cache[path] = read_subcircuits(path)
        subcircuits = cache[path]
        if cell.lower() in subcircuits:
            return path, subcircuits
    raise Failure(f"cell {cell} is not in " + " or ".join(netlists))


def device_line(words):
    # The OSDI build of BSIM-CMG wants N devices and takes no W, the fin count sets the width.
    words = [word for word in words if not word.startswith("$")]
    if words[0][0].lower() == "m":
        words = ["N" + words[0]] + [word for word in words[1:] if not word.lower().startswith("w=")]
    return " ".join(words)


def cell_text(cell, subcircuits):
    order = []
    pending = [cell.lower()]
    while pending:
        key = pending.pop()
        if key in order:
            continue
        if key not in subcircuits:
            raise Failure(f"subcircuit {key} used by {cell} is not in the netlist")
        order.append(key)
        for words in subcircuits[key]["body"]:
            if words[0][0].lower() == "x":
                pending.append([word for word in words[1:] if "=" not in word][-1].lower())

    text = []
    for key in reversed(order):
        subcircuit = subcircuits[key]
        text.append(".subckt " + " ".join([subcircuit["name"]] + subcircuit["ports"]))
        text.extend(device_line(words) for words in subcircuit["body"])
        text.append(".ends")
    return "\n".join(text)


def liberty_text(path):
    if not os.path.isfile(path):
        raise Failure(f"Liberty {path} not found")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def liberty_value(text, attribute, path):
    match = re.search(rf"\b{attribute}\s*:\s*([-0-9.eE+]+)\s*;", text)
    if not match:
        raise Failure(f"{attribute} not found in {path}")
    return float(match.group(1))


def pin_capacitance(text, cell, pin, path):
    start = text.find(f"cell ({cell})")
    if start < 0:
        raise Failure(f"cell {cell} not found in {path}")
    body = text[start:text.find("\n  cell (", start + 1)]
    match = re.search(rf"\bpin \({pin}\)\s*{{.*?\bcapacitance\s*:\s*([-0-9.eE+]+)\s*;", body, re.S)
    if not match:
        raise Failure(f"capacitance of {cell}/{pin} not found in {path}")
    return float(match.group(1))


def lef_areas(path):
    if not os.path.isfile(path):
        raise Failure(f"LEF {path} not found")
    areas = {}
    macro = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            areas[macro] = float(words[1]) * float(words[3])
            macro = None
    return areas


# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

def deck(title, corner, temperature, body, source, frequencies):
    lines = [f"* {title}",
             f".include {MODELS}/ngspice/7nm_{corner}.pm",
             body,
             f".temp {temperature}",
             ".control"]
    for index, frequency in enumerate(frequencies):
        lines += [f"ac lin 1 {frequency:g} {frequency:g}",
                  f"let farads{index} = real(-imag(i({source}))/(2*pi*frequency))",
                  f"echo RESULT {index} $&farads{index}"]
    lines += ["quit", ".endc", ".end", ""]
    return "\n".join(lines)


def instance(cell, ports, nets):
    missing = [port for port in ports if port.upper() not in nets]
    if missing:
        raise Failure(f"no net for port {' '.join(missing)} of {cell}")
    return "X1 " + " ".join(nets[port.upper()] for port in ports) + " " + cell


def supply_deck(cell, subcircuits, corner, voltage, temperature, frequencies):
    ports = subcircuits[cell.lower()]["ports"]
    body = "\n".join([cell_text(cell, subcircuits),
                      f"VDD vdd 0 DC {voltage} AC 1",
                      "VSS vss 0 DC 0",
                      instance(cell, ports, {"VDD": "vdd", "VSS": "vss"})])
    return deck(f"{cell} supply capacitance, {corner} {voltage:g} V {temperature:g} C",
                corner, temperature, body, "VDD", frequencies)


def input_deck(cell, subcircuits, corner, voltage, temperature, level, frequencies):
    ports = subcircuits[cell.lower()]["ports"]
    body = "\n".join([cell_text(cell, subcircuits),
                      f"VDD vdd 0 DC {voltage}",
                      "VSS vss 0 DC 0",
                      f"VA a 0 DC {level} AC 1",
                      instance(cell, ports, {"VDD": "vdd", "VSS": "vss", "A": "a", "Y": "y"})])
    return deck(f"{cell} input A capacitance, A at {level} V, {corner} {voltage:g} V {temperature:g} C",
                corner, temperature, body, "VA", frequencies)


def reference_deck(corner, voltage, temperature, frequencies):
    body = "\n".join([f"CREF vdd vss {REFERENCE_FARADS:g}",
                      f"VDD vdd 0 DC {voltage} AC 1",
                      "VSS vss 0 DC 0"])
    return deck(f"{REFERENCE_FARADS * 1e15:g} fF reference capacitor, {corner} {voltage:g} V {temperature:g} C",
                corner, temperature, body, "VDD", frequencies)


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def run_deck(folder, name, text, frequencies):
    path = os.path.join(folder, name + ".sp")
    with open(path, "w") as handle:
        handle.write(text)
    try:
        result = subprocess.run(["ngspice", "-b", name + ".sp"], cwd=folder, capture_output=True,
                                text=True, timeout=600)
    except FileNotFoundError:
        raise Failure("ngspice not found on PATH")
    except subprocess.TimeoutExpired:
        raise Failure(f"ngspice timed out on {path}")
    output = result.stdout + result.stderr
    with open(os.path.join(folder, name + ".log"), "w") as handle:
        handle.write(output)

    lines = [line.strip() for line in output.splitlines() if line.strip()]
    errors = [index for index, line in enumerate(lines) if re.match(r"error\b", line, re.I)]
    if result.returncode != 0 or errors:
        detail = " / ".join(lines[errors[0]:errors[0] + 3]) if errors else f"exit code {result.returncode}"
        raise Failure(f"ngspice failed on {path}: {detail}")

    values = {}
    for line in output.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "RESULT":
            try:
                values[int(words[1])] = float(words[2])
            except ValueError:
                raise Failure(f"unparsed result line in {path}: {line.strip()}")
    missing = [f"{frequencies[index]:g} Hz" for index in range(len(frequencies)) if index not in values]
    if missing:
        raise Failure(f"no capacitance at {', '.join(missing)} in the output of {path}")
    return [values[index] for index in range(len(frequencies))]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Supply capacitance of the ASAP7 decap cells")
    parser.add_argument("--corner", nargs="+", default=["TT", "SS", "FF"], choices=["TT", "SS", "FF"])
    parser.add_argument("--cell", nargs="+", default=DECAPS, help="cell names, with or without " + SUFFIX)
    parser.add_argument("--frequency", nargs="+", type=float, default=[100e6, 1e9])
    parser.add_argument("--out", default="/tmp/decap_cap")
    parser.add_argument("--netlist", nargs="+", default=NETLISTS, help="searched in order")
    parser.add_argument("--power", type=float, help="core power in W for the decap plan")
    parser.add_argument("--period", type=float, help="clock period in s for the decap plan")
    parser.add_argument("--plan-cell", default="DECAPx10")
    parser.add_argument("--plan-corner", default="TT")
    args = parser.parse_args()

    cells = [cell if cell.endswith(SUFFIX) else cell + SUFFIX for cell in args.cell]
    frequencies = args.frequency
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, ".spiceinit"), "w") as handle:
        handle.write(f"osdi {MODELS}/osdi/bsimcmg.osdi\n")

    # Corner conditions
    conditions = {}
    for corner in args.corner:
        supply_path = SUPPLY_LIB.format(corner=corner)
        supply_text = liberty_text(supply_path)
        inverter_path = INVERTER_LIB.format(corner=corner)
        conditions[corner] = (liberty_value(supply_text, "nom_voltage", supply_path),
                              liberty_value(supply_text, "nom_temperature", supply_path),
                              pin_capacitance(liberty_text(inverter_path), INVERTER, "A", inverter_path))

    # Cells and areas
    sources = {}
    cache = {}
    for cell in cells + [EMPTY_CELL, INVERTER]:
        path, subcircuits = find_cell(cell, args.netlist, cache)
        sources[cell] = (path, subcircuits)

    areas = lef_areas(LEF)
    for cell in cells + [INVERTER, EMPTY_CELL]:
        if cell not in areas:
            raise Failure(f"cell {cell} has no SIZE in {LEF}")

    # Decks and runs
    rows = []
    for corner in args.corner:
        voltage, temperature, liberty_input = conditions[corner]
        tag = f"{corner} {voltage:g} V {temperature:g} C"

        for cell in cells + [EMPTY_CELL]:
            path, subcircuits = sources[cell]
            text = supply_deck(cell, subcircuits, corner, voltage, temperature, frequencies)
            farads = run_deck(args.out, f"{cell}_{corner}", text, frequencies)
            rows.append((cell, "VDD-VSS", os.path.basename(path), tag, farads, areas[cell]))

        text = reference_deck(corner, voltage, temperature, frequencies)
        farads = run_deck(args.out, f"reference_{corner}", text, frequencies)
        rows.append((f"{REFERENCE_FARADS * 1e15:g} fF capacitor", "VDD-VSS", "deck", tag, farads, None))

        path, subcircuits = sources[INVERTER]
        for level in (0.0, voltage):
            text = input_deck(INVERTER, subcircuits, corner, voltage, temperature, level, frequencies)
            farads = run_deck(args.out, f"{INVERTER}_A{level:g}_{corner}", text, frequencies)
            rows.append((INVERTER, f"A at {level:g} V", os.path.basename(path), tag, farads, areas[INVERTER]))
        rows.append((INVERTER, "A", "Liberty", tag, [liberty_input * 1e-15] * len(frequencies), areas[INVERTER]))

    # Table
    heads = ["cell", "terminal", "source", "corner"]
    heads += [f"C {frequency / 1e6:g} MHz fF" for frequency in frequencies]
    heads += ["area um2", "fF/um2"]
    table = []
    for cell, terminal, source, tag, farads, area in rows:
        line = [cell, terminal, source, tag] + [f"{value * 1e15:.4f}" for value in farads]
        line += [f"{area:.5f}" if area else "-"]
        line += [f"{farads[0] * 1e15 / area:.3f}" if area and terminal == "VDD-VSS" else "-"]
        table.append(line)
    widths = [max(len(line[column]) for line in [heads] + table) for column in range(len(heads))]
    for line in [heads] + table:
        print("  ".join(word.ljust(width) for word, width in zip(line, widths)).rstrip())

    # Decap plan
    if args.power is not None or args.period is not None:
        if args.power is None or args.period is None:
            raise Failure("--power and --period go together")
        plan_cell = args.plan_cell if args.plan_cell.endswith(SUFFIX) else args.plan_cell + SUFFIX
        corner = args.plan_corner
        if corner not in conditions:
            raise Failure(f"plan corner {corner} was not run")
        voltage = conditions[corner][0]
        match = [farads for cell, terminal, _, tag, farads, _ in rows
                 if cell == plan_cell and tag.startswith(corner + " ")]
        if not match:
            raise Failure(f"{plan_cell} was not measured at {corner}")
        switched = args.power * args.period / voltage ** 2
        charge = args.power * args.period / voltage
        print()
        print(f"{corner}: {args.power:g} W at {voltage:g} V and {args.period * 1e12:g} ps switches "
              f"{switched * 1e12:.1f} pF ({charge * 1e12:.1f} pC a cycle)")
        for share in (0.01, 0.05, 0.10):
            count = math.ceil(share * switched / match[0][0])
            print(f"  {share * 100:4.0f} %  {share * switched * 1e12:7.2f} pF  "
                  f"{count:7d} x {plan_cell}  {count * areas[plan_cell]:9.1f} um2")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"decap_cap.py: error: {error}", file=sys.stderr)
        sys.exit(1)
