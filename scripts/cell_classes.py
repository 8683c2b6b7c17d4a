#!/usr/bin/env python3
# Placed cells by class

import argparse
import os
import re
import sys
from pathlib import Path

from layout_reader import LayoutError, read_def, read_lef_macros, read_text, section, stdcell_lef

LEVELS = ("kieserite_tile", "kieserite")
TILE = "kieserite_tile"
SRAM = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Classes in the order they are tried
# A synthesized cell keeps its instance name through the scan swap and resizing.
# Ties and diodes are told by their master, because tie repair names a tie after the
# cell it drives. Every other inserted cell carries the prefix of its flow step.
SYNTHESIZED = "synthesized logic"
OTHER = "other"
CLASSES = [
    (SYNTHESIZED, None, None),
    ("port buffers", r"(input|output|port_buffer)\d+", None),
    ("fanout and design-rule buffers", r"(fanout|load_slew|max_length)\d+", None),
    ("clock tree", r"clkbuf_\w+|u_tile_\d+_clock_delay\w*", None),
    ("reset tree", r"reset_tree_\w+", None),
    ("spare cells", r"spare_\d+_\w+", None),
    ("timing repair", r"(rebuffer|remap)\d+", None),
    ("hold buffers", r"hold\d+", None),
    ("antenna diodes", None, lambda master, kind: kind == "CORE ANTENNACELL"),
    ("tie cells", None, lambda master, kind: re.fullmatch(r"sg13g2_tie(hi|lo)", master)),
    ("scan enable buffers and lockup latches", r"scan_en_buffer_\d+_\d+|scan_lockup_\d+", None),
    (OTHER, None, None),
]
FILLER = "fillers and decaps"


def say(text):
    print(f"cell_classes: {text}", flush=True)


# Instance names of the cells in a synthesized netlist
def netlist_cells(path, level, macros):
    text = read_text(path)
    modules = re.findall(r"^module\s+(\S+?)\s*\(", text, re.M)
    if modules != [level]:
        raise LayoutError(f"{path} holds modules {modules}, not {level} alone")
    cells = {}
    for line in text.splitlines():
        match = re.match(r"\s*(\S+)\s+\\?(\S+)\s*\(", line)
        if match and match[1] in macros:
            cells[match[2]] = match[1]
    if not cells:
        raise LayoutError(f"{path}: no cell instances")
    return cells


def area(macro):
    return macro["size"][0] * macro["size"][1]


def classify(name, master, kind, synthesized):
    for label, pattern, test in CLASSES:
        if label == SYNTHESIZED and name in synthesized:
            return label
        if pattern and re.fullmatch(pattern, name):
            return label
        if test and test(master, kind):
            return label
    return OTHER


def measure(level, def_path, netlist_path, macros):
    say(f"{level}: reading {netlist_path}")
    netlist = netlist_cells(netlist_path, level, macros)
    synthesized = {name for name, master in netlist.items() if macros[master]["class"].startswith("CORE")}
    say(f"{level}: reading {def_path}")
    layout = read_def(def_path, with_nets=False)
    if layout["design"] != level:
        raise LayoutError(f"{def_path} holds {layout['design']}, not {level}")

    # Count the placed cells again from the text of the section, apart from the parsed components
    text = read_text(def_path)
    statements = re.findall(r"^\s*-\s+\S+\s+(\S+)([^;]*);", section(text, "COMPONENTS"), re.M)
    declared = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M)[1])
    if len(statements) != declared:
        raise LayoutError(f"{def_path}: {len(statements)} components found, {declared} declared")
    unknown = sorted({master for master, rest in statements if master not in macros})
    if unknown:
        raise LayoutError(f"{len(unknown)} masters not in the LEFs, for example {unknown[0]}")
    placed_total = sum(1 for master, rest in statements if macros[master]["class"].startswith("CORE")
                       and macros[master]["class"] != "CORE SPACER" and re.search(r"\+\s*(PLACED|FIXED)\s", rest))

    # Sort every component into blocks, fillers and the classes
    counts = {label: [0, 0.0] for label, pattern, test in CLASSES + [(FILLER, None, None)]}
    others, blocks = {}, []
    for name, component in layout["components"].items():
        master = component["master"]
        kind = macros[master]["class"]
        if kind.startswith("BLOCK"):
            blocks.append(master)
            continue
        if component["location"] is None:
            raise LayoutError(f"{name} is not placed")
        label = FILLER if kind == "CORE SPACER" else classify(name, master, kind, synthesized)
        counts[label][0] += 1
        counts[label][1] += area(macros[master])
        if label == OTHER:
            prefix = re.match(r"[A-Za-z_]*[A-Za-z]|.", name)[0]
            others[prefix] = others.get(prefix, 0) + 1

    # Hold the classes to the placed total
    total = sum(counts[label][0] for label, pattern, test in CLASSES)
    if total != placed_total:
        raise LayoutError(f"classes hold {total} cells, the DEF places {placed_total}")
    kept = counts[SYNTHESIZED][0]
    say(f"{level}: {len(synthesized)} cells synthesized, {kept} of them placed, {len(synthesized) - kept} "
        f"taken out by the flow; {total} cells placed, {len(blocks)} blocks, {counts[FILLER][0]} fillers")
    if others:
        say(f"{level}: other cells by name prefix: " + ", ".join(f"{prefix} {count}" for prefix, count in
                                                                 sorted(others.items(), key=lambda item: -item[1])))
    rows = {label: counts[label] for label, pattern, test in CLASSES}
    rows["placed total"] = [total, sum(counts[label][1] for label in rows)]
    rows[FILLER] = counts[FILLER]
    rows["synthesized netlist"] = [len(synthesized), sum(area(macros[netlist[name]]) for name in synthesized)]
    return {"rows": rows, "total": total, "tiles": blocks.count(TILE)}


def print_table(results):
    tile, top = results[TILE], results["kieserite"]
    if top["tiles"] == 0:
        raise LayoutError("the top holds no tile")
    chip = {label: [top["tiles"] * tile["rows"][label][0] + top["rows"][label][0],
                    top["tiles"] * tile["rows"][label][1] + top["rows"][label][1]] for label in tile["rows"]}
    columns = [("tile", tile["rows"]), ("top", top["rows"]), (f"chip ({top['tiles']} tiles and top)", chip)]
    print(f"\n{'':40s}" + "".join(f"{heading:>28s}" for heading, rows in columns))
    print(f"{'class':40s}" + f"{'cells':>12s}{'um2':>16s}" * len(columns))
    for label in tile["rows"]:
        print(f"{label:40s}" + "".join(f"{rows[label][0]:12,d}{rows[label][1]:16,.0f}" for heading, rows in columns))


def main():
    parser = argparse.ArgumentParser(description="Count the placed cells of each level by class")
    repository = Path(__file__).resolve().parent.parent
    parser.add_argument("--build", type=Path, default=repository / "build")
    parser.add_argument("--def", dest="defs", action="append", default=[], metavar="LEVEL=DEF",
                        help="routed layout of a level (default: BUILD/LEVEL/final.def)")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=NETLIST",
                        help="synthesized netlist of a level (default: BUILD/LEVEL/synth.v)")
    parser.add_argument("--tile-lef", type=Path, help="tile abstract (default: BUILD/kieserite_tile/kieserite_tile.lef)")
    arguments = parser.parse_args()
    defs = {level: arguments.build / level / "final.def" for level in LEVELS}
    netlists = {level: arguments.build / level / "synth.v" for level in LEVELS}
    for table, items in ((defs, arguments.defs), (netlists, arguments.netlist)):
        for item in items:
            level, _, path = item.partition("=")
            if level not in LEVELS or not path:
                parser.error(f"{item}: give LEVEL=PATH with LEVEL one of {', '.join(LEVELS)}")
            table[level] = Path(path)

    # Read the cell, SRAM and tile views
    try:
        sram = Path(os.environ.get("PDK_ROOT", "")) / f"ihp-sg13g2/libs.ref/sg13g2_sram/lef/{SRAM}.lef"
        lefs = [stdcell_lef(), sram, arguments.tile_lef or arguments.build / TILE / f"{TILE}.lef"]
        for path in lefs:
            say(f"reading {path}")
        macros = read_lef_macros(lefs)
        if not any(macro["class"].startswith("CORE") for macro in macros.values()):
            raise LayoutError("no core cells in the LEFs")
    except LayoutError as error:
        print(f"FAIL cell_classes: {error}")
        return 1

    # Count each level, and the chip when both are read
    results, failures = {}, 0
    for level in LEVELS:
        try:
            results[level] = measure(level, defs[level], netlists[level], macros)
            print(f"PASS cell_classes_{level}: {results[level]['total']} placed cells in "
                  f"{len(CLASSES)} classes, which add up")
        except LayoutError as error:
            print(f"FAIL cell_classes_{level}: {error}")
            failures += 1
    if failures:
        return 1
    try:
        print_table(results)
    except LayoutError as error:
        print(f"FAIL cell_classes: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
