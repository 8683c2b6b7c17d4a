#!/usr/bin/env python3
"""Hold buffer area of each level"""

import argparse
import re
import sys
from pathlib import Path

from layout_reader import LayoutError, read_def, read_lef_macros, stdcell_lef

LIMIT_PERCENT = 2.0
LEVELS = ("kieserite_tile", "kieserite")

# Cells that hold repair inserts are named hold<N> and sourced by timing.
HOLD_NAME = re.compile(r"hold\d+$")

# Fill and decap cells carry no function and stay out of the cell area.
PHYSICAL_ONLY = re.compile(r"sg13g2_(fill|decap)_")


def measure(level, def_path, sizes):
    print(f"{level}: reading {def_path}")
    layout = read_def(def_path, with_nets=False)
    module = next((name for name in LEVELS if level == name or level.startswith(name + "_")), None)
    if layout["design"] != module:
        raise LayoutError(f"{def_path} holds {layout['design']}, not {module or level}")
    cell_area = 0.0
    hold_area = 0.0
    cells = 0
    hold_cells = {}
    for name, component in layout["components"].items():
        master = component["master"]
        if master not in sizes or PHYSICAL_ONLY.match(master):
            continue
        width, height = sizes[master]
        cell_area += width * height
        cells += 1
        if HOLD_NAME.match(name):
            if component["source"] != "TIMING":
                raise LayoutError(f"{name} looks like a hold buffer but its source is {component['source'] or 'unset'}")
            hold_area += width * height
            hold_cells[master] = hold_cells.get(master, 0) + 1
    if cells == 0:
        raise LayoutError(f"{def_path}: no standard cells")
    for master, count in sorted(hold_cells.items()):
        print(f"  {count:5d} {master}")
    return cells, cell_area, sum(hold_cells.values()), hold_area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    repo = Path(__file__).resolve().parent.parent
    parser.add_argument("--build", type=Path, default=repo / "build")
    parser.add_argument("--lef", type=Path, help="standard-cell LEF (default: the kit's)")
    layouts = parser.add_mutually_exclusive_group()
    layouts.add_argument("--def", dest="defs", action="append", metavar="LEVEL=DEF",
                         help="layout of a level (default: BUILD/LEVEL/final.def for the tile and the top)")
    layouts.add_argument("--top-def", type=Path, metavar="DEF",
                         help="layout of the top, the tile's staying BUILD/kieserite_tile/final.def")
    args = parser.parse_args()

    if args.defs:
        if not all("=" in item for item in args.defs):
            parser.error("--def takes LEVEL=DEF")
        levels = [tuple(item.split("=", 1)) for item in args.defs]
    else:
        levels = [(level, args.build / level / "final.def") for level in LEVELS]
    if args.top_def:
        levels[-1] = (LEVELS[-1], args.top_def)

    failures = 0
    try:
        args.lef = args.lef or stdcell_lef()
        macros = read_lef_macros([args.lef])
        sizes = {name: macro["size"] for name, macro in macros.items()
                 if macro["size"] and macro["class"].startswith("CORE")}
        if not sizes:
            raise LayoutError(f"{args.lef}: no core cells")
        print(f"{len(sizes)} standard cells in {args.lef}")
    except LayoutError as error:
        print(f"FAIL hold_area: {error}")
        return 2

    for level, def_path in levels:
        try:
            cells, cell_area, hold_count, hold_area = measure(level, def_path, sizes)
        except LayoutError as error:
            print(f"FAIL hold_area_{level}: {error}")
            failures += 1
            continue
        share = 100.0 * hold_area / cell_area
        verdict = "PASS" if share < LIMIT_PERCENT else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} hold_area_{level}: {share:.3f}% (limit {LIMIT_PERCENT}%), "
              f"{hold_count} hold cells of {hold_area:.1f} um2 in {cells} cells of {cell_area:.1f} um2")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
