#!/usr/bin/env python3
# ============================================================================
# check_route.py  Router DRC, overflow and slack at the end of routing
# ============================================================================

import argparse
import fnmatch
import pathlib
import sys

DESIGN = "rlnc_decoder"

# Each figure of the route report, the pending key that may excuse a miss,
# and the least value that passes
LIMITS = [
    ("router_violations",   "routing:rules/*",          "max", 0),
    ("antenna_violations",  "antenna",                  "max", 0),
    ("setup_wns_slow_ps",   "slack:setup/func/*",       "min", 0.0),
    ("hold_wns_fast_ps",    "slack:hold/func/*",        "min", 0.0),
]


def pending_keys(path):
    keys = []
    if pathlib.Path(path).exists():
        for line in open(path):
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.append(words[0])
    return keys


# A miss of a report that the sign-off does not judge, such as a stage
# before the ECO, is listed under the project's own key, which has no colon:
# the given prefix, a dot and the figure.
def excused(check, keys, own_key, figure):
    if own_key:
        return f"{own_key}.{figure}" in keys
    key = f"{DESIGN}:{check}"
    return any(fnmatch.fnmatch(key, pattern) or fnmatch.fnmatch(pattern, key) for pattern in keys)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--own-key")
    args = parser.parse_args()
    if args.own_key and ":" in args.own_key:
        sys.exit(f"check_route: own key {args.own_key} must have no colon")

    figures = {}
    for line in open(args.report):
        words = line.split()
        if len(words) == 2:
            figures[words[0]] = float(words[1])
    keys = pending_keys(args.pending)

    failures = 0
    for figure, check, kind, limit in LIMITS:
        if figure not in figures:
            print(f"check_route: {figure} missing from {args.report}")
            failures += 1
            continue
        value = figures[figure]
        missed = value > limit if kind == "max" else value < limit
        if not missed:
            print(f"check_route: {figure} {value:g}")
        elif excused(check, keys, args.own_key, figure):
            print(f"check_route: {figure} {value:g}, listed as pending")
        else:
            print(f"check_route: {figure} {value:g}, not listed in {args.pending}")
            failures += 1
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
