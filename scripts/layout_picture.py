#!/usr/bin/env python3
# Layout picture

import argparse
import os
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram7_64x256.lef",
]
SIZE_LIMIT = 300_000

MACROS = {"fakeram_256x64", "fakeram7_64x256"}

# Drawn layer, fill, frame and dither pattern (0 solid, 1 hollow)
STYLES = [
    ("cells", 0xd5d8dc, 0xd5d8dc, 0),
    ("u_ingest", 0x8e44ad, 0x8e44ad, 0),
    ("u_packet", 0xc0392b, 0xc0392b, 0),
    ("u_transpose", 0xe67e22, 0xe67e22, 0),
    ("u_decode", 0x27ae60, 0x27ae60, 0),
    ("u_lane0", 0x2e86c1, 0x2e86c1, 0),
    ("u_lane1", 0x17a589, 0x17a589, 0),
    ("u_output", 0xd4ac0d, 0xd4ac0d, 0),
    ("macros", 0x34495e, 0x1b2631, 0),
    ("ports", 0xd62728, 0xd62728, 0),
    ("die", 0x000000, 0x000000, 1),
]
UNITS = [name for name, *_ in STYLES if name.startswith("u_")]


# Colour a flop by the unit in its name; logic cells lost their unit in flat synthesis
def unit_layer(name):
    for unit in UNITS:
        if name.startswith(unit + "."):
            return unit
    return "cells"

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    # Read the DEF with the kit's LEF views
    lefs = [PLATFORM / "lef" / name for name in LEFS]
    for path in [Path(args.def_file), *lefs]:
        if not path.is_file():
            sys.exit(f"layout_picture: missing {path}")
    options = db.LoadLayoutOptions()
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = [str(path) for path in lefs]
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.macro_resolution_mode = 1
    config.instance_property_name = "name"
    options.lefdef_config = config
    print(f"layout_picture: reading {args.def_file}", flush=True)

    # Draw cells and macros as boxes beside the M9 straps and the ports
    source = db.Layout()
    source.read(args.def_file, options)
    top = source.top_cell()
    picture = db.Layout()
    picture.dbu = source.dbu
    canvas = picture.create_cell(top.name)
    drawn = {name: picture.layer(db.LayerInfo(name)) for name, *_ in STYLES}
    for inst in top.each_inst():
        if inst.cell.name.split("$")[0] in MACROS:
            target = "macros"
        else:
            target = unit_layer(str(inst.property("name") or ""))
        canvas.shapes(drawn[target]).insert(inst.bbox())
    for name, target, grow in (("M4.PIN", "ports", 400), ("M5.PIN", "ports", 400)):
        index = source.find_layer(db.LayerInfo(name))
        if index is not None:
            for shape in top.shapes(index).each():
                canvas.shapes(drawn[target]).insert(shape.bbox().enlarged(grow, grow))
    canvas.shapes(drawn["die"]).insert(top.bbox())

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(picture, False)
    view.clear_layers()
    for name, fill, frame, dither in STYLES:
        props = lay.LayerProperties()
        props.source_layer_index = drawn[name]
        props.fill_color = fill
        props.frame_color = frame
        props.dither_pattern = dither
        view.insert_layer(view.end_layers(), props)
    view.max_hier_levels = 1
    view.zoom_fit()
    box = canvas.dbbox()
    height = max(1, round(args.width * box.height() / box.width()))
    view.save_image(args.out, args.width, height)

    # Keep the picture small enough for the README
    size = Path(args.out).stat().st_size
    print(f"layout_picture: wrote {args.out}, {args.width} x {height} pixels, {size} bytes", flush=True)
    if size > SIZE_LIMIT:
        sys.exit(f"layout_picture: {args.out} is larger than {SIZE_LIMIT} bytes")


if __name__ == "__main__":
    main()
