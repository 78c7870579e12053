#!/usr/bin/env python3
# ============================================================================
# check_patch.py  Hunk counts of a unified diff
# ============================================================================

import re
import sys

HUNK = re.compile(r"@@ -\d+(?:,(\d+))? \+\d+(?:,(\d+))? @@")


def check(path):
    lines = open(path).read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    else:
        return [f"{path}: no newline at the end, so it was cut off"]
    errors = []
    hunks = 0
    index = 0
    while index < len(lines):
        match = HUNK.match(lines[index])
        if not match:
            index += 1
            continue
        hunks += 1
        start = index + 1
        old = int(match.group(1) or 1)
        new = int(match.group(2) or 1)
        index += 1
        while (old > 0 or new > 0) and index < len(lines):
            line = lines[index]
            if line.startswith(" ") or line == "":
                old -= 1
                new -= 1
            elif line.startswith("-"):
                old -= 1
            elif line.startswith("+"):
                new -= 1
            elif not line.startswith("\\"):
                break
            index += 1
        if old != 0 or new != 0:
            errors.append(f"{path}: hunk at line {start} ends {old} old and {new} new lines short")
    if hunks == 0:
        errors.append(f"{path}: no hunk")
    return errors


errors = [error for path in sys.argv[1:] for error in check(path)]
for error in errors:
    print(f"check_patch: {error}")
sys.exit(1 if errors or len(sys.argv) < 2 else 0)
