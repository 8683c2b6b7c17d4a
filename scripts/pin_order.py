#!/usr/bin/env python3
"""Pin order of a placed or routed block, by edge, from its DEF"""

import argparse
import re
import sys
from pathlib import Path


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
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        if not name or "+ USE POWER" in entry or "+ USE GROUND" in entry or "+ SPECIAL" in entry:
            continue
        if not (place and layer):
            raise ValueError(f"pin {name[1]} is not placed")
        x, y = int(place[1]), int(place[2])
        distance = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
        edge = min(distance, key=distance.get)
        pins.append((edge, x / scale, y / scale, name[1].replace("\\", ""), layer[1]))
    if len(pins) == 0:
        raise ValueError("no signal pins found")
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("output", type=Path)
    args = parser.parse_args()
    try:
        pins = read_pins(args.def_file.read_text())
    except (OSError, ValueError) as error:
        print(f"pin_order: {error}")
        return 1

    # Order each edge as you walk it: west and east from south to north, south and north from west to east
    lines = [f"# Pin order of {args.def_file.name}, written by scripts/pin_order.py", "# edge index pin layer x_um y_um"]
    for edge in ("west", "east", "south", "north"):
        on_edge = [pin for pin in pins if pin[0] == edge]
        on_edge.sort(key=lambda pin: (pin[2], pin[1]) if edge in ("west", "east") else (pin[1], pin[2]))
        for index, (_, x, y, name, layer) in enumerate(on_edge):
            lines.append(f"{edge} {index} {name} {layer} {x:.3f} {y:.3f}")
        print(f"pin_order: {edge}: {len(on_edge)} pins")
    args.output.write_text("\n".join(lines) + "\n")
    print(f"pin_order: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
