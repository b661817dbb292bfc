#!/usr/bin/env python3
# ------------------------------------------------------------------
# stream.py  GDS of the final DEF with cell and SRAM layouts
# ------------------------------------------------------------------

import argparse
import os

import klayout.db as kdb

# metal layers whose block pins must also count as drawn metal
PIN_DATATYPE = 16
DRAWN_DATATYPE = 20
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # DEF with the cells' own layouts in place of their LEF views
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.abspath(args.map)
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    options.create_other_layers = False

    layout = kdb.Layout()
    layout.read(args.def_file, options)

    # Cells and macros take their layouts from the kit's GDS, which
    # fills the empty cells of the same names.
    merge = kdb.LoadLayoutOptions()
    merge.cell_conflict_resolution = kdb.LoadLayoutOptions.CellConflictResolution.AddToCell
    for path in args.gds:
        layout.read(path, merge)
    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"stream: no top cell {args.top}")

    # the kit's unused cells go, so that the design is the only top cell
    for cell_index in [cell.cell_index() for cell in layout.top_cells() if cell.name != args.top]:
        layout.prune_cell(cell_index, -1)

    # Every cell must come from a GDS, never from its LEF outline.
    abstract = [cell.name for cell in layout.each_cell()
                if cell.is_ghost_cell() or (cell.name.startswith("sky130_") and cell.is_empty())]
    if abstract:
        raise SystemExit(f"stream: no layout for {len(abstract)} cells, e.g. {abstract[:5]}")

    # Block pins are written on the pin datatype, which the rule deck
    # does not read as metal, so they are copied to the drawn one.
    copied = 0
    for name, layer_number in METALS.items():
        pin_layer = layout.find_layer(layer_number, PIN_DATATYPE)
        if pin_layer is None:
            continue
        drawn_layer = layout.layer(layer_number, DRAWN_DATATYPE)
        region = kdb.Region(top.shapes(pin_layer))
        top.shapes(drawn_layer).insert(region)
        copied += region.count()

    layout.write(args.output)
    print(f"stream: {args.output}, {layout.cells()} cells, {copied} pin shapes copied to drawn metal")


if __name__ == "__main__":
    main()
