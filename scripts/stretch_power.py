#!/usr/bin/env python3
# ============================================================================
# stretch_power.py  Power and static IR drop over a workload stretch
# ============================================================================

import argparse
import csv
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time
import tomllib

PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
CELL_MODELS = sorted((PLATFORM / "verilog" / "stdcell").glob("asap7sc7p5t_*_RVT_TT_*.v"))
SRAM_MODELS = ["models/fakeram_256x128.sv", "models/fakeram7_64x256.sv"]
MARKER_TOP = "stretch_marker"
REGISTER_DELAY_NS = 0.1
TICKS_PER_NS = 1000
GROUPS = [("registers", "Sequential"), ("combinational", "Combinational"), ("clock", "Clock"),
          ("SRAMs", "Macro")]


def fail(message):
    sys.exit(f"stretch_power: {message}")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_config(path):
    """The sign-off configuration with its included files merged in."""
    config = tomllib.loads(pathlib.Path(path).read_text())
    included = config.pop("include", [])
    for name in [included] if isinstance(included, str) else included:
        for key, value in read_config(name).items():
            if isinstance(value, dict):
                config.setdefault(key, {}).update(value)
            else:
                config.setdefault(key, value)
    return config


def workload_plusargs(design):
    runs = design["bench"]["plusargs"]
    workload = [run for run in runs if "workload" in run]
    if not workload:
        fail("design.json names no workload run")
    period = design["clocks"][0]["period_ns"]
    return shlex.split(workload[0]) + [f"+period_ns={period}"]


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def cell_models(out_dir):
    """Run-time copies of the kit's RVT models for every Vt flavor, without
    specify blocks and with their delayed inputs tied to the pins. Register
    outputs switch REGISTER_DELAY_NS after the clock, inside the shortest half
    period, so that the zero-delay clock tree cannot race the data."""
    files = []
    for source in CELL_MODELS:
        text = re.sub(r"\n\s*specify\b.*?endspecify", "", source.read_text(), flags=re.S)

        def tie_delayed(match):
            module = match.group(0)
            inputs = set()
            for declaration in re.findall(r"^\s*input\s+([^;]+);", module, re.M):
                inputs.update(name.strip() for name in declaration.split(","))
            delayed = sorted(set(re.findall(r"\bdelayed_(\w+)\b", module)) & inputs)
            ties = "".join(f"\tassign delayed_{name} = {name};\n" for name in delayed)
            module = re.sub(r"(\n\s*// Function\n)", "\n" + ties + r"\1", module, count=1)
            if re.search(r"altos_(dff|latch)", module) and not module.startswith("module ICG"):
                module = re.sub(r"\bbuf \((Q|QN),", rf"buf #{REGISTER_DELAY_NS} (\1,", module)
            return module

        text = re.sub(r"module\s.*?endmodule", tie_delayed, text, flags=re.S)
        for flavor in ("R", "L", "SL"):
            target = out_dir / f"{source.stem}_{flavor}.v"
            target.write_text(text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavor} ")
                                  .replace("_ASAP7_75t_R(", f"_ASAP7_75t_{flavor}("))
            files.append(str(target))
    return files


def marker(bench_top, case):
    """A second top that prints the window: from the bench's change to the
    named case, or from time 0, to the end of the run."""
    if case:
        start = [f'    wait ({bench_top}.case_name == "{case}");',
                 f'    $display("{MARKER_TOP}: start %0.3f ns", $realtime);',
                 f'    wait ({bench_top}.case_name != "{case}");',
                 f'    $display("{MARKER_TOP}: left %0.3f ns", $realtime);']
    else:
        start = [f'    $display("{MARKER_TOP}: start %0.3f ns", $realtime);']
    return "\n".join([f"module {MARKER_TOP};", "  timeunit 1ns;", "  timeprecision 1ps;", "",
                      "  initial begin", *start, "  end", "",
                      f'  final $display("{MARKER_TOP}: end %0.3f ns", $realtime);',
                      "endmodule", ""])


def simulate(name, command, files, out_dir):
    """Runs the bench and returns its window in ns. The run must pass."""
    (out_dir / f"{name}.f").write_text("\n".join(files) + "\n")
    command = command + ["-f", str(out_dir / f"{name}.f")]
    log = out_dir / f"{name}.log"
    print(f"stretch_power: {name} run, log {log}")
    began = time.time()
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    if status != 0 or "BENCH PASS" not in text or "BENCH FAIL" in text:
        print(text[-3000:])
        fail(f"the {name} run of the workload did not pass (exit {status})")
    times = {}
    for word, value in re.findall(rf"^{MARKER_TOP}: (start|left|end) ([\d.]+) ns", text, re.M):
        times.setdefault(word, float(value))
    if "start" not in times:
        fail(f"the {name} run never entered the stretch, so the window is empty")
    if "left" in times:
        fail(f"the {name} run left the stretch at {times['left']:.3f} ns, before its end, "
             "and the activity would run on to the end")
    if times["end"] <= times["start"]:
        fail(f"the {name} run's window from {times['start']:.3f} to {times['end']:.3f} ns is empty")
    print(f"stretch_power: {name} run passed in {time.time() - began:.0f} s, "
          f"window {times['start']:.3f} to {times['end']:.3f} ns")
    return times["start"], times["end"]


# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_saif(path, scope):
    """Duration in ns and each net of the scope with its toggles per ns and
    duty. Nets of instances below the scope are left out, since their pins
    sit on the scope's own nets."""
    if not pathlib.Path(path).is_file():
        fail(f"no activity file {path}")
    timescale = None
    duration = None
    nets = []
    stack = []
    for line in open(path):
        line = line.strip()
        if match := re.match(r"\(TIMESCALE (\d+) ?(s|ms|us|ns|ps|fs)\)", line):
            scale = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
            timescale = int(match.group(1)) * scale[match.group(2)]
        elif match := re.match(r"\(DURATION (\d+)\)", line):
            duration = int(match.group(1))
        elif match := re.match(r"\(INSTANCE (\S+)$", line):
            stack.append(unescape(match.group(1)))
        elif line == "(NET":
            stack.append("(NET")
        elif line == ")" and stack:
            stack.pop()
        elif match := re.match(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX \d+\) \(TC (\d+)\)", line):
            if stack[:-1] == scope and stack[-1] == "(NET":
                nets.append((unescape(match.group(1)), *map(int, match.group(2, 3, 4))))
    if timescale is None or duration is None:
        fail(f"{path} gives no TIMESCALE or DURATION")
    duration_ns = duration * timescale
    if duration_ns <= 0:
        fail(f"{path} covers no time, so the window is empty")
    if not nets:
        fail(f"{path} holds no net of {'/'.join(scope)}")
    if not any(toggles for _, _, _, toggles in nets):
        fail(f"{path} holds no toggle on any net of {'/'.join(scope)}")
    rows = [(name, toggles / duration_ns, high / (low + high) if low + high else 0.0)
            for name, low, high, toggles in nets]
    return duration_ns, rows


# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

def rail_drops(out_dir, rails):
    """Worst static drop of each rail in mV, from the voltage of every pin."""
    drops = {}
    for rail, volts in rails.items():
        path = out_dir / f"{rail}.voltage.csv"
        if not path.is_file():
            fail(f"the layout tool wrote no {path}")
        voltages = [float(row["Voltage"]) for row in csv.DictReader(open(path))]
        if not voltages:
            fail(f"{path} holds no pin")
        worst = volts - min(voltages) if volts > 0 else max(voltages)
        drops[rail] = 1000.0 * worst
    return drops


def run_workload(args, design, scope, out_dir):
    """The window from an RTL run, then the activity of the netlist over it."""
    command = shlex.split(args.sim.format(bench=scope[0], marker=MARKER_TOP))
    plusargs = workload_plusargs(design)
    marker_file = out_dir / f"{MARKER_TOP}.sv"
    marker_file.write_text(marker(scope[0], args.case))
    bench_files = design["bench"]["files"]
    packages = [path for path in design["files"] if path.endswith("_pkg.sv")]

    rtl_files = design["files"] + bench_files + SRAM_MODELS + [str(marker_file)]
    window = simulate("rtl", command + plusargs, rtl_files, out_dir)

    # The bench's own cell models are left out, since the kit's stand for
    # every cell of the netlist.
    saif = out_dir / "activity.saif"
    saif.unlink(missing_ok=True)
    tick = round(window[0] * TICKS_PER_NS)
    options = shlex.split(args.gate_options.format(saif=saif, scope=".".join(scope), tick=tick))
    gate_files = (cell_models(out_dir) + SRAM_MODELS + [args.netlist] + packages
                  + [path for path in bench_files if not path.startswith("models/")] + [str(marker_file)])
    gate_window = simulate("netlist", command + options + plusargs, gate_files, out_dir)
    if gate_window != window:
        fail(f"the netlist run's window {gate_window[0]:.3f} to {gate_window[1]:.3f} ns is not "
             f"the RTL run's {window[0]:.3f} to {window[1]:.3f} ns")

    duration_ns, rows = read_saif(saif, scope)
    if abs(duration_ns - (window[1] - window[0])) > 1.0 / TICKS_PER_NS:
        fail(f"{saif} covers {duration_ns:.3f} ns, not the window")
    return window, rows, f"netlist run of {' '.join(plusargs)}"


def layout_run(pnr, out_dir, rows, macro_mw):
    """Power by group, the supply of each rail and its pin layer, and the
    macros' masters, from the layout tool."""
    activity = out_dir / "activity.tsv"
    with open(activity, "w") as table:
        for name, density, duty in rows:
            table.write(f"{name}\t{density:.6g}\t{duty:.6f}\n")
    for stale in ["power.json", "summary.tsv", *out_dir.glob("*.voltage.csv")]:
        (out_dir / stale).unlink(missing_ok=True)

    environment = dict(os.environ, STRETCH_OUT=str(out_dir), STRETCH_ACTIVITY=str(activity),
                       STRETCH_MACRO_MW=" ".join(f"{name} {mw}" for name, mw in macro_mw.items()))
    log = out_dir / "layout.log"
    print(f"stretch_power: power and IR drop, log {log}")
    with open(log, "w") as output:
        status = subprocess.run(shlex.split(pnr) + ["flow/stretch_power.tcl"], env=environment,
                                stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0:
        print(log.read_text()[-3000:])
        fail(f"the layout tool stopped (exit {status})")

    summary = {}
    rails = {}
    layers = set()
    for line in open(out_dir / "summary.tsv"):
        words = line.rstrip("\n").split("\t")
        if words[0] == "rail":
            rails[words[1]] = float(words[2])
            layers.add(words[3])
        else:
            summary[words[0]] = words[1:]
    if not rails:
        fail("the layout tool found no supply net")
    groups = json.load(open(out_dir / "power.json"))
    return groups, summary, rails, layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--sim", required=True, help="simulator command, with {bench} and {marker} to fill in")
    parser.add_argument("--gate-options", required=True,
                        help="netlist run options, with {saif}, {scope} and {tick} to fill in")
    parser.add_argument("--pnr", required=True, help="layout tool command")
    parser.add_argument("--case", help="the bench's case that opens the window; the whole run without it")
    parser.add_argument("--activity", help="a SAIF file of the design to take in place of the runs")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--config", default="signoff/rlnc_decoder.toml")
    parser.add_argument("--signoff-report", help="report.json of a sign-off run, for comparison")
    args = parser.parse_args()

    began = time.time()
    out_dir = pathlib.Path(args.out).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    design = json.load(open(args.design))
    config = read_config(args.config)
    macro_mw = config.get("power", {}).get("macro_mw", {})
    limit_pct = config["limits"]["ir_drop_pct"]
    scope = [design["bench"]["top"], "dut"]

    if args.activity:
        duration_ns, rows = read_saif(args.activity, scope)
        window = None
        run = f"activity of {args.activity}"
    else:
        window, rows, run = run_workload(args, design, scope, out_dir)
        duration_ns = window[1] - window[0]

    groups, summary, rails, layers = layout_run(args.pnr, out_dir, rows, macro_mw)
    added_mw = sum(macro_mw.get(master, 0.0) for master in summary["macros"][0].split())
    drops = rail_drops(out_dir, rails)

    # Report
    if args.activity:
        stretch = "as the activity file holds it"
    else:
        stretch = f"case {args.case!r} to the end of the run" if args.case else "whole run"
    lines = [f"Stretch      {stretch}",
             f"Run          {run}",
             "Window       " + (f"{window[0]:.3f} to {window[1]:.3f} ns, " if window else "")
             + f"{duration_ns:.3f} ns",
             f"Activity     {summary['annotated'][0]} of {summary['annotated'][1]} pins",
             "",
             f"{'Group':<16}{'Internal':>10}{'Switching':>11}{'Leakage':>10}{'Added':>8}{'Total':>10}  mW"]
    widths = (10, 11, 10, 8, 10)
    total = [0.0] * 5
    for label, group in GROUPS:
        values = [1000.0 * groups[group][key] for key in ("internal", "switching", "leakage")]
        values.append(added_mw if group == "Macro" else 0.0)
        values.append(sum(values))
        total = [a + b for a, b in zip(total, values)]
        lines.append(f"{label:<16}" + "".join(f"{value:>{width}.2f}" for value, width in zip(values, widths)))
    lines.append(f"{'total':<16}" + "".join(f"{value:>{width}.2f}" for value, width in zip(total, widths)))
    lines += ["",
              "The SRAM figures rest on the macros' typical-only views and are estimates. The added column",
              "holds the fixed power per SRAM of the sign-off configuration.",
              "",
              f"{'Rail':<8}{'Drop mV':>9}{'Drop %':>8}{'Limit %':>9}"]
    over = []
    supply = max(rails.values())
    for rail in sorted(drops):
        percent = 100.0 * drops[rail] / 1000.0 / supply
        lines.append(f"{rail:<8}{drops[rail]:>9.2f}{percent:>8.2f}{limit_pct:>9.1f}"
                     + ("  over" if percent > limit_pct else ""))
        if percent > limit_pct:
            over.append(rail)
    lines += ["",
              f"Each rail is fed at its block pins on {', '.join(sorted(layers))}, as in the sign-off.",
              "The sign-off's power check reports power_mw, the average over the whole workload run,",
              "and ir_drop_pct, the worse rail's static drop at that power."]
    if args.signoff_report and pathlib.Path(args.signoff_report).is_file():
        figures = json.load(open(args.signoff_report))["figures"]
        lines.append(f"In {args.signoff_report} they are {figures['power_mw']:.2f} mW and "
                     f"{figures['ir_drop_pct']:.2f} % ({figures['ir_drop_mv']:.2f} mV).")
    elif args.signoff_report:
        lines.append(f"No sign-off report at {args.signoff_report}, so nothing is compared.")
    lines.append(f"Run time {time.time() - began:.0f} s")

    report = "\n".join(lines) + "\n"
    (out_dir / "stretch_power.rpt").write_text(report)
    print(report, end="")
    if over:
        fail(f"static drop over {limit_pct} % on {', '.join(over)}")


if __name__ == "__main__":
    main()
