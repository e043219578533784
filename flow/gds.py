#!/usr/bin/env python3
"""Merge the final DEF of ubedal_cse with the cell layouts into one GDS."""

import argparse
import os
import sys
from pathlib import Path

import klayout.db as db

MACROS = ["fakeram_256x128", "fakeram_256x64", "fakeram_32x46", "fakeram7_128x64"]
FLAVOURS = ["L", "R", "SL"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    args = parser.parse_args()
    if not args.platform:
        sys.exit("gds: PLATFORM_DIR is not set")
    platform = Path(args.platform)

    # Reader settings and layer map of the platform
    technology = db.Technology()
    technology.load(str(platform / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [str(platform / "lef" / "asap7_tech_1x_201209.lef")] + \
        [str(platform / "lef" / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in FLAVOURS] + \
        [str(platform / "lef" / f"{macro}.lef") for macro in MACROS]
    lefdef.macro_layout_files = [str(platform / "gds" / f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in FLAVOURS]
    lefdef.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Macros without a layout
    # The SRAMs have no GDS. Their cells are left empty, so that sign-off treats
    # them as black boxes and reads their pins from the LEF.
    for macro in MACROS:
        cell = layout.cell(macro)
        if cell is not None:
            cell.clear()

    # Every standard cell must come from the kit's GDS, never from a LEF abstract.
    kit_cells = set()
    for path in lefdef.macro_layout_files:
        library = db.Layout()
        library.read(path)
        kit_cells.update(cell.name for cell in library.each_cell())
    missing = sorted({instance.cell.name for instance in top.each_inst()
                      if instance.cell.name.endswith(("_L", "_R", "_SL")) and instance.cell.name not in kit_cells})
    if missing:
        sys.exit(f"gds: no layout for {', '.join(missing[:10])}")

    # Pin shapes
    # The reader puts the port shapes on the pin datatype alone. They are copied
    # to the drawn datatype of their layer as well, so that a wire of the next
    # level that ends on a pin meets real metal.
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not info.name.endswith(".PIN"):
            continue
        drawn = layout.find_layer(info.name[:-len(".PIN")])
        if drawn is None:
            continue
        shapes = top.shapes(index)
        top.shapes(drawn).insert(shapes)
        copied += shapes.size()

    layout.write(args.gds_file)
    print(f"gds: {args.gds_file} with {sum(1 for _ in top.each_inst())} instances, {copied} pin shapes drawn")


if __name__ == "__main__":
    main()
