"""Abstract LEF against the GDS of the same block"""

import argparse
import sys
from collections import defaultdict
from pathlib import Path

import klayout.db as db


class CheckError(Exception):
    pass


def read_layer_map(path):
    """Pin, label and die-area layers of the kit's stream map."""
    pins, labels, die = {}, {}, None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) != 4 or words[0].startswith("#"):
            continue
        name, kinds, number, datatype = words[0], words[1], int(words[2]), int(words[3])
        if name == "NAME" and kinds.endswith("/PIN"):
            labels[kinds[: -len("/PIN")]] = (number, datatype)
        elif name == "DIEAREA":
            die = (number, datatype)
        elif set(kinds.split(",")) == {"PIN", "LEFPIN"}:
            pins[name] = (number, datatype)
    if die is None or not pins:
        raise CheckError(f"{path} gives no pin or die-area layers")
    return pins, labels, die


def read_lef(path, scale):
    """Name, size and pin rectangles (in database units) of the one macro in a LEF."""
    macro, size, origin, pin, layer = None, None, (0.0, 0.0), None, None
    pins = defaultdict(list)
    in_port = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "MACRO":
            if macro is not None:
                raise CheckError(f"{path}: more than one macro")
            macro = words[1]
        elif keyword == "SIZE" and pin is None:
            size = (float(words[1]), float(words[3]))
        elif keyword == "ORIGIN" and pin is None:
            origin = (float(words[1]), float(words[2]))
        elif keyword == "PIN":
            pin = words[1]
            pins[pin]
        elif keyword == "PORT" and pin is not None:
            in_port = True
        elif keyword == "LAYER" and in_port:
            layer = words[1]
        elif keyword == "RECT" and in_port:
            values = [float(word) for word in words[1:] if word not in ("MASK",)][-4:]
            box = tuple(round(value * scale) for value in values)
            pins[pin].append((layer, db.Box(*box)))
        elif keyword in ("POLYGON", "PATH", "VIA") and in_port:
            raise CheckError(f"{path}:{number}: pin {pin} has a {keyword}, which this check does not read")
        elif keyword == "END" and len(words) > 1:
            if in_port and words[1] == pin:
                raise CheckError(f"{path}:{number}: pin {pin} ends inside a PORT")
            if words[1] == pin:
                pin = None
        elif keyword == "END" and in_port:
            in_port = False
    if macro is None or size is None:
        raise CheckError(f"{path}: no macro with a size")
    if origin != (0.0, 0.0):
        raise CheckError(f"{path}: origin {origin} is not at 0 0")
    return macro, (round(size[0] * scale), round(size[1] * scale)), pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("gds")
    parser.add_argument("--map", required=True, help="layer map of the kit")
    args = parser.parse_args()

    failures = []
    try:
        pin_layers, label_layers, die_layer = read_layer_map(args.map)
        print(f"check_lef_gds: reading {args.gds}")
        layout = db.Layout()
        layout.read(args.gds)
        scale = round(1.0 / layout.dbu)
        macro, size, lef_pins = read_lef(args.lef, scale)
        print(f"check_lef_gds: {macro} in {args.lef}: {len(lef_pins)} pins, {size[0] / scale} x {size[1] / scale} um")
        if not layout.has_cell(macro):
            raise CheckError(f"{args.gds} has no cell {macro}")
        cell = layout.cell(macro)
        if [top.name for top in layout.top_cells()] != [macro]:
            failures.append(f"top cells of the GDS are {[top.name for top in layout.top_cells()]}, not {macro}")
    except (OSError, RuntimeError, ValueError, CheckError) as error:
        print(f"check_lef_gds: FAIL: {error}")
        return 1

    # Compare the die
    die = db.Box()
    die_index = layout.find_layer(*die_layer)
    if die_index is not None:
        for shape in cell.shapes(die_index).each():
            die += shape.bbox()
    if die != db.Box(0, 0, *size):
        failures.append(f"die in GDS {die} differs from the LEF size {db.Box(0, 0, *size)}")
    print(f"check_lef_gds: die {die}")

    # Collect the GDS pin shapes and labels by layer name
    gds_shapes, gds_labels = {}, defaultdict(list)
    for name, layer in pin_layers.items():
        index = layout.find_layer(*layer)
        if index is None:
            continue
        shapes = [shape.bbox() for shape in cell.shapes(index).each() if not shape.is_text()]
        if shapes:
            gds_shapes[name] = shapes
    for name, layer in label_layers.items():
        index = layout.find_layer(*layer)
        if index is None:
            continue
        for shape in cell.shapes(index).each():
            if shape.is_text():
                gds_labels[shape.text_string].append((name, shape.text_pos))

    # Match every LEF pin rectangle with a GDS pin shape, one for one
    unclaimed = {name: list(shapes) for name, shapes in gds_shapes.items()}
    rect_count = 0
    for pin, rects in lef_pins.items():
        if not rects:
            failures.append(f"pin {pin} has no shape in the LEF")
        for layer, box in rects:
            rect_count += 1
            if layer not in pin_layers:
                failures.append(f"pin {pin} is on {layer}, which has no pin layer in the map")
            elif box in unclaimed.get(layer, []):
                unclaimed[layer].remove(box)
            else:
                failures.append(f"pin {pin} has {box} on {layer} in the LEF but not in the GDS")
    for layer, boxes in unclaimed.items():
        for box in boxes:
            failures.append(f"GDS pin shape {box} on {layer} belongs to no LEF pin")
    print(f"check_lef_gds: {rect_count} LEF pin shapes against {sum(map(len, gds_shapes.values()))} in the GDS")

    # Find each pin's name on one of its own shapes
    for pin, rects in lef_pins.items():
        found = [(layer, point) for layer, point in gds_labels.get(pin, [])
                 if any(layer == rect_layer and box.contains(point) for rect_layer, box in rects)]
        if not found:
            failures.append(f"pin {pin} has no label in the GDS on one of its shapes")
    for text in gds_labels:
        if text not in lef_pins:
            failures.append(f"GDS label {text} names no LEF pin")
    print(f"check_lef_gds: {sum(map(len, gds_labels.values()))} GDS labels for {len(lef_pins)} LEF pins")

    for failure in failures[:20]:
        print(f"check_lef_gds: {failure}")
    if failures:
        print(f"check_lef_gds: FAIL: {len(failures)} differences between {args.lef} and {args.gds}")
        return 1
    print(f"check_lef_gds: PASS: {macro} die and {len(lef_pins)} pins agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
