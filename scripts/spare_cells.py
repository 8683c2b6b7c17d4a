#!/usr/bin/env python3
# Spare cell groups of a layout

import argparse
import math
import re
import sys
from collections import Counter

from layout_reader import LayoutError, read_lef_macros, read_text, section

GROUP_MIX = Counter({
    "sg13g2_nand2_1": 2,
    "sg13g2_nor2_1": 2,
    "sg13g2_inv_1": 2,
    "sg13g2_mux2_1": 1,
    "sg13g2_buf_2": 1,
    "sg13g2_sdfrbpq_1": 1,
    "sg13g2_tielo": 3,
})
TIE = "sg13g2_tielo"
MAX_TIE_LOADS = 8


def say(text):
    print(f"spare_cells: {text}", flush=True)


def read_layout(path):
    """Design, units, components with status and the terminals of every net."""
    text = read_text(path)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not design or not units:
        raise LayoutError(f"{path}: no DESIGN or UNITS line")
    components = {}
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)(.*?);", re.S)
    for match in pattern.finditer(section(text, "COMPONENTS")):
        place = re.search(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?",
                          match.group(3))
        placed = place and place.group(2) is not None
        components[match.group(1).replace("\\", "")] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "location": (int(place.group(2)), int(place.group(3))) if placed else None,
        }
    net_of = {}
    terminals_of = {}
    for statement in section(text, "NETS").split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        head = statement.partition("+")[0]
        name = head.split()[1].replace("\\", "")
        terminals = [(component.replace("\\", ""), pin.replace("\\", ""))
                     for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        terminals_of[name] = terminals
        for terminal in terminals:
            net_of[terminal] = name
    return design.group(1), int(units.group(1)), components, net_of, terminals_of


def check(def_path, lef_paths, prefix, min_groups):
    say(f"reading {', '.join(lef_paths)}")
    macros = read_lef_macros(lef_paths)
    if not any(macro["class"].startswith("CORE") for macro in macros.values()):
        raise LayoutError("the LEF files hold no standard cell")
    say(f"reading {def_path}")
    design, units, components, net_of, terminals_of = read_layout(def_path)
    for name, component in components.items():
        if component["master"] not in macros:
            raise LayoutError(f"{name}: master {component['master']} is in no LEF file")

    def box(name):
        component = components[name]
        width, height = macros[component["master"]]["size"]
        x, y = (value / units for value in component["location"])
        return x, y, x + width, y + height

    def area(name):
        width, height = macros[components[name]["master"]]["size"]
        return width * height

    # Sort the spare cells into groups
    failures = []
    groups = {}
    name_pattern = re.compile(rf"{re.escape(prefix)}([^_]+)_([a-z]+\d+)")
    for name in sorted(components):
        if not name.startswith(prefix):
            continue
        match = name_pattern.fullmatch(name)
        if not match:
            failures.append(f"{name}: name is not {prefix}<group>_<kind><n>")
            continue
        groups.setdefault(match.group(1), []).append(name)
    if not groups:
        raise LayoutError(f"{design}: no cell named {prefix}*")
    say(f"{design}: {sum(len(cells) for cells in groups.values())} cells named {prefix}* in {len(groups)} groups")

    # Check each group's mix, places and pins
    table = []
    for group, cells in sorted(groups.items(), key=lambda item: (len(item[0]), item[0])):
        label = f"{prefix}{group}"
        mix = Counter(components[name]["master"] for name in cells)
        if mix != GROUP_MIX:
            extra = mix - GROUP_MIX
            missing = GROUP_MIX - mix
            failures.append(f"{label}: mix differs, extra {dict(extra)}, missing {dict(missing)}")
        for name in cells:
            if components[name]["status"] != "FIXED" or components[name]["location"] is None:
                failures.append(f"{name}: {components[name]['status']}, not FIRM or FIXED")
        # Every input must be on a net that one of the group's tie cells drives
        tie_nets = set()
        for name in cells:
            if components[name]["master"] != TIE:
                continue
            for pin, info in macros[TIE]["pins"].items():
                if info["direction"] == "OUTPUT" and info["use"] not in ("POWER", "GROUND"):
                    net = net_of.get((name, pin))
                    if net is None:
                        failures.append(f"{name}/{pin}: tie output on no net")
                    else:
                        tie_nets.add(net)
        for name in cells:
            if components[name]["master"] == TIE:
                continue
            macro = macros[components[name]["master"]]
            for pin, info in macro["pins"].items():
                if info["use"] in ("POWER", "GROUND"):
                    continue
                net = net_of.get((name, pin))
                if info["direction"] == "INPUT":
                    if net not in tie_nets:
                        failures.append(f"{name}/{pin}: on {net or 'no net'}, not on a tie net of {label}")
                elif net is not None:
                    failures.append(f"{name}/{pin}: output connected to {net}")
        for tie_net in sorted(tie_nets):
            terminals = terminals_of.get(tie_net, [])
            if len(terminals) - 1 > MAX_TIE_LOADS:
                failures.append(f"{tie_net}: {len(terminals) - 1} loads, over the fanout limit of {MAX_TIE_LOADS}")
            for component, pin in terminals:
                if component not in cells:
                    failures.append(f"{tie_net}: reaches {component}/{pin} outside the group")
        placed = [name for name in cells if components[name]["location"] is not None]
        if placed:
            boxes = [box(name) for name in placed]
            x0 = min(item[0] for item in boxes)
            y0 = min(item[1] for item in boxes)
            x1 = max(item[2] for item in boxes)
            y1 = max(item[3] for item in boxes)
            rows = len({item[1] for item in boxes})
            table.append((label, cells, x0, y0, x1, y1, rows))

    # Print the groups
    print(f"{'group':12s}{'cells':>6s}{'x0 um':>11s}{'y0 um':>11s}{'x1 um':>11s}{'y1 um':>11s}{'rows':>6s}  kinds")
    for label, cells, x0, y0, x1, y1, rows in table:
        kinds = " ".join(name[len(label) + 1:] for name in cells)
        print(f"{label:12s}{len(cells):6d}{x0:11.2f}{y0:11.2f}{x1:11.2f}{y1:11.2f}{rows:6d}  {kinds}")

    # Sum the spare and logic areas
    spare_names = {name for cells in groups.values() for name in cells}
    logic = []
    for name, component in components.items():
        macro = macros[component["master"]]
        if name in spare_names or component["location"] is None or not macro["class"].startswith("CORE"):
            continue
        if macro["class"] == "CORE SPACER" or re.search(r"fill|decap", component["master"]):
            continue
        logic.append(name)
    spare_area = sum(area(name) for name in spare_names)
    logic_area = sum(area(name) for name in logic)
    if logic_area <= 0:
        raise LayoutError(f"{design}: no placed logic cell")
    say(f"{design}: {len(groups)} groups, {len(spare_names)} spare cells, {spare_area:.1f} um2, "
        f"{100 * spare_area / logic_area:.2f} % of {logic_area:.1f} um2 in {len(logic)} placed logic cells")

    # Find the logic cell farthest from every group
    centres = [((x0 + x1) / 2, (y0 + y1) / 2, label) for label, cells, x0, y0, x1, y1, rows in table]
    if centres:
        worst = (-1.0, "", "")
        for name in logic:
            x0, y0, x1, y1 = box(name)
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            distance, label = min((math.hypot(x - cx, y - cy), label) for cx, cy, label in centres)
            if distance > worst[0]:
                worst = (distance, name, label)
        distance, name, label = worst
        x0, y0, x1, y1 = box(name)
        say(f"{design}: largest distance to a group centre {distance:.1f} um, from {name} "
            f"({components[name]['master']} at {x0:.2f} {y0:.2f} um) to {label}")

    if len(groups) < min_groups:
        failures.append(f"{len(groups)} groups, fewer than the {min_groups} asked for")
    return design, len(groups), len(spare_names), failures


def main():
    parser = argparse.ArgumentParser(description="List and check the spare cell groups of a DEF")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell or block LEF")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--min-groups", type=int, default=0)
    arguments = parser.parse_args()
    try:
        design, groups, cells, failures = check(arguments.def_file, arguments.lef, arguments.prefix,
                                                arguments.min_groups)
    except (LayoutError, OSError, ValueError, TypeError, IndexError) as error:
        print(f"FAIL spare_cells: {error}")
        return 1
    for failure in failures[:50]:
        say(failure)
    if failures:
        faults = "1 fault" if len(failures) == 1 else f"{len(failures)} faults"
        print(f"FAIL spare_cells_{design}: {faults} in {groups} groups")
        return 1
    print(f"PASS spare_cells_{design}: {groups} groups of {sum(GROUP_MIX.values())} cells "
          f"({cells} cells), each tied low and fixed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
