"""GDS streaming of the final layout"""

import argparse
import glob
import os
import re
import sys

import klayout.db as db

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
TOP = "scone_sdm"

# The kit has no layout for its fake SRAMs, so their cells stay empty.
ALLOW_EMPTY = re.compile(r"^fakeram")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Take the kit's layer map and give the LEF files as absolute paths, because
    # the technology file's own paths count from the DEF's folder.
    print("reading the kit's KLayout technology")
    tech = db.Technology()
    tech.load(os.path.join(KIT, "KLayout", "asap7.lyt"))
    options = tech.load_layout_options
    lefs = [os.path.join(KIT, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(KIT, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(KIT, "lef", name) for name in ("fakeram_256x64.lef", "fakeram7_64x256.lef")]
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    print(f"reading {args.def_file}")
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(TOP)
    if top is None:
        sys.exit(f"no cell {TOP} in {args.def_file}")

    # Replace the abstracts by the cell layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in sorted(glob.glob(os.path.join(KIT, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
        print(f"merging {gds}")
        layout.read(gds)

    # Stop on a cell that is still empty
    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(TOP).copy_tree(top)
    missing = []
    for cell in output.each_cell():
        if cell.name != TOP and cell.is_empty() and not cell.name.startswith("VIA_"):
            if not ALLOW_EMPTY.match(cell.name):
                missing.append(cell.name)
    if missing:
        sys.exit(f"{len(missing)} cells have no layout, first {missing[:5]}")

    print(f"writing {args.out}")
    output.write(args.out)


if __name__ == "__main__":
    main()
