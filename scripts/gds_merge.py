"""Streams a routed DEF to GDS with the cells' own layouts as instances."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True, help="the ASAP7 platform folder")
    parser.add_argument("--vt", nargs="+", default=["R", "L", "SL"], help="cell libraries by threshold voltage")
    parser.add_argument("--black-box", nargs="*", default=[], help="macros that have no layout and stay empty")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform = args.platform
    tech = f"{platform}/KLayout/asap7.lyt"
    lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
    lefs += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in args.vt]
    lefs += [f"{platform}/lef/{name}.lef" for name in args.black_box]
    libraries = [f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in args.vt]
    for path in [args.def_file, tech, *lefs, *libraries]:
        if not os.path.isfile(path):
            sys.exit(f"gds_merge: {path} is missing")

    technology = db.Technology()
    technology.load(tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config

    # the .lyt names its LEF relative to the DEF's folder, so the full paths are given here
    lefdef.lef_files = [os.path.abspath(path) for path in lefs]
    lefdef.macro_layout_files = [os.path.abspath(path) for path in libraries]
    lefdef.macro_resolution_mode = 0
    lefdef.read_lef_with_def = False
    lefdef.produce_regions = False
    lefdef.produce_placement_blockages = False

    layout = db.Layout()
    layout.read(args.def_file, options)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: {args.def_file} has no cell {args.top}")

    # every placed master needs a layout of its own, except the named black boxes
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() and cell.name not in args.black_box:
            empty.append(cell.name)
    if empty:
        sys.exit(f"gds_merge: no layout for {', '.join(sorted(empty))}")

    # pin shapes also go on the drawing layer, so that a wire of the parent that ends on a pin meets metal
    for info in layout.layer_infos():
        if info.datatype != 251:
            continue
        drawing = layout.layer(info.layer, 0)
        pins = layout.layer(info.layer, info.datatype)
        top.shapes(drawing).insert(db.Region(top.shapes(pins)).merged())

    removed = [cell.name for cell in layout.each_cell() if cell.is_top() and cell.cell_index() != top.cell_index()]
    for name in removed:
        layout.delete_cell(layout.cell(name).cell_index())

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(args.out, save)
    print(f"gds_merge: {args.out} with {sum(1 for _ in top.each_inst())} instances of {top.child_cells()} cells")


if __name__ == "__main__":
    main()
