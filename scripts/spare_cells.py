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
FLOP = "sg13g2_sdfrbpq_1"
MAX_TIE_LOADS = 8

# A low on one of these pins makes the output ignore every other input (the NAND2
# stays high, the flop is never clocked or stays in reset). A used cell that keeps
# one of them on a tie net is therefore an error, while any other tied pin is a note.
FORCING_PINS = {
    "sg13g2_nand2_1": {"A", "B"},
    "sg13g2_sdfrbpq_1": {"CLK", "RESET_B"},
}


def say(text):
    print(f"spare_cells: {text}", flush=True)


def cells_text(count):
    return "1 cell" if count == 1 else f"{count} cells"


def read_layout(path):
    """Design, units, components with status, port directions and the terminals of every net."""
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
            "orient": place.group(4) if placed else None,
        }

    # Ports
    ports = {}
    if re.search(r"^PINS \d+ ;", text, re.M):
        for statement in section(text, "PINS").split(";"):
            words = statement.split()
            if len(words) > 1 and words[0] == "-":
                direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
                ports[words[1].replace("\\", "")] = direction.group(1) if direction else ""

    # Nets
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
    return {"design": design.group(1), "units": int(units.group(1)), "components": components,
            "ports": ports, "net_of": net_of, "terminals_of": terminals_of}


def signal_pins(macro, direction):
    return [pin for pin, info in macro["pins"].items()
            if info["direction"] == direction and info["use"] not in ("POWER", "GROUND")]


def drivers_and_loads(layout, macros, net):
    drivers = []
    loads = []
    for component, pin in layout["terminals_of"].get(net, []):
        if component == "PIN":
            direction = {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(layout["ports"].get(pin), "")
        else:
            master = layout["components"].get(component, {}).get("master")
            direction = macros.get(master, {"pins": {}})["pins"].get(pin, {}).get("direction", "")
        if direction == "OUTPUT":
            drivers.append(f"{component}/{pin}")
        elif direction == "INPUT":
            loads.append(f"{component}/{pin}")
    return drivers, loads


def group_usage(layout, macros, groups):
    """Tie outputs of every group and the pins of its other cells, each marked used or not."""
    usage = {}
    for group, cells in groups.items():
        ties = {}
        for name in cells:
            if layout["components"][name]["master"] == TIE:
                for pin in signal_pins(macros[TIE], "OUTPUT"):
                    ties[(name, pin)] = layout["net_of"].get((name, pin))
        tie_nets = {net for net in ties.values() if net is not None}
        cells_info = {}
        for name in cells:
            master = layout["components"][name]["master"]
            if master == TIE:
                continue
            inputs = {pin: layout["net_of"].get((name, pin)) for pin in signal_pins(macros[master], "INPUT")}
            outputs = {pin: layout["net_of"].get((name, pin)) for pin in signal_pins(macros[master], "OUTPUT")}
            tied = {pin for pin, net in inputs.items() if net in tie_nets}
            cells_info[name] = {
                "inputs": inputs,
                "outputs": outputs,
                "tied": tied,
                "used": len(tied) < len(inputs) or any(net is not None for net in outputs.values()),
            }
        usage[group] = {"ties": ties, "cells": cells_info}
    return usage


def check_used_cell(layout, macros, name, info, failures, notes, checked_nets):
    master = layout["components"][name]["master"]
    logic = sorted(pin for pin, net in info["inputs"].items() if net is not None and pin not in info["tied"])
    for pin, net in sorted(info["inputs"].items()):
        if net is None:
            failures.append(f"{name}/{pin}: used cell with an input on no net")

    # Check the outputs for a load and a single driver
    for pin, net in sorted(info["outputs"].items()):
        if net is None:
            failures.append(f"{name}/{pin}: used cell with its output on no net")
            continue
        drivers, loads = drivers_and_loads(layout, macros, net)
        if not loads:
            failures.append(f"{name}/{pin}: used cell whose output net {net} has no load")
        if len(drivers) > 1 and net not in checked_nets:
            failures.append(f"{net}: {len(drivers)} drivers, {' '.join(drivers)}")
        checked_nets.add(net)

    # Sort the pins still tied low into errors and notes
    tied = sorted(info["tied"])
    if tied and logic:
        forcing = [pin for pin in tied if pin in FORCING_PINS.get(master, ())]
        other = [pin for pin in tied if pin not in forcing]
        logic_text = " ".join(f"{pin}={info['inputs'][pin]}" for pin in logic)
        if forcing:
            failures.append(f"{name}: {' '.join(forcing)} still tied low beside logic ({logic_text}), "
                            f"so {master} ignores its logic inputs")
        if other:
            notes.append(f"{name}: {' '.join(other)} still tied low beside logic ({logic_text})")
    elif tied and len(tied) == len(info["inputs"]):
        outputs = " ".join(f"{pin}={net}" for pin, net in sorted(info["outputs"].items()))
        notes.append(f"{name}: every input still tied low, so it drives a constant ({outputs})")


def check(def_path, lef_paths, prefix, min_groups, start_path=None, max_distance=None, listed_reason=None):
    say(f"reading {', '.join(lef_paths)}")
    macros = read_lef_macros(lef_paths)
    if not any(macro["class"].startswith("CORE") for macro in macros.values()):
        raise LayoutError("the LEF files hold no standard cell")
    say(f"reading {def_path}")
    layout = read_layout(def_path)
    start = None
    if start_path:
        say(f"reading {start_path} as the start of the ECO")
        start = read_layout(start_path)
        if start["design"] != layout["design"]:
            raise LayoutError(f"{start_path} holds {start['design']}, not {layout['design']}")
    design, units, components = layout["design"], layout["units"], layout["components"]
    for current in [layout] + ([start] if start else []):
        for name, component in current["components"].items():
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
    notes = []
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
    spare_names = {name for cells in groups.values() for name in cells}
    say(f"{design}: {len(spare_names)} cells named {prefix}* in {len(groups)} groups")
    usage = group_usage(layout, macros, groups)
    used_cells = {name for group in usage.values() for name, info in group["cells"].items() if info["used"]}
    say(f"{design}: {'after the ECO' if start else 'release mode (no --start)'}, "
        f"{cells_text(len(used_cells))} used")

    # Compare the spare cells with the start DEF
    if start:
        start_names = {name for name in start["components"] if name.startswith(prefix)}
        for name in sorted(start_names ^ spare_names):
            failures.append(f"{name}: in {'the start DEF' if name in start_names else 'the ECO DEF'} only")
        for name in sorted(start_names & spare_names):
            before, after = start["components"][name], components[name]
            for key in ("master", "location", "orient"):
                if before[key] != after[key]:
                    failures.append(f"{name}: {key} {before[key]} in the start DEF, {after[key]} after the ECO, "
                                    "not a metal-only change")
        start_groups = {group: [name for name in cells if name in start["components"]]
                        for group, cells in groups.items()}
        start_usage = group_usage(start, macros, start_groups)
        start_used = {name for group in start_usage.values() for name, info in group["cells"].items()
                      if info["used"]}
        for name in sorted(start_used):
            say(f"{name}: used already in the start DEF")
        say(f"{design}: {cells_text(len(used_cells - start_used))} newly used since the start DEF")

    # Check each group's mix, places, pins and tie nets
    table = []
    checked_nets = set()
    for group, cells in sorted(groups.items(), key=lambda item: (len(item[0]), item[0])):
        label = f"{prefix}{group}"
        cell_usage = usage[group]["cells"]

        # Count every cell in the mix, because a metal-only ECO keeps the masters
        mix = Counter(components[name]["master"] for name in cells)
        if mix != GROUP_MIX:
            extra = mix - GROUP_MIX
            missing = GROUP_MIX - mix
            failures.append(f"{label}: mix differs, extra {dict(extra)}, missing {dict(missing)}")

        for name in cells:
            if name in used_cells and start:
                continue
            if components[name]["status"] != "FIXED" or components[name]["location"] is None:
                failures.append(f"{name}: {components[name]['status']}, not FIRM or FIXED")

        # Judge the pins of the cells, a used cell as logic only after an ECO
        for name, info in sorted(cell_usage.items()):
            if not info["used"]:
                continue
            if start:
                check_used_cell(layout, macros, name, info, failures, notes, checked_nets)
                continue
            for pin, net in sorted(info["inputs"].items()):
                if pin not in info["tied"]:
                    failures.append(f"{name}/{pin}: on {net or 'no net'}, not on a tie net of {label}")
            for pin, net in sorted(info["outputs"].items()):
                if net is not None:
                    failures.append(f"{name}/{pin}: output connected to {net}")

        # Check the loads of the tie nets
        for (tie, pin), net in sorted(usage[group]["ties"].items()):
            if net is None and not start:
                failures.append(f"{tie}/{pin}: tie output on no net")
                continue
            loads = [terminal for terminal in layout["terminals_of"].get(net, []) if terminal != (tie, pin)]
            if len(loads) > MAX_TIE_LOADS:
                failures.append(f"{net}: {len(loads)} loads, over the fanout limit of {MAX_TIE_LOADS}")
            for component, load_pin in loads:
                if component not in cells:
                    failures.append(f"{net}: reaches {component}/{load_pin} outside the group")
            if loads:
                continue
            where = net or f"{tie}/{pin} (on no net)"
            if not start:
                failures.append(f"{where}: tie net with no load")
                continue
            start_net = start["net_of"].get((tie, pin))
            former = [terminal for terminal in start["terminals_of"].get(start_net, []) if terminal != (tie, pin)]
            still_spare = [f"{component}/{load_pin}" for component, load_pin in former
                           if component not in used_cells]
            if not former:
                failures.append(f"{where}: tie net with no load, and none in the start DEF either")
            elif still_spare:
                failures.append(f"{where}: no load left, but former loads {' '.join(still_spare)} are not used cells")
            else:
                notes.append(f"{where}: no load left, its {len(former)} former loads are used cells")

        placed = [name for name in cells if components[name]["location"] is not None]
        if placed:
            boxes = [box(name) for name in placed]
            x0 = min(item[0] for item in boxes)
            y0 = min(item[1] for item in boxes)
            x1 = max(item[2] for item in boxes)
            y1 = max(item[3] for item in boxes)
            rows = len({item[1] for item in boxes})
            used = [name for name in cells if name in used_cells]
            left = [name for name in cells if name in cell_usage and name not in used_cells]
            table.append((label, cells, used, left, x0, y0, x1, y1, rows))

    # Print the groups with their used and left cells
    def kinds(label, names):
        return " ".join(name[len(label) + 1:] for name in names) or "-"

    width = max([len(kinds(row[0], row[2])) for row in table] + [4])
    print(f"{'group':12s}{'cells':>6s}{'x0 um':>11s}{'y0 um':>11s}{'x1 um':>11s}{'y1 um':>11s}{'rows':>6s}  "
          f"{'used':{width}s}  left")
    for label, cells, used, left, x0, y0, x1, y1, rows in table:
        print(f"{label:12s}{len(cells):6d}{x0:11.2f}{y0:11.2f}{x1:11.2f}{y1:11.2f}{rows:6d}  "
              f"{kinds(label, used):{width}s}  {kinds(label, left)}")

    # Total the used and left cells by type
    print(f"{'cell type':20s}{'used':>6s}{'left':>6s}")
    totals = {}
    for group in usage.values():
        for name, info in group["cells"].items():
            totals.setdefault(components[name]["master"], [0, 0])[0 if info["used"] else 1] += 1
    for master, (used, left) in sorted(totals.items()):
        print(f"{master:20s}{used:6d}{left:6d}")
    print(f"{'total':20s}{sum(item[0] for item in totals.values()):6d}{sum(item[1] for item in totals.values()):6d}")
    used_flops = sorted(name for name in used_cells if components[name]["master"] == FLOP)
    flops = sum(totals.get(FLOP, [0, 0]))
    if used_flops:
        say(f"{design}: {len(used_flops)} of {flops} spare flops used: {' '.join(used_flops)}")
    else:
        say(f"{design}: no spare flop used, {flops} left")

    # Sum the spare and logic areas, a used cell counting as logic
    left_names = spare_names - used_cells
    logic = sorted(used_cells)
    for name, component in components.items():
        macro = macros[component["master"]]
        if name in spare_names or component["location"] is None or not macro["class"].startswith("CORE"):
            continue
        if macro["class"] == "CORE SPACER" or re.search(r"fill|decap", component["master"]):
            continue
        logic.append(name)
    spare_area = sum(area(name) for name in left_names)
    logic_area = sum(area(name) for name in logic)
    if logic_area <= 0:
        raise LayoutError(f"{design}: no placed logic cell")
    say(f"{design}: {len(groups)} groups, {len(left_names)} spare cells left, {spare_area:.1f} um2, "
        f"{100 * spare_area / logic_area:.2f} % of {logic_area:.1f} um2 in {len(logic)} placed logic cells")

    # Bound the strip east of the easternmost block, whose tie cells are listed and not held to the reach
    listed_from = None
    if listed_reason is not None:
        blocks = [name for name, component in components.items()
                  if macros[component["master"]]["class"].startswith("BLOCK") and component["location"] is not None]
        if not blocks:
            raise LayoutError(f"{design}: no placed block to bound the strip of listed tie cells")
        east = max(blocks, key=lambda name: box(name)[2])
        listed_from = box(east)[2]
        listed_block = east
        say(f"{design}: tie cells east of {east} (x {listed_from:.2f} um) are listed, not held to the reach")

    # Find the distance of every logic cell to the nearest group with a cell left
    live = [row for row in table if row[3]]
    centres = [((x0 + x1) / 2, (y0 + y1) / 2, label) for label, cells, used, left, x0, y0, x1, y1, rows in live]
    if centres:
        worst = (-1.0, "", "")
        far = []
        listed = []
        for name in logic:
            x0, y0, x1, y1 = box(name)
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            distance, label = min((math.hypot(x - cx, y - cy), label) for cx, cy, label in centres)
            master = components[name]["master"]
            if listed_from is not None and x0 >= listed_from and master.startswith("sg13g2_tie"):
                load_pins = [(component, pin) for output in signal_pins(macros[master], "OUTPUT")
                             for component, pin in layout["terminals_of"].get(layout["net_of"].get((name, output)), [])
                             if component != name]
                loads = [f"{component}/{pin}" for component, pin in load_pins]
                # A tie that drives anything but the block's own pins is held to the reach like any cell.
                if not load_pins or any(component != listed_block for component, pin in load_pins):
                    if distance > worst[0]:
                        worst = (distance, name, label)
                    if max_distance is not None and distance > max_distance:
                        far.append((distance, name, master, x0, y0, label))
                    continue
                listed.append((distance, f"{name} ({master} at {x0:.2f} {y0:.2f} um) {distance:.1f} um from {label}, "
                                         f"driving {' '.join(loads) or 'nothing'}"))
                continue
            if distance > worst[0]:
                worst = (distance, name, label)
            if max_distance is not None and distance > max_distance:
                far.append((distance, name, master, x0, y0, label))
        for distance, item in sorted(listed, reverse=True):
            say(f"listed: {item}: {listed_reason}")
        if listed_from is not None:
            say(f"{design}: {cells_text(len(listed))} listed east of x {listed_from:.2f} um")
        distance, name, label = worst
        if name:
            x0, y0, x1, y1 = box(name)
            say(f"{design}: largest distance to a group centre {distance:.1f} um, from {name} "
                f"({components[name]['master']} at {x0:.2f} {y0:.2f} um) to {label}")
        if max_distance is not None:
            say(f"{design}: {cells_text(len(far))} farther than {max_distance:g} um from every group")
        for distance, name, master, x0, y0, label in sorted(far, reverse=True):
            failures.append(f"{name} ({master} at {x0:.2f} {y0:.2f} um): {distance:.1f} um from the nearest group "
                            f"{label}, over {max_distance:g} um")

    if len(live) < min_groups:
        failures.append(f"{len(live)} groups with spare cells left, fewer than the {min_groups} asked for")
    return design, len(live), len(used_cells), len(left_names), failures, notes


def main():
    parser = argparse.ArgumentParser(description="List and check the spare cell groups of a DEF")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell or block LEF")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--min-groups", type=int, default=0)
    parser.add_argument("--start", metavar="START.def",
                        help="DEF before a metal-only ECO; judges the DEF as that ECO's result")
    parser.add_argument("--max-distance", type=float, metavar="UM",
                        help="fail if a logic cell is farther than this from every group")
    parser.add_argument("--list-ties-east-of-blocks", metavar="REASON", dest="listed_reason",
                        help="list, with this reason, the tie cells east of the easternmost block instead of "
                             "holding them to --max-distance")
    arguments = parser.parse_args()
    try:
        design, groups, used, left, failures, notes = check(
            arguments.def_file, arguments.lef, arguments.prefix, arguments.min_groups,
            arguments.start, arguments.max_distance, arguments.listed_reason)
    except (LayoutError, OSError, ValueError, TypeError, IndexError, KeyError) as error:
        print(f"FAIL spare_cells: {error}")
        return 1
    for note in notes[:50]:
        say(f"note: {note}")
    for failure in failures[:50]:
        say(failure)
    if failures:
        faults = "1 fault" if len(failures) == 1 else f"{len(failures)} faults"
        print(f"FAIL spare_cells_{design}: {faults} in {groups} groups")
        return 1
    if arguments.start:
        print(f"PASS spare_cells_{design}: after the ECO {cells_text(used)} used, {left} left in {groups} groups, "
              f"each left cell tied low and fixed")
    else:
        print(f"PASS spare_cells_{design}: {groups} groups of {sum(GROUP_MIX.values())} cells "
              f"({left} cells), each tied low and fixed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
