#!/usr/bin/env python3
# ============================================================================
# port_groups.py  Port-group slacks of the flow against the sign-off's
# ============================================================================
#
# Reads the flow's worst path of each port group (flow/port_groups.tcl) and
# the sign-off's endpoint table of mode func at SS and FF (sta.tsv in its
# timing folder), and fails where a group's worst slack differs by more than
# the bound, where a group has no row on either side, or where a line cannot
# be read.
#
# The sign-off's table holds each endpoint's worst path only. An output
# group's worst slack is therefore exact. An input group's is the least slack
# of the endpoints whose worst path starts at one of its ports; it is
# compared only where the sign-off's worst path to the flow's worst endpoint
# starts in the group too, and the group fails as not comparable otherwise.

import argparse
import pathlib
import re
import sys

GROUPS = {
    "ingress_in":    ("from", r"s_axis_tdata\[\d+\]|s_axis_tvalid|s_axis_tlast"),
    "s_axis_tready": ("to",   r"s_axis_tready"),
    "m_axis_tready": ("from", r"m_axis_tready"),
    "egress_out":    ("to",   r"m_axis_tdata\[\d+\]|m_axis_tvalid|m_axis_tlast"),
    "ring_in":       ("from", r"ring_in_data\[\d+\]|ring_in_valid"),
    "ring_out":      ("to",   r"ring_out_data\[\d+\]|ring_out_valid"),
    "scan_in":       ("from", r"scan_in\[\d+\]"),
    "scan_out":      ("to",   r"scan_out\[\d+\]"),
}
CHECKS = (("setup", "SS", "max"), ("hold", "FF", "min"))


class Fault(Exception):
    pass


def read_flow(path):
    rows = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 6 or words[0] not in GROUPS or (words[1], words[2]) not in [(c, t) for c, t, _ in CHECKS]:
            raise Fault(f"{path}:{number}: unreadable line {line!r}")
        try:
            slack = float(words[3])
        except ValueError:
            raise Fault(f"{path}:{number}: slack {words[3]!r} is not a number")
        rows[(words[0], words[1])] = (slack, words[4], words[5])
    return rows


def read_signoff(path, delay):
    """Endpoint -> (slack in ps, startpoint) for one delay kind."""
    rows = {}
    found = False
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split("\t")
        if words[0] != "slack":
            continue
        if len(words) != 7:
            raise Fault(f"{path}:{number}: a slack row of {len(words)} fields")
        found = True
        if words[1] != delay:
            continue
        try:
            slack = float(words[4]) * 1000.0
        except ValueError:
            raise Fault(f"{path}:{number}: slack {words[4]!r} is not a number")
        rows[words[5]] = (slack, words[6])
    if not found:
        raise Fault(f"{path}: no slack rows")
    return rows


def port_of(pin):
    """A port's name, or None for a cell pin."""
    return None if "/" in pin else pin


def main():
    parser = argparse.ArgumentParser(description="Compare the flow's port-group slacks with the sign-off's")
    parser.add_argument("flow_report")
    parser.add_argument("signoff_timing", help="the sign-off's timing folder of mode func (holding SS/ and FF/)")
    parser.add_argument("--bound-ps", type=float, default=2.0)
    args = parser.parse_args()

    try:
        flow = read_flow(args.flow_report)
        signoff = {tag: read_signoff(pathlib.Path(args.signoff_timing) / tag / "sta.tsv", delay)
                   for _, tag, delay in CHECKS}
    except (Fault, OSError) as error:
        sys.exit(f"port_groups: {error}")

    faults = 0
    print(f"{'group':14s} {'check':6s} {'flow ps':>9s} {'sign-off ps':>12s} {'difference':>11s}  result")
    for name, (side, pattern) in GROUPS.items():
        member = re.compile(pattern)
        for check, tag, _ in CHECKS:
            label = f"{name:14s} {check + ' ' + tag:8s}"
            if (name, check) not in flow:
                print(f"{label} no flow row  FAIL")
                faults += 1
                continue
            flow_slack, start, end = flow[(name, check)]
            table = signoff[tag]
            if side == "to":
                rows = [slack for endpoint, (slack, _) in table.items() if member.fullmatch(endpoint)]
            else:
                rows = [slack for endpoint, (slack, startpoint) in table.items()
                        if port_of(startpoint) and member.fullmatch(startpoint)]
            if not rows:
                print(f"{label} {flow_slack:9.2f} {'none':>12s} {'':>11s}  FAIL: no sign-off row")
                faults += 1
                continue
            signoff_slack = min(rows)
            if side == "from":
                if end not in table:
                    print(f"{label} {flow_slack:9.2f} {signoff_slack:12.2f} {'':>11s}  FAIL: sign-off has no row for {end}")
                    faults += 1
                    continue
                startpoint = table[end][1]
                if not (port_of(startpoint) and member.fullmatch(startpoint)):
                    print(f"{label} {flow_slack:9.2f} {signoff_slack:12.2f} {'':>11s}  FAIL: not comparable, "
                          f"the sign-off's worst path to {end} starts at {startpoint}")
                    faults += 1
                    continue
            difference = flow_slack - signoff_slack
            result = "pass" if abs(difference) <= args.bound_ps else f"FAIL: beyond {args.bound_ps:g} ps"
            faults += result != "pass"
            print(f"{label} {flow_slack:9.2f} {signoff_slack:12.2f} {difference:+11.2f}  {result}")

    if faults:
        sys.exit(f"port_groups: {faults} of {len(GROUPS) * len(CHECKS)} group checks fail")
    print(f"port_groups: all {len(GROUPS) * len(CHECKS)} group checks within {args.bound_ps:g} ps")


if __name__ == "__main__":
    main()
