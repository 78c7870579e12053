#!/usr/bin/env python3
# ============================================================================
# check_clocks.py  Clock report of the routed design against the clock targets
# ============================================================================
#
# Reads the clock report that flow/clock_report.tcl writes (the ECO stage's,
# on extracted wires) and holds it to the targets of the design
# specification, section 7.1:
#   - mean register insertion delay of core_clk at SS at most --insertion ps;
#   - register spread (latest less earliest register) of each clock at each
#     corner at most --spread ps;
#   - mean offset of each port register group from its clock's register mean,
#     at each corner, within +-(--offset) ps.
# Lines starting with '#' are comments. Any other line that is not one of the
# report's three tables, a missing corner, clock or group, and an empty report
# fail the check. A miss that a layout leaves after its attempts may be listed
# in an --open file, one line each, as "target | bound in ps | reason" (for
# example "register spread core_clk SS | 40 | ..."). It is then reported as
# OPEN, and fails still where the figure is past the listed bound.

import argparse
import sys

CORNERS = ("SS", "FF")
GROUPS = {
    "ingress": "core_clk",
    "ingress_ready": "core_clk",
    "egress": "core_clk",
    "egress_ready": "core_clk",
    "ring_in": "ring_clk",
    "ring_out": "ring_clk",
}
CLOCKS = ("core_clk", "ring_clk")


def number(text, line_number):
    try:
        return float(text)
    except ValueError:
        raise SystemExit(f"check_clocks: line {line_number}: '{text}' is not a number")


def parse(path):
    sinks = {}
    groups = {}
    leads = {}
    for line_number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[:3] == ["clock", "corner", "sinks"] or words[:3] == ["clock", "corner", "group"]:
            continue
        if len(words) == 8 and words[2] in ("register", "macro"):
            clock, corner, kind = words[:3]
            count, low, mean, high, skew = (number(word, line_number) for word in words[3:])
            sinks[(clock, corner, kind)] = {"count": count, "min": low, "mean": mean, "max": high, "skew": skew}
        elif len(words) == 7 and words[2] in GROUPS:
            clock, corner, group = words[:3]
            count, offset, low, high = (number(word, line_number) for word in words[3:])
            groups[(clock, corner, group)] = {"count": count, "offset": offset, "min": low, "max": high}
        elif len(words) == 4 and words[2] == "macro_lead_ps":
            leads[(words[0], words[1])] = number(words[3], line_number)
        else:
            raise SystemExit(f"check_clocks: line {line_number} of {path} not understood: {line.rstrip()}")
    return sinks, groups, leads


def read_open(path):
    listed = {}
    for line_number, line in enumerate(open(path), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = [field.strip() for field in line.split("|")]
        if len(fields) != 3 or not fields[0] or not fields[2]:
            raise SystemExit(f"check_clocks: line {line_number} of {path} is not 'target | bound | reason'")
        listed[fields[0]] = (number(fields[1], line_number), fields[2])
    return listed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--insertion", type=float, required=True)
    parser.add_argument("--spread", type=float, required=True)
    parser.add_argument("--offset", type=float, required=True)
    parser.add_argument("--open", dest="open_file")
    args = parser.parse_args()

    sinks, groups, leads = parse(args.report)
    listed = read_open(args.open_file) if args.open_file else {}
    misses = 0
    opened = 0

    def verdict(ok, text, target=None, value=None):
        nonlocal misses, opened
        if ok:
            print(f"PASS {text}")
        elif target in listed and abs(value) <= listed[target][0]:
            print(f"OPEN {text}, listed up to {listed[target][0]:g} ps: {listed[target][1]}")
            opened += 1
        else:
            print(f"MISS {text}")
            misses += 1

    for clock in CLOCKS:
        for corner in CORNERS:
            figures = sinks.get((clock, corner, "register"))
            if figures is None or figures["count"] < 1:
                verdict(False, f"{clock} {corner}: no register latencies in the report")
                continue
            verdict(figures["skew"] <= args.spread,
                    f"register spread {clock} {corner} {figures['skew']:.1f} ps (limit {args.spread:g} ps)",
                    f"register spread {clock} {corner}", figures["skew"])
    figures = sinks.get(("core_clk", "SS", "register"))
    if figures is not None:
        verdict(figures["mean"] <= args.insertion,
                f"insertion delay core_clk SS {figures['mean']:.1f} ps (limit {args.insertion:g} ps)",
                "insertion delay core_clk SS", figures["mean"])
    for group, clock in GROUPS.items():
        for corner in CORNERS:
            figures = groups.get((clock, corner, group))
            if figures is None or figures["count"] < 1:
                verdict(False, f"group offset {group} {corner}: not in the report")
                continue
            verdict(abs(figures["offset"]) <= args.offset,
                    f"group offset {group} {corner} {figures['offset']:+.1f} ps (limit +-{args.offset:g} ps)",
                    f"group offset {group} {corner}", figures["offset"])
    for corner in CORNERS:
        if ("core_clk", corner) in leads:
            print(f"INFO SRAM clock lead {corner} {leads[('core_clk', corner)]:.1f} ps")

    if misses:
        print(f"check_clocks: {misses} miss(es) in {args.report}")
        return 1
    if opened:
        print(f"check_clocks: {args.report} misses {opened} clock target(s), each listed as open in {args.open_file}")
        return 0
    print(f"check_clocks: {args.report} meets the clock targets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
