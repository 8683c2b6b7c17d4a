#!/usr/bin/env python3
"""Supply grid current density"""

import argparse
import csv
import hashlib
import json
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

from layout_reader import LayoutError, read_def, read_text, section

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET = 20000

# The solver joins a via to the nearest node on each layer, which can lie up to a rail pitch off the array.
NEAR = 4000
ORDER = ("wire", "pin", "macro", "cell", "join")


def read_tech(path):
    """Layer types and DCCURRENTDENSITY limits, and the fixed vias with their cut counts."""
    layers = {}
    vias = {}
    layer = via = None
    for line in read_text(path).splitlines():
        words = line.partition("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        key = words[0].upper()
        if key == "LAYER" and words[-1] != ";" and via is None:
            layer = words[1]
            layers[layer] = {"type": "", "limit": None, "order": len(layers)}
        elif key == "VIA" and len(words) > 1 and words[-1] != ";":
            via = words[1]
            vias[via] = {"layers": [], "rects": []}
        elif key == "END" and len(words) > 1 and words[1] in (layer, via):
            layer = via = None
        elif via is not None and key == "LAYER":
            vias[via]["layers"].append(words[1])
        elif via is not None and key == "RECT":
            box = [round(float(value) * 1000) for value in words[1:5]]
            vias[via]["rects"].append((vias[via]["layers"][-1], box))
        elif layer is not None and key == "TYPE":
            layers[layer]["type"] = words[1]
        elif layer is not None and key == "DCCURRENTDENSITY":
            # Read only the single-value form, so that a width table stops the check.
            if len(words) != 4 or words[1] != "AVERAGE":
                raise LayoutError(f"{path}: {layer} has a DCCURRENTDENSITY form this check does not read")
            layers[layer]["limit"] = float(words[2])
    return layers, vias


def read_macro_pins(paths):
    """Supply pin rectangles of every macro, in database units of the macro's own frame."""
    macros = {}
    for path in paths:
        name = pin = None
        for line in read_text(path).splitlines():
            words = line.partition("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0, 0), "origin": (0, 0), "class": "", "pins": defaultdict(list)}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = words[1]
            elif words[0] in ("SIZE", "ORIGIN") and pin is None:
                value = (round(float(words[1]) * 1000), round(float(words[-2 if words[0] == "ORIGIN" else 3]) * 1000))
                macros[name][words[0].lower()] = value
            elif words[0] == "PIN":
                pin, layer, supply = words[1], None, False
            elif words[0] == "USE" and pin is not None:
                supply = words[1] in ("POWER", "GROUND")
            elif words[0] == "LAYER" and pin is not None:
                layer = words[1]
            elif words[0] == "RECT" and pin is not None and supply:
                box = [round(float(value) * 1000) for value in words[-5:-1]]
                macros[name]["pins"][pin].append((layer, box))
            elif words[0] == "POLYGON" and pin is not None and supply:
                raise LayoutError(f"{path}: supply pin {name}/{pin} has a polygon")
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros


def orient_point(x, y, orient, width, height):
    return {"N": (x, y), "S": (width - x, height - y), "W": (height - y, x), "E": (y, width - x),
            "FN": (width - x, y), "FS": (x, height - y), "FW": (y, x), "FE": (height - y, width - x)}[orient]


def place(box, orient, origin, size=(0, 0)):
    x0, y0 = orient_point(box[0], box[1], orient, *size)
    x1, y1 = orient_point(box[2], box[3], orient, *size)
    return [min(x0, x1) + origin[0], min(y0, y1) + origin[1], max(x0, x1) + origin[0], max(y0, y1) + origin[1]]


def via_from_rects(name, rects, layers):
    cuts = [layer for layer, _ in rects if layers.get(layer, {}).get("type") == "CUT"]
    metals = sorted({layer for layer, _ in rects if layers.get(layer, {}).get("type") == "ROUTING"},
                    key=lambda layer: layers[layer]["order"])
    if not cuts or len(metals) != 2:
        raise LayoutError(f"via {name} has no cut between two metal layers")
    box = [min(box[0] for _, box in rects), min(box[1] for _, box in rects),
           max(box[2] for _, box in rects), max(box[3] for _, box in rects)]
    return {"pair": tuple(metals), "cut": cuts[0], "cuts": len(cuts), "box": box}


def read_def_vias(text, tech_vias, layers):
    """Metal pair, cut layer, cut count and extent of every via that the DEF or the technology LEF defines."""
    vias = {}
    for name, via in tech_vias.items():
        try:
            vias[name] = via_from_rects(name, via["rects"], layers)
        except LayoutError:
            continue
    match = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS$", text, re.S | re.M)
    for statement in (match.group(1).split(";") if match else []):
        words = statement.split()
        if not words:
            continue
        fields = {}
        for item in " ".join(words[2:]).split("+")[1:]:
            parts = item.split()
            fields.setdefault(parts[0], []).append(parts[1:])
        if "PATTERN" in fields or "POLYGON" in fields:
            raise LayoutError(f"via {words[1]} uses a cut pattern or polygon")
        if "VIARULE" in fields:
            bottom, cut, top = fields["LAYERS"][0]
            size_x, size_y = (int(value) for value in fields["CUTSIZE"][0])
            space_x, space_y = (int(value) for value in fields["CUTSPACING"][0])
            rows, cols = (int(value) for value in fields.get("ROWCOL", [["1", "1"]])[0])
            shift = [int(value) for value in fields.get("ORIGIN", [["0", "0"]])[0]]
            enclosure = [int(value) for value in fields.get("ENCLOSURE", [["0"] * 4])[0]]
            half_x = (cols * size_x + (cols - 1) * space_x) // 2 + max(enclosure[0], enclosure[2])
            half_y = (rows * size_y + (rows - 1) * space_y) // 2 + max(enclosure[1], enclosure[3])
            box = [shift[0] - half_x, shift[1] - half_y, shift[0] + half_x, shift[1] + half_y]
            vias[words[1]] = {"pair": (bottom, top), "cut": cut, "cuts": rows * cols, "box": box}
        else:
            rects = [(parts[0], [int(parts[i]) for i in (2, 3, 6, 7)]) for parts in fields.get("RECT", [])]
            vias[words[1]] = via_from_rects(words[1], rects, layers)
    return vias


def read_supply(def_path, nets, layers, tech_vias, macros):
    """Shapes and vias of each supply net: special wires, block pins and the supply pins of placed macros and cells."""
    text = read_text(def_path)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    if units != 1000:
        raise LayoutError(f"{def_path}: {units} database units per micron, 1000 expected")
    vias = read_def_vias(text, tech_vias, layers)
    shapes = {net: defaultdict(list) for net in nets}
    placed = {net: [] for net in nets}
    members = {net: {"*": set(), "named": set()} for net in nets}

    # Collect special wiring
    for statement in section(text, "SPECIALNETS").split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(words) < 2 or words[0] != "-" or words[1] not in nets:
            continue
        net = words[1]
        index = 2
        while index < len(words) and words[index] == "(":
            owner, pin = (word.replace("\\", "") for word in words[index + 1:index + 3])
            if owner == "*":
                members[net]["*"].add(pin)
            else:
                members[net]["named"].add((owner, pin))
            index += 4
        layer, width, point = None, 0, None
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "FIXED", "COVER", "NEW"):
                layer, width, point = words[index + 1], int(words[index + 2]), None
                index += 3
            elif word in ("SHAPE", "STYLE", "MASK"):
                index += 2
            elif word == "(":
                values = words[index + 1:words.index(")", index)]
                here = (point[0] if values[0] == "*" else int(values[0]),
                        point[1] if values[1] == "*" else int(values[1]))
                if point is not None and width:
                    half = width // 2
                    shapes[net][layer].append(([min(point[0], here[0]) - half, min(point[1], here[1]) - half,
                                                max(point[0], here[0]) + half, max(point[1], here[1]) + half],
                                               width, "wire"))
                point = here
                index += len(values) + 2
            elif word in vias:
                steps = words[index + 1:index + 7] if index + 1 < len(words) and words[index + 1] == "DO" else None
                count_x, count_y, step_x, step_y = (int(steps[i]) for i in (1, 3, 4, 5)) if steps else (1, 1, 0, 0)
                for column in range(count_x):
                    for row in range(count_y):
                        placed[net].append((word, point[0] + column * step_x, point[1] + row * step_y))
                index += 7 if steps else 1
            elif word == "+" or word in ("USE", "SOURCE", "WEIGHT") and words[index - 1] == "+":
                index += 1 if word == "+" else 2
            else:
                raise LayoutError(f"{def_path}: net {net}: cannot read '{word}' in the special wiring")

    # Collect block pins
    for statement in section(text, "PINS").split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if "NET" not in words or words[words.index("NET") + 1] not in nets:
            continue
        net = words[words.index("NET") + 1]
        for port in " ".join(words).split("+ PORT"):
            rects = re.findall(r"LAYER (\S+) (?:\S+ \S+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            spot = re.search(r"(?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if "POLYGON" in port or rects and not spot:
                raise LayoutError(f"{def_path}: pin of {net} has a polygon or no placement")
            for layer, *box in rects:
                box = place([int(value) for value in box], spot.group(3), (int(spot.group(1)), int(spot.group(2))))
                shapes[net][layer].append((box, min(box[2] - box[0], box[3] - box[1]), "pin"))

    # Collect macro and cell supply pins
    components = read_def(def_path, with_nets=False)["components"]
    for name, component in components.items():
        macro = macros.get(component["master"])
        if component["location"] is None:
            continue
        if macro is None:
            raise LayoutError(f"{def_path}: no LEF for {component['master']} ({name})")
        for net in nets:
            for pin, rects in macro["pins"].items():
                if pin not in members[net]["*"] and (name, pin) not in members[net]["named"]:
                    continue
                kind = "macro" if macro["class"] == "BLOCK" else "cell"
                for layer, box in rects:
                    box = [box[0] + macro["origin"][0], box[1] + macro["origin"][1],
                           box[2] + macro["origin"][0], box[3] + macro["origin"][1]]
                    box = place(box, component["orient"], component["location"], macro["size"])
                    shapes[net][layer].append((box, min(box[2] - box[0], box[3] - box[1]), kind))
    return shapes, placed, vias


def index_boxes(items):
    """Bucket boxes on a coarse grid for point look-ups."""
    buckets = defaultdict(list)
    for item in items:
        box = item[0]
        for bx in range((box[0] - 1) // BUCKET, (box[2] + 1) // BUCKET + 1):
            for by in range((box[1] - 1) // BUCKET, (box[3] + 1) // BUCKET + 1):
                buckets[bx, by].append(item)
    return buckets


def hits(buckets, x, y):
    return [item for item in buckets.get((x // BUCKET, y // BUCKET), ())
            if item[0][0] - 1 <= x <= item[0][2] + 1 and item[0][1] - 1 <= y <= item[0][3] + 1]


def gap(item, x, y):
    """Distance from a placed via's own box to a point, zero inside."""
    _, via, (cx, cy) = item
    box = via["box"]
    return max(cx + box[0] - x, 0, x - cx - box[2]) + max(cy + box[1] - y, 0, y - cy - box[3])


def check_net(csv_path, shapes, placed, vias, layers):
    """Ratio of each segment's current to its limit, worst per layer, and the segments that could not be judged."""
    metal_index = {layer: index_boxes(items) for layer, items in shapes.items()}
    via_index = defaultdict(list)
    for name, x, y in placed:
        via = vias[name]
        box = [x + via["box"][0] - NEAR, y + via["box"][1] - NEAR, x + via["box"][2] + NEAR, y + via["box"][3] + NEAR]
        via_index[via["pair"]].append((box, via, (x, y)))
    via_index = {pair: index_boxes(items) for pair, items in via_index.items()}
    worst = {}
    kinds = defaultdict(int)
    unjudged = []
    rows = 0
    with open(csv_path, newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != HEADER:
            raise LayoutError(f"{csv_path}: header is not the expected one")
        for row in reader:
            rows += 1
            try:
                layer0, layer1 = row[0], row[3]
                x0, y0, x1, y1 = (round(float(row[i]) * 1000) for i in (1, 2, 4, 5))
                current = abs(float(row[6]))
            except (IndexError, ValueError):
                raise LayoutError(f"{csv_path}: cannot read row {rows + 1}: {','.join(row)}") from None
            if layer0 not in layers or layer1 not in layers:
                raise LayoutError(f"{csv_path}: row {rows + 1} names an unknown layer")

            # Match a metal segment to the shapes under its ends
            if layer0 == layer1:
                first = hits(metal_index.get(layer0, {}), x0, y0)
                second = hits(metal_index.get(layer0, {}), x1, y1)
                common = [item for item in first if item in second]
                if common:
                    rank = min(ORDER.index(item[2]) for item in common)
                    width = max(item[1] for item in common if ORDER.index(item[2]) == rank)
                    kind, judged_layer, count = ORDER[rank], layer0, width / 1000
                elif first and second:
                    # A join between two shapes is held to the narrower one.
                    width = min(max(item[1] for item in first), max(item[1] for item in second))
                    kind, judged_layer, count = "join", layer0, width / 1000
                else:
                    unjudged.append((row, "no shape"))
                    continue

            # Match a via segment to a placed via at either end
            else:
                pair = tuple(sorted((layer0, layer1), key=lambda layer: layers[layer]["order"]))
                found = hits(via_index.get(pair, {}), x0, y0) + hits(via_index.get(pair, {}), x1, y1)
                if not found:
                    unjudged.append((row, "no via"))
                    continue
                nearest = min(found, key=lambda item: min(gap(item, x0, y0), gap(item, x1, y1)))
                inside = min(gap(nearest, x0, y0), gap(nearest, x1, y1)) == 0
                via = nearest[1]
                kind, judged_layer, count = "via" if inside else "near via", via["cut"], via["cuts"]

            limit = layers[judged_layer]["limit"]
            if limit is None:
                unjudged.append((row, f"no limit for {judged_layer}"))
                continue
            kinds[judged_layer, kind] += 1
            ratio = current * 1000 / (limit * count)
            if judged_layer not in worst or ratio > worst[judged_layer][0]:
                worst[judged_layer] = (ratio, current, limit * count, row, kind, count)
    if not rows:
        raise LayoutError(f"{csv_path}: no segments")
    return rows, worst, kinds, unjudged


def same_layout(report, def_file):
    """Stop unless the sign-off run whose currents are read had this DEF as its input"""
    inputs = json.loads(Path(report).read_text()).get("inputs", {})
    wanted = Path(def_file).resolve()
    digests = [digest for path, digest in inputs.items() if Path(path).resolve() == wanted]
    if not digests:
        raise LayoutError(f"{report} lists no input {def_file}")
    actual = hashlib.sha256(Path(def_file).read_bytes()).hexdigest()
    if digests[0] != actual:
        raise LayoutError(f"the currents in {Path(report).parent} come from another {def_file}")
    print(f"currents from the sign-off run of {def_file} ({actual[:12]})")


def main():
    parser = argparse.ArgumentParser(description="Current density of the supply grids against the technology LEF")
    parser.add_argument("signoff", type=Path, help="the level's sign-off folder, holding ir/NET.current.csv")
    parser.add_argument("def_file", type=Path, help="routed DEF of the level")
    parser.add_argument("tech_lef", type=Path)
    parser.add_argument("--lef", type=Path, action="append", default=[], help="cell and macro LEF (repeat)")
    parser.add_argument("--csv-dir", type=Path, help="read the current files from here instead of SIGNOFF/ir")
    parser.add_argument("--unjudged-limit", type=float, default=0.001, help="largest fraction of unmatched segments")
    args = parser.parse_args()
    start = time.time()

    # Read the technology and the layout
    try:
        folder = args.csv_dir or args.signoff / "ir"
        files = sorted(folder.glob("*.current.csv"))
        if not files:
            raise LayoutError(f"no current files in {folder}")
        nets = [path.name.split(".")[0] for path in files]
        if not args.csv_dir:
            same_layout(args.signoff / "report.json", args.def_file)
        print(f"reading {args.tech_lef}")
        layers, tech_vias = read_tech(args.tech_lef)
        for layer, data in layers.items():
            if data["limit"] is not None:
                unit = "mA per cut" if data["type"] == "CUT" else "mA/um"
                print(f"  limit {layer:10} {data['limit']:6.2f} {unit}")
        print(f"reading {len(args.lef)} cell and macro LEF files")
        macros = read_macro_pins(args.lef)
        print(f"reading {args.def_file} for {', '.join(nets)}")
        shapes, placed, vias = read_supply(args.def_file, nets, layers, tech_vias, macros)
        for net in nets:
            counts = defaultdict(int)
            for items in shapes[net].values():
                for item in items:
                    counts[item[2]] += 1
            summary = ", ".join(f"{counts[kind]} {kind} shapes" for kind in ORDER[:4])
            print(f"  {net}: {len(placed[net])} vias, {summary}")
    except (LayoutError, OSError, AttributeError, IndexError, ValueError, StopIteration) as error:
        print(f"ERROR: {error}")
        print("FAIL: current density not checked")
        return 2

    # Judge each net
    over = False
    short = False
    for path, net in zip(files, nets):
        print(f"reading {path}")
        try:
            rows, worst, kinds, unjudged = check_net(path, shapes[net], placed[net], vias, layers)
        except (LayoutError, OSError) as error:
            print(f"ERROR: {error}")
            print(f"FAIL {net}: not checked")
            return 2
        print(f"  {rows} segments, {rows - len(unjudged)} judged")
        print(f"  {'layer':10} {'segments':>9} {'worst':>8} {'current A':>10} {'limit A':>10}  at (um)")
        for layer in sorted(worst, key=lambda layer: layers[layer]["order"]):
            ratio, current, limit, row, kind, count = worst[layer]
            size = f"{count} cuts ({kind})" if kind.endswith("via") else f"{count:.3f} um {kind}"
            total = sum(number for (judged, _), number in kinds.items() if judged == layer)
            print(f"  {layer:10} {total:9d} {ratio:8.4f} {current:10.3e} {limit / 1000:10.3e}  "
                  f"{row[0]} {row[1]},{row[2]} -> {row[3]} {row[4]},{row[5]} on {size}")
        for layer in sorted(worst, key=lambda layer: layers[layer]["order"]):
            split = ", ".join(f"{number} {kind}" for (judged, kind), number in sorted(kinds.items()) if judged == layer)
            verdict = "PASS" if worst[layer][0] <= 1 else "FAIL"
            over |= verdict == "FAIL"
            print(f"{verdict} {net} {layer}: worst {worst[layer][0]:.4f} of the limit ({split})")
        if unjudged:
            fraction = len(unjudged) / max(rows, 1)
            largest = max(abs(float(row[6])) for row, _ in unjudged)
            print(f"  {len(unjudged)} segments ({100 * fraction:.3f}%) not judged, largest current {largest:.3e} A")
            for row, reason in unjudged[:5]:
                print(f"    {reason}: {','.join(row)}")
            if fraction > args.unjudged_limit:
                print(f"FAIL {net}: more than {100 * args.unjudged_limit:.2f}% of the segments not judged")
                short = True

    print(f"done in {time.time() - start:.1f} s")
    return 1 if over else 2 if short else 0


if __name__ == "__main__":
    sys.exit(main())
