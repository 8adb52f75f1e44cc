import argparse
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from layout_data import read_settings, tcl_list  # noqa: E402

SETTINGS = "flow/e8/settings.tcl"


def layer_regions(cell):
    """Shapes of a cell and its children by layer and datatype, whatever names the layers carry; labels aside."""
    layout = cell.layout()
    regions = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = cell.begin_shapes_rec(index)
        shapes.shape_flags = db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths
        region = db.Region(shapes)
        if not region.is_empty():
            key = (info.layer, info.datatype)
            regions[key] = regions.get(key, db.Region()) + region
    return regions


def same_cell(first, second):
    """Whether two cells of two layouts hold the same shapes on the same layers."""
    scale = db.ICplxTrans(second.layout().dbu / first.layout().dbu, 0.0, False, 0, 0)
    regions_a = layer_regions(first)
    regions_b = {key: region.transformed(scale) for key, region in layer_regions(second).items()}
    return all((regions_a.get(key, db.Region()) ^ regions_b.get(key, db.Region())).is_empty()
               for key in set(regions_a) | set(regions_b))


def main():
    parser = argparse.ArgumentParser(description="Stream the top's routed DEF to GDS with the kit's cells and the "
                                                 "engine partition's own GDS.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--engine-lef", required=True)
    parser.add_argument("--engine-gds", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    settings = read_settings(SETTINGS)
    engine_master = settings["engine_master"]

    # DEF WITH THE KIT'S LAYER MAP
    # The LEF files are named here in full: the technology file's own list
    # counts from the DEF's folder, and a missing LEF loses the vias quietly.
    technology = db.Technology()
    technology.load(settings["klayout_tech"])
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [settings["tech_lef"], *tcl_list(settings, "cell_lefs"),
                                       *tcl_list(settings, "macro_lefs"), os.path.abspath(args.engine_lef)]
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

    # ENGINE
    # The engine cell is filled from the partition's GDS. Its kit cells and
    # vias that the top already has are taken from the top, so each must be
    # the same as the partition's.
    engine = layout.cell(engine_master)
    if engine is None:
        sys.exit(f"gds: no {engine_master} in {args.def_path}")
    partition = db.Layout()
    partition.read(args.engine_gds)
    if partition.cell(engine_master) is None:
        sys.exit(f"gds: no cell {engine_master} in {args.engine_gds}")
    shared = [cell.name for cell in partition.each_cell()
              if cell.name != engine_master and layout.cell(cell.name) is not None]
    differing = [name for name in shared if not same_cell(layout.cell(name), partition.cell(name))]
    if differing:
        sys.exit(f"gds: cells of {args.engine_gds} differ from the top's of the same name: {' '.join(differing[:5])}")
    engine.ghost_cell = True
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    layout.read(args.engine_gds, merge)
    if engine.is_empty():
        sys.exit(f"gds: {engine_master} is still empty after reading {args.engine_gds}")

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
    print(f"gds: {output.cells()} cells, {len(shared)} shared with {args.engine_gds} and the same, "
          f"{copied} port pin shapes copied, no layout for {len(empty)}: {' '.join(empty)}")
    if missing or orphans:
        sys.exit(f"gds: cells without layout: {' '.join(missing)}; orphan cells: {' '.join(orphans)}")
    output.write(args.out)


if __name__ == "__main__":
    main()
