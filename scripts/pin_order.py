#!/usr/bin/env python3
"""Pin order of a placed or routed block, by edge, from its DEF"""

import argparse
import csv
import re
import sys
from pathlib import Path

# Rotate or flip a pin shape's corner by the pin's orientation
ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
WALK = ("west", "east", "south", "north")
COLUMNS = ["edge", "index", "pin", "direction", "layer", "offset_um", "x_um", "y_um", "width_um"]


def read_pins(text):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        raise ValueError("DEF lacks UNITS, DIEAREA or PINS")
    scale = int(units[1])
    left, bottom, right, top = (int(value) for value in die.groups())
    pins = []
    for entry in section[2].split(";\n"):
        name = re.search(r"^\s*- (\S+)", entry)
        if not name or "+ USE POWER" in entry or "+ USE GROUND" in entry or "+ SPECIAL" in entry:
            continue
        name = name[1].replace("\\", "")
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        if not place:
            raise ValueError(f"pin {name} is not placed")
        if len(shapes) != 1 or not direction:
            raise ValueError(f"pin {name} has {len(shapes)} shapes and {'a' if direction else 'no'} direction")

        # Place the shape on the die
        x, y, orient = int(place[1]), int(place[2]), place[3]
        if orient not in ORIENT:
            raise ValueError(f"pin {name} has orientation {orient}")
        layer, *corners = shapes[0]
        first = ORIENT[orient](int(corners[0]), int(corners[1]))
        second = ORIENT[orient](int(corners[2]), int(corners[3]))
        x_low, x_high = sorted((x + first[0], x + second[0]))
        y_low, y_high = sorted((y + first[1], y + second[1]))

        # Find the edge that the shape touches
        gap = {"west": x_low - left, "east": right - x_high, "south": y_low - bottom, "north": top - y_high}
        edge = min(gap, key=gap.get)
        if gap[edge] != 0:
            raise ValueError(f"pin {name} lies {gap[edge] / scale} um inside the {edge} edge")
        center_x, center_y = (x_low + x_high) / 2, (y_low + y_high) / 2
        along_y = edge in ("west", "east")
        pins.append({
            "edge": edge,
            "pin": name,
            "direction": direction[1].lower(),
            "layer": layer,
            "offset_um": ((center_y - bottom) if along_y else (center_x - left)) / scale,
            "x_um": center_x / scale,
            "y_um": center_y / scale,
            "width_um": ((y_high - y_low) if along_y else (x_high - x_low)) / scale,
        })
    if not pins:
        raise ValueError("no signal pins found")
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("output", type=Path, help="CSV table, one signal pin a row")
    args = parser.parse_args()
    try:
        pins = read_pins(args.def_file.read_text())
    except (OSError, ValueError) as error:
        print(f"pin_order: {error}")
        return 1

    # Order each edge as you walk it: west and east from south to north, south and north from west to east
    rows = []
    for edge in WALK:
        on_edge = sorted((pin for pin in pins if pin["edge"] == edge), key=lambda pin: (pin["offset_um"], pin["pin"]))
        for index, pin in enumerate(on_edge):
            rows.append({**pin, "index": index})
        print(f"pin_order: {edge}: {len(on_edge)} pins")
    with args.output.open("w", newline="") as channel:
        writer = csv.DictWriter(channel, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        for row in rows:
            writer.writerow({**row, **{key: f"{row[key]:.3f}" for key in COLUMNS if key.endswith("_um")}})
    print(f"pin_order: wrote {len(rows)} pins to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
