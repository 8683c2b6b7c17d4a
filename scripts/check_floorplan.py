#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import fnmatch
import os
import re
import sys
import tomllib
from pathlib import Path
from types import SimpleNamespace

REPOSITORY = Path(__file__).resolve().parent.parent
TILE = "kieserite_tile"
SRAM = "RM_IHPSG13_1P_256x32_c2_bm_bist"
SUPPLY = ("POWER", "GROUND")

# Targets and planned counts
UTILIZATION_LIMIT = {"tile": 66.0, "top": 62.0}
SIGNAL_TOP_LAYER = {"tile": "Metal4", "top": "Metal5"}
SUPPLY_TOP_LAYER = {"tile": "Metal5"}
BLOCK_COUNT = {"tile": {}, "top": {"tile": 6, "sram": 12}}

# Levels whose plan departs from release 1.4's top, named by their limits file
# The two-page top has twenty SRAMs, two of them single with their pins toward the
# core's south edge, and holds its west region to the top's utilization limit.
LEVEL_PLANS = {"kieserite_16k": {"sram": 20, "singles": 2, "west_limit": 62.0}}
SINGLE_CHANNEL_MIN = 40.0
CHANNEL_LIMIT = 20.0
OWN_CHAINS = {"tile": [0, 1, 2, 3], "top": [4, 5, 6]}
TILE_CHAINS = [0, 1, 2, 3]

# Tile pin groups by edge, and the east and west buses that meet at the next tile
TILE_EDGES = {
    "west": ["mesh_w_in", "mesh_w_out", "lsu_req_w_out", "lsu_rsp_w_in", "cfg_w_in", "scan_in", "scan_ret_w_out"],
    "east": ["mesh_e_in", "mesh_e_out", "lsu_req_e_in", "lsu_rsp_e_out", "cfg_e_out", "scan_out", "scan_ret_e_in"],
    "south": ["clk", "rst_n", "scan_en", "test_mode"],
}
TILE_PAIRS = [("mesh_e_out", "mesh_w_in"), ("mesh_e_in", "mesh_w_out"), ("lsu_req_e_in", "lsu_req_w_out"),
              ("lsu_rsp_e_out", "lsu_rsp_w_in"), ("cfg_e_out", "cfg_w_in"), ("scan_out", "scan_in"),
              ("scan_ret_e_in", "scan_ret_w_out")]
TOP_WEST_THIRD = ["s_axis_*", "m_axis_*", "irq_done", "fabric_clk", "fabric_rst_n", "scan_*", "test_mode"]
TOP_SOUTH = ["clk", "rst_n"]
OUTLINE_FIGURES = ("die_area_um2", "die_height_um")


def say(text):
    print(f"check_floorplan: {text}", flush=True)


def bus(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match[1], int(match[2])) if match else (name, None)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def bounds(points):
    xs, ys = [point[0] for point in points], [point[1] for point in points]
    return (min(xs), min(ys), max(xs), max(ys))


# Edges of an outline that a box touches, within one database unit
def edges(box, outline):
    return {edge for edge, touch in (("west", box[0] <= outline[0] + 1), ("south", box[1] <= outline[1] + 1),
                                     ("east", box[2] >= outline[2] - 1), ("north", box[3] >= outline[3] - 1)) if touch}


# Read a LEF: routing layer order, vias, sites and macros
def read_lef(path, library):
    stack, macro, pin = [], None, None
    for raw in Path(path).read_text(errors="replace").splitlines():
        words = raw.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        key, where = words[0].upper(), stack[-1][0] if stack else ""
        if key == "END":
            if len(words) == 1 or (stack and words[1] == stack[-1][1]):
                kind, name = stack.pop() if stack else ("", "")
                if kind == "MACRO":
                    library["macros"][name] = macro
        elif where == "PORT":
            if key == "LAYER":
                layer = words[1]
            elif key in ("RECT", "POLYGON"):
                numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                pin["shapes"].append((layer, bounds(list(zip(numbers[0::2], numbers[1::2])))))
        elif where == "PIN":
            if key in ("DIRECTION", "USE"):
                pin[key.lower()] = words[1].upper()
            elif key == "PORT":
                stack.append(("PORT", ""))
        elif where == "MACRO":
            if key == "CLASS":
                macro.kind = " ".join(words[1:-1]).upper()
            elif key == "SIZE":
                macro.width, macro.height = float(words[1]), float(words[3])
            elif key == "PIN":
                pin = macro.pins.setdefault(words[1], {"direction": "", "use": "SIGNAL", "shapes": []})
                stack.append(("PIN", words[1]))
            elif key == "OBS":
                stack.append(("OBS", ""))
        elif where == "SITE" and key == "SIZE":
            library["sites"][stack[-1][1]] = (float(words[1]), float(words[3]))
        elif where == "LAYER" and key == "TYPE" and words[1].upper() == "ROUTING":
            library["layers"].append(stack[-1][1])
        elif where == "VIA" and key == "LAYER":
            library["vias"].setdefault(stack[-1][1], set()).add(words[1])
        elif not stack and ";" not in words:
            stack.append((key, words[1] if len(words) > 1 else key))
            if key == "MACRO":
                macro = SimpleNamespace(name=words[1], kind="", width=0.0, height=0.0, pins={})


# Split a DEF section into statements of words, all of them or none
def def_section(text, name, required=True):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\s*$", text, re.M | re.S)
    if not match:
        if required:
            raise ValueError(f"DEF has no {name} section")
        return []
    statements = [words for words in (part.split() for part in match[2].split(";")) if words]
    if len(statements) != int(match[1]) or any(words[0] != "-" for words in statements):
        raise ValueError(f"DEF {name}: {len(statements)} entries parsed, {match[1]} declared")
    return statements


def read_def(path, library):
    text = Path(path).read_text(errors="replace")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise ValueError("DEF has no UNITS or DIEAREA")
    design = SimpleNamespace(scale=int(units[1]), die=tuple(int(value) for value in die.groups()), rows=[],
                             components={}, pins={}, nets={}, net_of={}, blockages=[], wires={}, supply=set())

    # Rows
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, columns, lines, step_x, step_y = (int(value) for value in match.groups()[1:])
        width, height = (round(value * design.scale) for value in library["sites"][match[1]])
        design.rows.append((x, y, x + (columns - 1) * step_x + width, y + (lines - 1) * step_y + height))
    if not design.rows:
        raise ValueError("DEF has no ROW")

    # Components
    for words in def_section(text, "COMPONENTS"):
        status = next((word for word in words if word in ("PLACED", "FIXED", "COVER")), None)
        place = words.index(status) if status else None
        design.components[words[1].replace("\\", "")] = SimpleNamespace(
            master=words[2], x=int(words[place + 2]) if status else None,
            y=int(words[place + 3]) if status else None, orient=words[place + 5] if status else None)

    # Pins, with every shape turned by the pin's orientation and moved to its place
    turn = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
            "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y)}
    for words in def_section(text, "PINS"):
        pin, pending = {"net": "", "direction": "", "use": "SIGNAL", "shapes": []}, []
        for index, word in enumerate(words):
            if word in ("NET", "DIRECTION", "USE", "LAYER") and words[index - 1] == "+":
                if word == "LAYER":
                    numbers = [int(value) for value in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", value)]
                    pending.append((words[index + 1], numbers[:4]))
                else:
                    pin[word.lower()] = words[index + 1].replace("\\", "")
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                for layer, (x1, y1, x2, y2) in pending:
                    corners = [turn[orient](x1, y1), turn[orient](x2, y2)]
                    pin["shapes"].append((layer, bounds([(x + dx, y + dy) for dx, dy in corners])))
                pending = []
        design.pins[words[1]] = pin

    # Nets, with their connections before the first "+" and the layers of their wires after it
    metals = set(library["layers"])
    vias = {name: layers & metals for name, layers in library["vias"].items()}
    vias.update({words[1]: set(words) & metals for words in def_section(text, "VIAS", required=False)})
    for section in ("NETS", "SPECIALNETS"):
        for words in def_section(text, section, required=(section == "NETS")):
            name, end = words[1].replace("\\", ""), words.index("+") if "+" in words else len(words)
            layers = set().union(*(vias.get(word, {word} & metals) for word in words[end:]))
            if section == "SPECIALNETS" or ("USE" in words and words[words.index("USE") + 1] in SUPPLY):
                design.supply |= layers
                continue
            design.wires[name] = layers
            design.nets[name] = [(words[index + 1].replace("\\", ""), words[index + 2])
                                 for index in range(2, end) if words[index] == "("]
            design.net_of.update({pin: name for pin in design.nets[name]})
    design.routed = bool(re.search(r"^\s+\+ ROUTED ", text.split("\nNETS ", 1)[-1], re.M))

    # Placement blockages
    for words in def_section(text, "BLOCKAGES", required=False):
        if words[1] == "PLACEMENT" and "SOFT" not in words and "PARTIAL" not in words:
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            design.blockages += [tuple(numbers[index:index + 4]) for index in range(0, len(numbers) - 3, 4)]
    return design


class Layout:
    def __init__(self, level, design, library, flow, plan=None):
        self.level, self.design, self.library, self.flow, self.scale = level, design, library, flow, design.scale
        self.plan = plan or {}
        unknown = sorted({item.master for item in design.components.values()} - set(library["macros"]))
        if unknown:
            raise ValueError(f"{len(unknown)} masters not in the LEFs, for example {unknown[0]}")
        kinds = {name: library["macros"][item.master].kind for name, item in design.components.items()}
        self.blocks = sorted(name for name, kind in kinds.items() if kind.startswith("BLOCK"))
        self.cells = [name for name, kind in kinds.items() if kind.startswith("CORE")]

    def master(self, name):
        return self.library["macros"][self.design.components[name].master]

    def box(self, name):
        item, master = self.design.components[name], self.master(name)
        if item.x is None:
            raise ValueError(f"{name} is not placed")
        width, height = round(master.width * self.scale), round(master.height * self.scale)
        if item.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (item.x, item.y, item.x + width, item.y + height)

    # Place a point of a block's LEF view in the design
    def place_point(self, name, x, y):
        item, master = self.design.components[name], self.master(name)
        width, height, x, y = (value * self.scale for value in (master.width, master.height, x, y))
        x, y = {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y)}[item.orient]
        return item.x + x, item.y + y

    def um(self, value):
        return value / self.scale


def clip(box, bound):
    return (max(box[0], bound[0]), max(box[1], bound[1]), min(box[2], bound[2]), min(box[3], bound[3]))


def size(box):
    return max(0, box[2] - box[0]) * max(0, box[3] - box[1])


# Count the row area that cells may use inside a bound: rows are already cut around
# the blocks, and rows under a placement blockage are taken out
def free_rows(layout, bound):
    row_area = 0.0
    for row in layout.design.rows:
        row = clip(row, bound)
        area = size(row) - sum(size(clip(row, blockage)) for blockage in layout.design.blockages)
        row_area += max(0.0, area) / layout.scale ** 2
    if row_area <= 0:
        raise ValueError("no free row area")
    return row_area


# Share of the top's rows west of tile 0, where the SRAMs and nearly all of the top's logic stand
# Cells that cross the bound count with the part of them west of it.
def west_region(layout, cells):
    tile = layout.design.components.get("u_tile_0")
    if tile is None or tile.master != TILE:
        raise ValueError("no u_tile_0 to bound the west region")
    die = layout.design.die
    bound = (die[0], die[1], layout.box("u_tile_0")[0], die[3])
    parts = [size(clip(layout.box(name), bound)) for name in cells]
    cell_area = sum(parts) / layout.scale ** 2
    row_area = free_rows(layout, bound)
    utilization, limit = 100.0 * cell_area / row_area, layout.plan.get("west_limit")
    text = (f"west region {utilization:.1f} % ({cell_area:.0f} um2 in {sum(part > 0 for part in parts)} cells "
            f"over {row_area:.0f} um2 of free rows west of x {layout.um(bound[2]):.2f} um), ")
    text += f"limit {limit:.0f} %" if limit else "not held to the limit"
    return limit is None or utilization <= limit, text


# 1. Utilization over the core less the blocks
def check_utilization(layout):
    cells = [name for name in layout.cells if "SPACER" not in layout.master(name).kind]
    if not cells:
        raise ValueError("no standard cells found")
    cell_area = sum(layout.master(name).width * layout.master(name).height for name in cells)
    row_area = free_rows(layout, layout.design.die)
    utilization, limit = 100.0 * cell_area / row_area, UTILIZATION_LIMIT[layout.level]
    text = (f"{utilization:.1f} % ({cell_area:.0f} um2 in {len(cells)} cells over "
            f"{row_area:.0f} um2 of free rows), limit {limit:.0f} %")
    west_good = True
    if layout.level == "top":
        west_good, west_text = west_region(layout, cells)
        text += f"; {west_text}"
    return utilization <= limit and west_good, text


# Sort the blocks into tiles and SRAMs, and hold them to the planned counts
def find_blocks(layout):
    groups = {"tile": [], "sram": []}
    for name in layout.blocks:
        groups["tile" if layout.master(name).name == TILE else "sram"].append(name)
    found = {kind: len(names) for kind, names in groups.items() if names}
    planned = dict(BLOCK_COUNT[layout.level])
    if "sram" in planned and "sram" in layout.plan:
        planned["sram"] = layout.plan["sram"]
    if found != planned:
        raise ValueError(f"found blocks {found or 'none'}, planned {planned or 'none'}")
    return groups


# 2. Keep-outs around every block
def check_keepouts(layout):
    find_blocks(layout)
    if not layout.blocks:
        return True, f"no blocks in the {layout.level} (none planned), {len(layout.cells)} cells"
    script = (layout.flow / layout.level / "floorplan.tcl").read_text()
    match = re.search(r"^\s*set halo ([\d.]+)", script, re.M)
    if not match or "cut_rows -halo_width_x $halo -halo_width_y $halo" not in script:
        raise ValueError("floorplan.tcl sets no halo for cut_rows")
    halo = round(float(match[1]) * layout.scale)
    zones = {}
    for name in layout.blocks:
        box = layout.box(name)
        zones[name] = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)

    # Count rows inside a halo that no placement blockage covers
    open_rows = 0
    for zone in zones.values():
        for row in (row for row in layout.design.rows if overlap(row, zone)):
            part = (max(row[0], zone[0]), max(row[1], zone[1]), min(row[2], zone[2]), min(row[3], zone[3]))
            open_rows += not any(blockage[0] <= part[0] and blockage[1] <= part[1] and blockage[2] >= part[2]
                                 and blockage[3] >= part[3] for blockage in layout.design.blockages)

    # Find cells inside a block or its halo
    intruders = [(cell, name) for cell, box in ((cell, layout.box(cell)) for cell in layout.cells)
                 for name, zone in zones.items() if overlap(box, zone)]
    text = (f"{len(layout.blocks)} blocks with {layout.um(halo):.1f} um halos, {open_rows} rows left in a halo, "
            f"{len(intruders)} cells in a block or halo")
    if intruders:
        text += f" (first: {intruders[0][0]} in {intruders[0][1]})"
    return open_rows == 0 and not intruders, text


def planned_edge(level, base):
    if level == "tile":
        return next((edge for edge, groups in TILE_EDGES.items() if base in groups), None)
    if any(fnmatch.fnmatchcase(base, pattern) for pattern in TOP_WEST_THIRD):
        return "west third"
    return "south" if base in TOP_SOUTH else None


# 3. Pin sides and offsets
def check_pins(layout):
    die = layout.design.die
    signal = {name: pin["shapes"][0][1] if pin["shapes"] else None
              for name, pin in layout.design.pins.items() if pin["use"] not in SUPPLY}
    unplaced = sorted(name for name, box in signal.items() if box is None)
    if not signal or unplaced:
        raise ValueError(f"{len(signal)} signal pins, {len(unplaced)} unplaced {unplaced[:3]}")
    third = die[0] + (die[2] - die[0]) / 3
    ungrouped, wrong = [], []
    for name, box in signal.items():
        edge = planned_edge(layout.level, bus(name)[0])
        if edge is None:
            ungrouped.append(name)
        elif edge == "west third":
            if "south" not in edges(box, die) or box[0] + box[2] > 2 * third:
                wrong.append(name)
        elif edge not in edges(box, die):
            wrong.append(name)
    text = f"{len(signal) - len(ungrouped)} pins, {len(wrong)} off their edge"
    if layout.level == "top":
        text += f" (west third ends at x {layout.um(third):.1f} um)"

    # Match the offset of each east bit with the west bit that meets it at the next tile
    pairs, misaligned = 0, []
    for east, west in TILE_PAIRS if layout.level == "tile" else []:
        east_bits = {bus(name)[1]: signal[name] for name in signal if bus(name)[0] == east}
        west_bits = {bus(name)[1]: signal[name] for name in signal if bus(name)[0] == west}
        if not east_bits or not west_bits:
            raise ValueError(f"no pins of {east} or {west}")
        for index in sorted(set(east_bits) & set(west_bits)):
            pairs += 1
            if east_bits[index][1] + east_bits[index][3] != west_bits[index][1] + west_bits[index][3]:
                misaligned.append(f"{east}[{index}]/{west}[{index}]")
    if layout.level == "tile":
        text += f", {pairs} east-west pairs with {len(misaligned)} offset mismatches"
    for label, names in (("in no group", ungrouped), ("off their edge", wrong), ("misaligned", misaligned)):
        if names:
            text += f"; {label}: {', '.join(sorted(names)[:3])}"
    return not (ungrouped or wrong or misaligned), text


# Edge of a block that holds most of its signal pins, after its orientation
def pin_edge(layout, name):
    master, box, counts = layout.master(name), layout.box(name), {}
    for pin in (pin for pin in master.pins.values() if pin["use"] not in SUPPLY and pin["shapes"]):
        shape = pin["shapes"][0][1]
        placed = bounds([layout.place_point(name, *shape[:2]), layout.place_point(name, *shape[2:])])
        for edge in edges(placed, box):
            counts[edge] = counts.get(edge, 0) + 1
    if not counts:
        raise ValueError(f"{master.name} has no signal pin shapes")
    return max(counts, key=counts.get)


# 4. Tile row and SRAM pairs
def check_blocks(layout):
    groups = find_blocks(layout)
    if layout.level == "tile":
        return True, "no blocks in the tile (none planned)"
    tiles = sorted(groups["tile"], key=lambda name: int(re.search(r"u_tile_(\d+)$", name)[1]))
    faults = [] if tiles == [f"u_tile_{index}" for index in range(len(tiles))] else [f"tile names {tiles}"]
    orients = {layout.design.components[name].orient for name in tiles}
    if len(orients) != 1 or not orients <= {"N", "FS"}:
        faults.append(f"tile orientations {sorted(orients)}")
    boxes = [layout.box(name) for name in tiles]
    if len({box[1] for box in boxes}) != 1:
        faults.append("tiles not in one row")
    channels = [layout.um(right[0] - left[2]) for left, right in zip(boxes, boxes[1:])]
    if not all(0 < channel <= CHANNEL_LIMIT for channel in channels):
        faults.append(f"channels {channels}")

    # Compare the offsets of facing tile pins
    tile_pins, facing = layout.master(tiles[0]).pins, 0
    pin_y = lambda tile, pin: layout.place_point(tile, 0, sum(tile_pins[pin]["shapes"][0][1][1::2]) / 2)[1]
    for left, right in zip(tiles, tiles[1:]):
        for east, west in TILE_PAIRS:
            for pin in tile_pins:
                base, index = bus(pin)
                if base == east and f"{west}[{index}]" in tile_pins:
                    facing += 1
                    if abs(pin_y(left, pin) - pin_y(right, f"{west}[{index}]")) > 1:
                        faults.append(f"{left}/{pin} misses {right}/{west}[{index}]")
    if facing == 0:
        faults.append("no facing tile pins found in the tile LEF")

    # Pair each SRAM with the nearest SRAM in line whose pin edge faces its own
    opposite = {"south": "north", "north": "south", "east": "west", "west": "east"}
    sram_edge = {name: pin_edge(layout, name) for name in groups["sram"]}
    partner, gaps = {}, []
    for name, edge in sram_edge.items():
        box, axis, best = layout.box(name), 0 if edge in ("south", "north") else 1, None
        for other in (other for other in sram_edge if sram_edge[other] == opposite[edge]):
            other_box = layout.box(other)
            gap = {"south": box[1] - other_box[3], "north": other_box[1] - box[3],
                   "west": box[0] - other_box[2], "east": other_box[0] - box[2]}[edge]
            lined_up = box[axis] < other_box[axis + 2] and other_box[axis] < box[axis + 2]
            if lined_up and gap > 0 and (best is None or gap < best[1]):
                best = (other, gap)
        if best:
            partner[name] = best[0]
            gaps.append(layout.um(best[1]))
    unpaired = [name for name in sram_edge if partner.get(partner.get(name)) != name]

    # Let the planned single SRAMs stand alone, each facing the core's south edge over a channel
    singles, single_channels = layout.plan.get("singles", 0), []
    if singles and len(unpaired) == singles:
        core_south = min(row[1] for row in layout.design.rows)
        for name in unpaired:
            channel = layout.um(layout.box(name)[1] - core_south)
            single_channels.append(channel)
            if sram_edge[name] != "south" or channel < SINGLE_CHANNEL_MIN:
                faults.append(f"single SRAM {name} faces {sram_edge[name]} over {channel:.2f} um "
                              f"(planned south, at least {SINGLE_CHANNEL_MIN:.0f} um)")
    elif unpaired or singles:
        faults.append(f"{len(unpaired)} SRAMs without a facing partner, {singles} planned"
                      + (f" ({unpaired[0]})" if unpaired else ""))
    text = (f"{len(tiles)} tiles {'/'.join(sorted(orients))}, channels {min(channels):.2f} to {max(channels):.2f} um "
            f"(limit {CHANNEL_LIMIT:.0f}), {facing} facing tile pins; {len(sram_edge)} SRAMs in "
            f"{(len(sram_edge) - len(unpaired)) // 2} facing pairs, pin channels {min(gaps or [0]):.2f} "
            f"to {max(gaps or [0]):.2f} um")
    if single_channels:
        text += (f", {len(single_channels)} single SRAMs facing the south edge over "
                 f"{min(single_channels):.2f} to {max(single_channels):.2f} um")
    return not faults, text + (f"; {faults[0]}" if faults else "")


# Scan path ends reached from a net through buffers and inverters
# Timing repair moves loads of a flop output behind inverters, SCD pins too, so
# the inversions on the way are counted and an end must see an even number.
def chain_ends(layout, net):
    ends, nets, seen, design = [], [(net, 0)], set(), layout.design
    while nets:
        net, inversions = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in design.nets.get(net, []):
            if instance == "PIN":
                if design.pins[pin]["direction"] == "OUTPUT" and bus(pin)[0] == "scan_out":
                    ends.append(("port", pin, None, inversions))
                continue
            master = layout.master(instance)
            inputs = [name for name, item in master.pins.items() if item["direction"] == "INPUT"]
            outputs = [name for name, item in master.pins.items() if item["direction"] == "OUTPUT"]
            if re.search(r"_(buf|inv|dlygate\w*)_\d+$", master.name) and len(inputs) == 1 and len(outputs) == 1:
                if (instance, outputs[0]) in design.net_of:
                    nets.append((design.net_of[(instance, outputs[0])], inversions + ("_inv_" in master.name)))
            elif pin == "SCD" and "SCE" in master.pins:
                ends.append(("flop", instance, "Q", inversions))
            elif pin == "D" and ("GATE_N" in master.pins or "GATE" in master.pins):
                ends.append(("latch", instance, "Q", inversions))
            elif master.name == TILE and bus(pin)[0] in ("scan_in", "scan_ret_e_in"):
                out = pin.replace("scan_in", "scan_out").replace("scan_ret_e_in", "scan_ret_w_out")
                ends.append(("tile", instance, out, inversions))
    return ends


# 5. Scan chains
SPARE_PREFIX = "spare_"

def check_chains(layout):
    design = layout.design
    # Spare flops have every input tied and stay off the chains
    clocked = [name for name in layout.cells if "CLK" in layout.master(name).pins and "GCLK" not in layout.master(name).pins]
    spares = [name for name in clocked if name.startswith(SPARE_PREFIX)]
    flops = [name for name in clocked if not name.startswith(SPARE_PREFIX)]
    scan = [name for name in flops if "SCD" in layout.master(name).pins]
    if not flops:
        raise ValueError("no flip-flops found")
    if not any((name, "SCD") in design.net_of for name in scan):
        return False, f"chains not stitched ({len(flops)} flops, {len(scan)} scan flops, no SCD connected)"
    chain_of, faults, lengths = {}, [], []
    tile_order = [f"u_tile_{tile}" for tile in list(range(6)) + list(range(5, -1, -1))]
    chains = [(index, True) for index in OWN_CHAINS[layout.level]]
    chains += [(index, False) for index in TILE_CHAINS] if layout.level == "top" else []
    for index, own in chains:
        start = f"scan_in[{index}]"
        net, path = design.pins.get(start, {}).get("net"), []
        if net not in design.nets:
            faults.append(f"chain {index}: {start} missing or unconnected")
            continue

        # Follow the chain from one scan path end to the next
        while net is not None and len(path) <= len(flops) + 20:
            ends = chain_ends(layout, net)
            if len(ends) != 1:
                faults.append(f"chain {index}: {len(ends)} scan paths after {path[-1][1] if path else start}")
                break
            kind, name, out, inversions = ends[0]
            path.append((kind, name))
            if inversions % 2:
                faults.append(f"chain {index}: scan data inverted on the way to {name}")
            if kind == "port":
                break
            if kind == "flop" and name in chain_of:
                faults.append(f"{name} on chains {chain_of[name]} and {index}")
            if kind == "flop":
                chain_of[name] = index
            net = design.net_of.get((name, out))
            if net is None:
                faults.append(f"chain {index}: {name} {out} unconnected")

        # Check how the chain ends
        kinds = [kind for kind, name in path]
        if not path or path[-1] != ("port", f"scan_out[{index}]"):
            faults.append(f"chain {index} does not end at scan_out[{index}]")
        elif own and (kinds.count("latch") != 1 or kinds[-2] != "latch"):
            faults.append(f"chain {index} has {kinds.count('latch')} lockup latches before its scan_out")
        elif not own and [name for kind, name in path if kind == "tile"] != tile_order:
            faults.append(f"chain {index} does not run east through the six tiles and back")
        lengths.append(f"{index}:{kinds.count('flop')}" if own else f"{index}:{kinds.count('tile')} tile crossings")
    if len(chain_of) < len(flops):
        faults.append(f"{len(flops) - len(chain_of)} flops on no chain")
    text = (f"{len(flops)} flops, {len(scan)} scan flops, {len(chain_of)} on chains ({', '.join(lengths)}), "
            f"{len(spares)} spare flops off the chains")
    return not faults, text + (f"; {len(faults)} faults, first: {faults[0]}" if faults else "")


# 6. Routing layers in the flow and in the DEF
def check_layers(layout):
    limit, rank = SIGNAL_TOP_LAYER[layout.level], {layer: position for position, layer in enumerate(layout.library["layers"])}
    settings = []
    for path in sorted((layout.flow / layout.level).glob("*.tcl")):
        for line in path.read_text().replace("\\\n", " ").splitlines():
            line = line.split("#")[0]
            if "set_routing_layers" in line:
                settings += [(path.name, high) for low, high in re.findall(r"-(?:signal|clock) (\S+)-(\S+)", line)]
            settings += [(path.name, high) for high in re.findall(r"-top_routing_layer (\S+)", line)]
    if not settings:
        raise ValueError(f"no routing layer settings in {layout.flow / layout.level}")
    faults = [f"{name} sets {high}" for name, high in settings if rank.get(high, 99) > rank[limit]]
    pins = {shape[0] for pin in layout.design.pins.values() if pin["use"] not in SUPPLY for shape in pin["shapes"]}
    faults += [f"pin on {layer}" for layer in pins if rank.get(layer, 99) > rank[limit]]
    highest = max((high for name, high in settings), key=lambda layer: rank.get(layer, 99))
    text = f"{len(settings)} settings up to {highest} (limit {limit}), pins on {'/'.join(sorted(pins))}"

    # Check the signal wires of a routed DEF
    if layout.design.routed:
        wires = set().union(*layout.design.wires.values())
        if not wires:
            raise ValueError("DEF holds routing but no signal wire was parsed")
        high = [net for net, found in layout.design.wires.items() if any(rank[layer] > rank[limit] for layer in found)]
        faults += [f"{len(high)} signal nets above {limit}, first {high[0]}"] if high else []
        text += f", signal wires on {'/'.join(sorted(wires, key=rank.get))} ({len(high)} nets above {limit})"
    else:
        text += ", no signal routing in this DEF, wires not checked"

    # Check the supply layers of the tile, whose straps the top's grid crosses
    if layout.level in SUPPLY_TOP_LAYER:
        supply, top = layout.design.supply, SUPPLY_TOP_LAYER[layout.level]
        if not supply:
            raise ValueError("no supply wiring found")
        faults += [f"supply on {layer}" for layer in supply if rank[layer] > rank[top]]
        text += f", supply on {'/'.join(sorted(supply, key=rank.get))} (limit {top})"
    return not faults, text + (f"; {faults[0]}" if faults else "")


# Outline goals of a level's limits, each with a max, a min or both
def read_goals(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    goals = [goal for goal in limits.get("goal", []) if goal.get("figure") in OUTLINE_FIGURES]
    if not goals:
        raise ValueError(f"{path} has no {' or '.join(OUTLINE_FIGURES)} goal")
    for goal in goals:
        values = [goal[key] for key in ("min", "max") if key in goal]
        if not values or not all(type(value) in (int, float) for value in values):
            raise ValueError(f"{path}: goal {goal['figure']} has no numeric min or max")
    return goals


# 7. Die outline against a goal of the limits
def check_goal(layout, goal):
    die = layout.design.die
    width, height = layout.um(die[2] - die[0]), layout.um(die[3] - die[1])
    if goal["figure"] == "die_area_um2":
        value, text = width * height, f"{width * height:.0f} um2"
    else:
        value, text = height, f"{height:.2f} um"
    bound = ", ".join(f"{key} {goal[key]}" for key in ("min", "max") if key in goal)
    good = goal.get("min", value) <= value <= goal.get("max", value)
    return good, f"{text} ({width:.2f} x {height:.2f} um die), {bound}"


CHECKS = [("utilization", check_utilization), ("keep-outs", check_keepouts), ("pin sides", check_pins),
          ("macro placement", check_blocks), ("scan chains", check_chains), ("routing layers", check_layers)]


def main():
    parser = argparse.ArgumentParser(description="Hold a placed or routed DEF and the flow to the floorplan targets")
    parser.add_argument("level", choices=["tile", "top"])
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--tile-lef", type=Path, help="tile abstract, needed for the top")
    parser.add_argument("--lef", type=Path, action="append", default=[], help="further LEF")
    parser.add_argument("--flow", type=Path, default=REPOSITORY / "flow")
    parser.add_argument("--limits", type=Path, help="limits TOML of the level, whose outline goals are checked")
    try:
        arguments = parser.parse_args()
    except SystemExit as stop:
        sys.exit(1 if stop.code else 0)

    # Read the kit, SRAM and tile views and the DEF
    kit = Path(os.environ.get("FLOW_HOME", "")) / "platforms/ihp-sg13g2/lef"
    lefs = [kit / "sg13g2_tech.lef", kit / "sg13g2_stdcell.lef"] + arguments.lef
    if arguments.level == "top":
        sram = Path(os.environ.get("PDK_ROOT", "")) / f"ihp-sg13g2/libs.ref/sg13g2_sram/lef/{SRAM}.lef"
        lefs += [sram, arguments.tile_lef or Path("(no --tile-lef given)")]
    library = {"layers": [], "vias": {}, "sites": {}, "macros": {}}
    try:
        for path in lefs + [arguments.def_file]:
            if not path.is_file():
                raise ValueError(f"{path} not found")
        for path in lefs:
            say(f"reading {path}")
            read_lef(path, library)
        say(f"read {len(library['macros'])} macros, {len(library['layers'])} routing layers")
        say(f"reading {arguments.def_file}")
        level_name = arguments.limits.name.split(".")[0] if arguments.limits else None
        plan = LEVEL_PLANS.get(level_name) if arguments.level == "top" else None
        if plan:
            say(f"plan of {level_name}: {plan}")
        layout = Layout(arguments.level, read_def(arguments.def_file, library), library, arguments.flow, plan)
        design = layout.design
        say(f"read {len(design.components)} components, {len(design.pins)} pins, {len(design.nets)} nets, "
            f"{len(design.rows)} rows, {'routed' if design.routed else 'not routed'}")
        checks = list(CHECKS)
        if arguments.limits:
            say(f"reading {arguments.limits}")
            goals = read_goals(arguments.limits)
            checks += [(f"outline {goal['figure']}", lambda layout, goal=goal: check_goal(layout, goal))
                       for goal in goals]
        else:
            say("no --limits given, outline goals not checked")
    except Exception as error:
        print(f"FAIL  reading inputs: {type(error).__name__}: {error}")
        print("check_floorplan: 0 passed, 1 failed")
        sys.exit(1)

    # Run every check, counting one that cannot run as failed
    passed = failed = 0
    for name, check in checks:
        say(f"checking {name}")
        try:
            good, text = check(layout)
        except Exception as error:
            good, text = False, f"could not run: {type(error).__name__}: {error}"
        print(f"{'PASS' if good else 'FAIL'}  {name}: {text}", flush=True)
        passed, failed = passed + good, failed + (not good)
    print(f"check_floorplan: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
