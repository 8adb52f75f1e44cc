import argparse
import re
import sys

import klayout.db as db

from layout_data import read_settings, tcl_list


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the kit's cell layouts.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    settings = read_settings()

    # DEF WITH THE KIT'S LAYER MAP
    # The LEF files are named here in full: the technology file's own list
    # counts from the DEF's folder, and a missing LEF loses the vias quietly.
    technology = db.Technology()
    technology.load(settings["klayout_tech"])
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [settings["tech_lef"], *tcl_list(settings, "cell_lefs"),
                                       *tcl_list(settings, "macro_lefs")]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_placement_blockages = False
    layout = db.Layout()
    layout.read(args.def_path, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_path}")

    # CELL LAYOUTS
    # Cells made from LEF are emptied and filled again from the kit's GDS;
    # the vias that the DEF reader made stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in tcl_list(settings, "cell_gds"):
        layout.read(path)

    # PORT PINS ON DRAWN METAL
    # The layer map puts port pins on the pin datatype alone, which the DRC
    # deck does not read, so each is copied to the drawn layer as well.
    pin_datatype = int(settings["pin_datatype"])
    drawing_datatype = int(settings["drawing_datatype"])
    copied = 0
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.datatype != pin_datatype:
            continue
        drawn = layout.layer(info.layer, drawing_datatype)
        shapes = top.shapes(index)
        copied += shapes.size()
        top.shapes(drawn).insert(shapes)

    # TOP CELL ALONE
    output = db.Layout()
    output.dbu = layout.dbu
    output_top = output.create_cell(args.top)
    output_top.copy_tree(top)

    # EMPTY AND ORPHAN CELLS
    allowed = re.compile(settings["gds_allow_empty"])
    empty = sorted(cell.name for cell in output.each_cell() if cell.is_empty())
    missing = [name for name in empty if not allowed.fullmatch(name)]
    orphans = [cell.name for cell in output.each_cell() if cell.name != args.top and cell.parent_cells() == 0]
    print(f"gds: {output.cells()} cells, {copied} port pin shapes copied, no layout for {len(empty)}: {' '.join(empty)}")
    if missing or orphans:
        sys.exit(f"gds: cells without layout: {' '.join(missing)}; orphan cells: {' '.join(orphans)}")
    output.write(args.out)


if __name__ == "__main__":
    main()
