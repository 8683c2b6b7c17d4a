"""Mask difference of two GDS files"""

import argparse
import os
import sys
import time
import tomllib
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db


class MaskDiffError(Exception):
    pass


def default_layer_map():
    candidates = []
    if os.environ.get("PDK_ROOT"):
        candidates.append(Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    if os.environ.get("FLOW_HOME"):
        candidates.append(Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/sg13g2.lyp")
    for path in candidates:
        if path.is_file():
            return path
    raise MaskDiffError("no sg13g2.lyp under PDK_ROOT or FLOW_HOME, give the kit's layer map with --layer-map")


def read_layer_names(path):
    """Mask names by GDS layer number, from a KLayout .lyp or a stream .map."""
    names = {}

    def add(name, number):
        if names.setdefault(number, name) != name:
            raise MaskDiffError(f"{path}: GDS layer {number} is named both {names[number]} and {name}")

    if path.suffix == ".lyp":
        for properties in ElementTree.parse(path).iter("properties"):
            name = properties.findtext("name") or ""
            source = (properties.findtext("source") or "").split("@")[0]
            if not name or "/" not in source:
                continue
            add(name.split(".")[0], int(source.split("/")[0]))
    else:
        # Skip label and boundary rows
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) != 4 or words[0].startswith("#") or words[0] in ("NAME", "COMP", "DIEAREA"):
                continue
            add(words[0], int(words[2]))
    if not names:
        raise MaskDiffError(f"{path}: no layer names read")
    return names


def mask_numbers(items, names, what):
    numbers = {name: number for number, name in names.items()}
    result = set()
    for item in items:
        if item in numbers:
            result.add(numbers[item])
        elif item.isdigit():
            result.add(int(item))
        else:
            raise MaskDiffError(f"{what} layer {item} is not named in the kit's layer map")
    return result


def allowed_masks(args, names):
    """Masks that may change; the layers that a sign-off file freezes may not"""
    allowed = mask_numbers(args.allowed, names, "allowed")
    if args.frozen_config:
        config = tomllib.loads(Path(args.frozen_config).read_text())
        frozen = config.get("frozen", {}).get("layers")
        if not frozen:
            raise MaskDiffError(f"{args.frozen_config}: no layers key in the [frozen] table")
        both = allowed & mask_numbers(frozen, names, "frozen")
        if both:
            listed = ", ".join(names.get(number, str(number)) for number in sorted(both))
            raise MaskDiffError(f"{listed} both allowed to change and frozen in {args.frozen_config}")
    return allowed


def read_top(path, top_name):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise MaskDiffError(f"{path}: read error: {error}")
    top = layout.cell(top_name)
    if top is None:
        present = ", ".join(cell.name for cell in layout.top_cells()) or "none"
        raise MaskDiffError(f"{path}: no cell {top_name} (top cells: {present})")

    # Refuse referenced cells without a definition, because their shapes would silently drop out.
    ghosts = [layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_ghost_cell()]
    if ghosts:
        raise MaskDiffError(f"{path}: {len(ghosts)} cells are referenced but not defined, e.g. {ghosts[0]}")
    if top.bbox().empty():
        raise MaskDiffError(f"{path}: cell {top_name} is empty")
    return layout, top


def has_texts(layout, top, layer):
    cells = [top.cell_index()] + top.called_cells()
    return any(next(layout.cell(index).shapes(layer).each(db.Shapes.STexts), None) for index in cells)


def text_difference(regions):
    """Flat count of texts found in one file only, by string and position."""
    # Texts become 2 dbu boxes that carry their string, and the NOT keeps only boxes of equal strings apart.
    constraint = db.Region.SamePropertiesConstraint
    old, new = (texts.polygons(1, "text") for texts in regions)
    return (old.not_(new, constraint) + new.not_(old, constraint)).count()


def compare(old, new, names, store):
    """XOR of every layer and datatype of either file, flattened through the hierarchy."""
    pairs = sorted({(info.layer, info.datatype) for layout, _ in (old, new) for info in layout.layer_infos()})
    if not pairs:
        raise MaskDiffError("neither file has a layer, nothing to compare")

    empty_layer = {}
    results = {}
    for count, (number, datatype) in enumerate(pairs, 1):
        start = time.time()
        layers = []
        for layout, _ in (old, new):
            layer = layout.find_layer(number, datatype)
            if layer is None:
                # Stand in an empty layer, so that a layer of one file only still goes through the XOR.
                if id(layout) not in empty_layer:
                    empty_layer[id(layout)] = layout.insert_layer(db.LayerInfo())
                layer = empty_layer[id(layout)]
            layers.append(layer)
        sides = list(zip((old, new), layers))

        # Polygons
        xor = db.Region(old[1].begin_shapes_rec(layers[0]), store) ^ db.Region(new[1].begin_shapes_rec(layers[1]), store)
        area, polygons = xor.area(), xor.count()
        # Texts
        text_count = 0
        if any(has_texts(layout, top, layer) for (layout, top), layer in sides):
            text_count = text_difference([db.Texts(top.begin_shapes_rec(layer), store) for (_, top), layer in sides])

        state = "same"
        if area or polygons or text_count:
            state = f"differs, area {area} dbu2, {polygons} polygons, {text_count} texts"
        label = f"{names.get(number, 'unnamed')} {number}/{datatype}"
        print(f"[{count:3d}/{len(pairs)}] {label}: {state} ({time.time() - start:.1f} s)", flush=True)
        results[(number, datatype)] = (area, polygons, text_count)
    return results


def main():
    parser = argparse.ArgumentParser(description="List the masks that differ between two GDS files.")
    parser.add_argument("old_gds", type=Path)
    parser.add_argument("new_gds", type=Path)
    parser.add_argument("top")
    parser.add_argument("--allowed", nargs="+", metavar="LAYER", required=True, help="kit layer names that may change")
    parser.add_argument("--frozen-config", metavar="TOML", help="sign-off file whose [frozen] layers must not change")
    parser.add_argument("--layer-map", type=Path, help="kit .lyp or .map (default: sg13g2.lyp of the PDK)")
    parser.add_argument("--out", type=Path, required=True, help="mask list for the hand-off")
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()

    # Remove the old list first, so that a failed run leaves none behind.
    args.out.unlink(missing_ok=True)
    try:
        # Kit names and allowed masks
        layer_map = args.layer_map or default_layer_map()
        names = read_layer_names(layer_map)
        allowed = allowed_masks(args, names)
        print(f"layer names from {layer_map}, {len(names)} masks")
        print("allowed to change: " + ", ".join(f"{names.get(number, number)} ({number})" for number in sorted(allowed)))

        # Both layouts
        start = time.time()
        old = read_top(args.old_gds, args.top)
        new = read_top(args.new_gds, args.top)
        if old[0].dbu != new[0].dbu:
            raise MaskDiffError(f"database units differ: {old[0].dbu} against {new[0].dbu} um")
        print(f"read both files in {time.time() - start:.1f} s")

        # Layer by layer XOR
        store = db.DeepShapeStore()
        store.threads = args.threads
        results = compare(old, new, names, store)
    except (MaskDiffError, OSError, RuntimeError, tomllib.TOMLDecodeError) as error:
        print(f"mask_diff: error: {error}", file=sys.stderr)
        return 2

    # Group datatypes into masks
    masks = {}
    for (number, datatype), (area, polygons, text_count) in results.items():
        if area or polygons or text_count:
            entry = masks.setdefault(number, {"datatypes": [], "area": 0, "polygons": 0, "texts": 0})
            entry["datatypes"].append(datatype)
            entry["area"] += area
            entry["polygons"] += polygons
            entry["texts"] += text_count

    # Write the list
    dbu = old[0].dbu
    lines = [
        f"# masks of {args.top} that differ between {args.old_gds} and {args.new_gds}",
        "# mask  gds_layer  datatypes  xor_area_um2  xor_polygons  texts  eco",
    ]
    for number in sorted(masks):
        entry = masks[number]
        state = "allowed" if number in allowed else "frozen"
        datatypes = ",".join(str(datatype) for datatype in sorted(entry["datatypes"]))
        area = f"{entry['area'] * dbu * dbu:.6f}"
        lines.append(f"{names.get(number, f'unnamed_{number}')}  {number}  {datatypes}  {area}  {entry['polygons']}  {entry['texts']}  {state}")
    lines.append(f"# differing masks: {len(masks)}, layer/datatype pairs compared: {len(results)}")
    temporary = args.out.with_name(args.out.name + ".tmp")
    try:
        temporary.write_text("\n".join(lines) + "\n")
        os.replace(temporary, args.out)
    except OSError as error:
        print(f"mask_diff: error: {error}", file=sys.stderr)
        return 2

    # Allowed list check
    print("\n".join(lines[2:]))
    print(f"wrote {args.out}, {time.time() - start:.1f} s in all")
    frozen = [number for number in sorted(masks) if number not in allowed]
    if frozen:
        listed = ", ".join(f"{names.get(number, f'unnamed_{number}')} (GDS layer {number})" for number in frozen)
        print(f"FAIL: masks outside the allowed list differ: {listed}")
        return 1
    print("PASS: every differing mask is allowed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
