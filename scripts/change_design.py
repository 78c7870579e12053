#!/usr/bin/env python3
# ============================================================================
# change_design.py  design.json of a patched copy of the sources
# ============================================================================

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--root", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Sources under rtl/, tb/ and model/ come from the patched copy, and the rest
# (macro models, test data, the specification) from the project itself.
copied = ("rtl/", "tb/", "model/")


def relocate(path):
    return f"{args.root}/{path}" if path.startswith(copied) else path


design = json.load(open(args.design))
design["files"] = [relocate(path) for path in design["files"]]
design["bench"]["files"] = [relocate(path) for path in design["bench"]["files"]]
design["model"] = relocate(design["model"])
with open(args.out, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
