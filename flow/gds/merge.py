"""GDS merge"""

import argparse
import os
import re
import sys

import klayout.db as db

# SRAM bit-cell kit cells that the macro LEF names but whose GDS is empty
ALLOWED_EMPTY = re.compile(
    r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)"
)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream a DEF and merge the layouts of its cells")
    parser.add_argument("--top", required=True, help="name of the top cell")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and block LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS of the cells and blocks")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--map", required=True, help="layer map of the kit")
    parser.add_argument("--output", required=True, help="GDS to write")
    return parser.parse_args()


def read_def(arguments):
    # Take the reader settings from the kit, with every path given in full
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.map_file = os.path.abspath(arguments.map)
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in arguments.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    print(f"gds: read {arguments.def_file} with {len(arguments.lef)} LEF files")
    return layout


def merge_cell_layouts(layout, gds_files, top, scratch):
    # Empty every cell that a LEF made and mark it as a ghost, so that reading a GDS fills it
    # while the cells that hold geometry already, such as the DEF's vias, are kept.
    for cell in layout.each_cell():
        if cell.name != top and not cell.name.startswith("VIA_"):
            cell.clear()
            cell.ghost_cell = True
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell

    for gds in gds_files:
        cell_names = {cell.name for cell in layout.each_cell()}
        source = db.Layout()
        source.read(gds)
        tops = [cell.name for cell in source.top_cells()]

        # Rename a hardened block's own cells after it, since its vias may share names with ours
        # but not their geometry. Standard cells keep their names and are merged.
        if len(tops) == 1 and tops[0] in cell_names and not tops[0].startswith("sg13g2_"):
            block = tops[0]
            for cell in source.each_cell():
                if cell.name != block and cell.name in cell_names and not cell.name.startswith("sg13g2_"):
                    cell.name = f"{block}_{cell.name}"
            source.write(scratch)
            gds = scratch
            print(f"gds: merging block {block}")
        else:
            print(f"gds: merging {len(tops)} cells from {gds}")
        layout.read(gds, options)
    if os.path.exists(scratch):
        os.remove(scratch)


def count_empty_cells(layout, top):
    errors = 0
    for cell in layout.each_cell():
        if cell.name != top and cell.is_empty() and not ALLOWED_EMPTY.fullmatch(cell.name):
            print(f"gds: error: cell {cell.name} has no layout")
            errors += 1
    return errors


def main():
    arguments = parse_arguments()
    layout = read_def(arguments)
    if not layout.has_cell(arguments.top):
        print(f"gds: error: the DEF holds no cell {arguments.top}")
        return 1
    merge_cell_layouts(layout, arguments.gds, arguments.top, arguments.output + ".block.gds")

    # Copy what the top cell uses into a clean layout
    output = db.Layout()
    output.dbu = layout.dbu
    top = output.create_cell(arguments.top)
    top.copy_tree(layout.cell(arguments.top))
    errors = count_empty_cells(output, arguments.top)
    if errors:
        print(f"gds: {errors} cells without layout, nothing written")
        return 1
    output.write(arguments.output)
    print(f"gds: wrote {arguments.output} with {output.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
