#!/usr/bin/env python3
"""Routes between adjacent tiles"""

import argparse
import sys
from pathlib import Path

from layout_reader import LayoutError, read_def, read_lef_macros, stdcell_lef

TILE = "kieserite_tile"
TILE_COUNT = 6
LENGTH_RATIO = 1.5

# Cells with one signal input pass a link on, so the trace follows them to find buffered links.
TRACE_DEPTH = 8


def tile_boxes(layout, tile_size):
    units = layout["units"]
    boxes = []
    for index in range(TILE_COUNT):
        component = layout["components"].get(f"u_tile_{index}")
        if component is None or component["master"] != TILE or component["location"] is None:
            raise LayoutError(f"no placed u_tile_{index} of {TILE}")
        if component["orient"] not in ("N", "FN", "S", "FS"):
            raise LayoutError(f"u_tile_{index} is rotated ({component['orient']})")
        x, y = (value / units for value in component["location"])
        boxes.append((x, y, x + tile_size[0], y + tile_size[1]))
    return boxes


def channel_length(segments, west_edge, east_edge, units):
    """Total wire length and the part of it between the two tile edges, in um."""
    total = 0.0
    inside = 0.0
    for (x1, y1), (x2, y2), _ in segments:
        x1, y1, x2, y2 = (value / units for value in (x1, y1, x2, y2))
        total += abs(x2 - x1) + abs(y2 - y1)
        low, high = sorted((x1, x2))
        if x1 == x2:
            if west_edge <= x1 <= east_edge:
                inside += abs(y2 - y1)
        else:
            inside += max(0.0, min(high, east_edge) - max(low, west_edge))
    return total, inside


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    repo = Path(__file__).resolve().parent.parent
    parser.add_argument("--def", "--top-def", dest="def_path", type=Path,
                        default=repo / "build" / "kieserite" / "final.def", help="layout of the top")
    parser.add_argument("--tile-lef", type=Path, default=repo / "build" / TILE / f"{TILE}.lef")
    parser.add_argument("--lef", type=Path, help="standard-cell LEF (default: the kit's)")
    args = parser.parse_args()

    try:
        args.lef = args.lef or stdcell_lef()
        macros = read_lef_macros([args.lef, args.tile_lef])
        if TILE not in macros or not macros[TILE]["size"]:
            raise LayoutError(f"{args.tile_lef}: no {TILE} macro with a size")
        print(f"reading {args.def_path}")
        layout = read_def(args.def_path)
        boxes = tile_boxes(layout, macros[TILE]["size"])
    except LayoutError as error:
        print(f"FAIL channel_routes: {error}")
        return 2
    units = layout["units"]
    components = layout["components"]
    tile_of = {f"u_tile_{index}": index for index in range(TILE_COUNT)}

    # Channels from the tile placements
    channels = []
    for index in range(TILE_COUNT - 1):
        west_edge = boxes[index][2]
        east_edge = boxes[index + 1][0]
        channels.append((west_edge, east_edge))
        print(f"  channel u_tile_{index} to u_tile_{index + 1}: x {west_edge:.2f} to {east_edge:.2f} um, "
              f"width {east_edge - west_edge:.2f} um")
    widths = [east - west for west, east in channels]
    if min(widths) <= 0:
        print("FAIL channel_routes: tiles overlap or touch, so no channel is found")
        return 2

    # Index the nets on each instance pin
    net_of = {}
    for name, net in layout["nets"].items():
        for terminal in net["terminals"]:
            net_of[terminal] = name

    def direction(component, pin):
        master = macros.get(components[component]["master"]) if component in components else None
        if master is None or pin not in master["pins"]:
            return ""
        return master["pins"][pin]["direction"]

    # Follow a net forward through single-input cells to the tile inputs that it reaches
    def reached_tiles(net_name, depth, through_cell):
        found = []
        for component, pin in layout["nets"][net_name]["terminals"]:
            if component in tile_of:
                if direction(component, pin) == "INPUT":
                    found.append((component, pin, through_cell))
                continue
            if component == "PIN" or depth == 0 or direction(component, pin) != "INPUT":
                continue
            master = macros.get(components[component]["master"])
            if master is None:
                continue
            signal_pins = {name: info["direction"] for name, info in master["pins"].items() if info["use"] == "SIGNAL"}
            inputs = [name for name, way in signal_pins.items() if way == "INPUT"]
            outputs = [name for name, way in signal_pins.items() if way == "OUTPUT"]
            if len(inputs) == 1 and len(outputs) == 1 and (component, outputs[0]) in net_of:
                found += reached_tiles(net_of[(component, outputs[0])], depth - 1, True)
        return found

    # Judge every link that leaves a tile output
    direct = 0
    worst = (0.0, None)
    long_nets = []
    buffered = []
    for name, net in layout["nets"].items():
        for component, pin in net["terminals"]:
            if component not in tile_of or direction(component, pin) != "OUTPUT":
                continue
            source = tile_of[component]
            for tile, tile_pin, through_cell in reached_tiles(name, TRACE_DEPTH, False):
                sink = tile_of[tile]
                if abs(sink - source) != 1:
                    continue
                if through_cell:
                    buffered.append(f"{component}/{pin} -> {tile}/{tile_pin}")
                    continue
                west_edge, east_edge = channels[min(source, sink)]
                width = east_edge - west_edge
                if not net["segments"]:
                    long_nets.append(f"{name} has no wire")
                    continue
                total, inside = channel_length(net["segments"], west_edge, east_edge, units)
                direct += 1
                ratio = total / width
                if ratio > worst[0]:
                    worst = (ratio, f"{name} ({component}/{pin} -> {tile}/{tile_pin}), "
                                    f"{total:.2f} um routed, {inside:.2f} um inside the channel")
                if ratio > LENGTH_RATIO:
                    long_nets.append(f"{name} {total:.2f} um over a {width:.2f} um channel")

    print(f"  {direct} direct links between adjacent tiles, {len(buffered)} buffered")
    failures = 0
    if direct == 0:
        print("FAIL channel_length: no net connects adjacent tiles")
        return 2
    verdict = "PASS" if not long_nets else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict} channel_length: worst {worst[0]:.3f} x channel width (limit {LENGTH_RATIO}), "
          f"{len(long_nets)} nets over the limit; worst {worst[1]}")
    for line in long_nets[:20]:
        print(f"  {line}")
    verdict = "PASS" if not buffered else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict} channel_buffers: {len(buffered)} links between adjacent tiles pass through a cell")
    for line in buffered[:20]:
        print(f"  {line}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
