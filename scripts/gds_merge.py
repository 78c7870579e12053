#!/usr/bin/env python3
# ============================================================================
# gds_merge.py  Final DEF and the cell layouts into one GDS
# ============================================================================

import argparse
import os
import pathlib
import re
import sys

import klayout.db as db

PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
TECH_LEF = PLATFORM / "lef" / "asap7_tech_1x_201209.lef"
CELL_LEFS = [PLATFORM / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
MACRO_LEFS = [PLATFORM / "lef" / "fakeram_256x128.lef", PLATFORM / "lef" / "fakeram7_64x256.lef"]
CELL_GDS = [PLATFORM / "gds" / f"asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("R", "L", "SL")]
TECH_FILE = PLATFORM / "KLayout" / "asap7.lyt"

# The SRAM macros have an abstract only, so they stay empty cells in the
# stream and are taken as black boxes.
ALLOW_EMPTY = re.compile(r"fakeram.*")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", default="rlnc_decoder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The .lyt names its LEF files relative to the DEF's folder. They are given
    # here by absolute path instead, or vias would be lost with only a warning.
    technology = db.Technology()
    technology.load(str(TECH_FILE))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [str(path) for path in [TECH_LEF, *CELL_LEFS, *MACRO_LEFS]]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: no cell {args.top} in {args.def_file}")

    # Cells drawn from LEF are emptied and take their layout from the kit's
    # GDS; the vias that the DEF reader builds stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in CELL_GDS:
        layout.read(str(gds))

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty() and not ALLOW_EMPTY.match(cell.name):
            print(f"gds_merge: cell {cell.name} has no layout")
            errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"gds_merge: cell {cell.name} is placed nowhere")
            errors += 1
    if errors:
        sys.exit(f"gds_merge: {errors} faults, no GDS written")

    # No dates in the library and cell headers, so that a build repeats its
    # GDS byte for byte
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    merged.write(args.out, options)
    print(f"gds_merge: {args.out}, {merged.cells()} cells")


if __name__ == "__main__":
    main()
