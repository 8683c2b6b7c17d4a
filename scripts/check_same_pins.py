#!/usr/bin/env python3
"""Pins of two releases of a block"""

import argparse
import csv
import re
import sys
from pathlib import Path

from check_floorplan import TILE_PAIRS, bus


def lef_pins(path):
    """Direction, use and port shapes of every pin of the one macro in a LEF"""
    text = Path(path).read_text()
    macros = re.findall(r"^MACRO (\S+)$", text, re.M)
    if len(macros) != 1:
        raise ValueError(f"{path}: {len(macros)} macros, expected one")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        name, body = match.groups()
        direction = re.search(r"DIRECTION (\S+) ;", body)
        use = re.search(r"USE (\S+) ;", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(round(float(value), 3) for value in words[1:5])))
        if not shapes:
            raise ValueError(f"{path}: pin {name} has no shape")
        pins[name] = (direction.group(1) if direction else "", use.group(1) if use else "", sorted(shapes))
    if not pins:
        raise ValueError(f"{path}: no pins read")
    return macros[0], pins


def pin_rows(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        raise ValueError(f"{path}: no pins")
    return rows


def pin_order(path):
    return [(row["edge"], row["index"], row["pin"], row["direction"], row["layer"], row["offset_um"])
            for row in pin_rows(path)]


def edge_pairs(rows):
    """Offset faults of the east and west pins that meet at the next tile, bit by bit, and the pairs compared"""
    offsets = {edge: {row["pin"]: round(float(row["offset_um"]), 3) for row in rows if row["edge"] == edge}
               for edge in ("east", "west")}
    if not offsets["east"] or not offsets["west"]:
        return None, 0
    faults, pairs = [], 0
    for east, west in TILE_PAIRS:
        east_bits = {bus(pin)[1]: offset for pin, offset in offsets["east"].items() if bus(pin)[0] == east}
        west_bits = {bus(pin)[1]: offset for pin, offset in offsets["west"].items() if bus(pin)[0] == west}
        if not east_bits or not west_bits:
            faults.append(f"no {east} pins on the east edge or no {west} pins on the west edge")
            continue

        # The west edge has load-store slots of its own, so only the bits of both edges pair up
        for index in sorted(set(east_bits) & set(west_bits), key=lambda index: -1 if index is None else index):
            bit = "" if index is None else f"[{index}]"
            pairs += 1
            if east_bits[index] != west_bits[index]:
                faults.append(f"{east}{bit} at {east_bits[index]:.3f} um, {west}{bit} at {west_bits[index]:.3f} um")
    return faults, pairs


# Compare names, edges and order, and let the offsets move
def main_order_only(args):
    failures = 0
    reference_macro, reference = lef_pins(args.reference_lef)
    macro, pins = lef_pins(args.lef)
    print(f"check_same_pins: {reference_macro}: {len(reference)} pins in {args.reference_lef}, {len(pins)} in {args.lef}"
          ", order only")
    if macro != reference_macro:
        print(f"check_same_pins: FAIL: macro {macro}, expected {reference_macro}")
        failures += 1

    # Compare each pin's direction, use and layers
    kind = lambda pin: (pin[0], pin[1], sorted({layer for layer, box in pin[2]}))
    for name in sorted(set(reference) | set(pins)):
        if name not in pins:
            print(f"check_same_pins: FAIL: pin {name} is missing")
            failures += 1
        elif name not in reference:
            print(f"check_same_pins: FAIL: pin {name} is new")
            failures += 1
        elif kind(pins[name]) != kind(reference[name]):
            print(f"check_same_pins: FAIL: pin {name} differs: {kind(pins[name])} against {kind(reference[name])}")
            failures += 1

    # Walk each edge in both tables
    fields = ("edge", "index", "pin", "direction", "layer")
    reference_rows = pin_rows(args.reference_pins)
    rows = pin_rows(args.pins)
    print(f"check_same_pins: {len(reference_rows)} pins in {args.reference_pins}, {len(rows)} in {args.pins}")
    order = [tuple(row[field] for field in fields) for row in rows]
    reference_order = [tuple(row[field] for field in fields) for row in reference_rows]
    if order != reference_order:
        first = next((k for k, (a, b) in enumerate(zip(order, reference_order)) if a != b), min(len(order), len(reference_order)))
        moved = sum(a != b for a, b in zip(order, reference_order)) + abs(len(order) - len(reference_order))
        shown = lambda table: " ".join(table[first]) if first < len(table) else "none"
        print(f"check_same_pins: FAIL: pin order differs from row {first} ({shown(order)} against "
              f"{shown(reference_order)}), {moved} rows differ")
        failures += 1

    # Check that the east and west pins of each bus pair meet
    faults, pairs = edge_pairs(rows)
    if faults is None:
        print(f"check_same_pins: no pins on both the east and west edges of {args.pins}, no pairs to compare")
    else:
        print(f"check_same_pins: {pairs} east-west pairs, {len(faults)} at different offsets")
        for fault in faults[:20]:
            print(f"check_same_pins: FAIL: {fault}")
        failures += len(faults)

    if failures:
        print(f"check_same_pins: FAIL: {failures} differences")
        return 1
    print(f"check_same_pins: PASS: {len(pins)} pins with the same directions, layers, edges and order"
          + (f", {pairs} east-west pairs at matching offsets" if faults is not None else ""))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference_lef")
    parser.add_argument("lef")
    parser.add_argument("reference_pins")
    parser.add_argument("pins")
    parser.add_argument("--order-only", action="store_true",
                        help="compare names, edges and order but not offsets, and line up the east and west pairs")
    args = parser.parse_args()
    if args.order_only:
        return main_order_only(args)

    failures = 0
    reference_macro, reference = lef_pins(args.reference_lef)
    macro, pins = lef_pins(args.lef)
    print(f"check_same_pins: {reference_macro}: {len(reference)} pins in {args.reference_lef}, {len(pins)} in {args.lef}")
    if macro != reference_macro:
        print(f"check_same_pins: FAIL: macro {macro}, expected {reference_macro}")
        failures += 1
    for name in sorted(set(reference) | set(pins)):
        if name not in pins:
            print(f"check_same_pins: FAIL: pin {name} is missing")
            failures += 1
        elif name not in reference:
            print(f"check_same_pins: FAIL: pin {name} is new")
            failures += 1
        elif pins[name] != reference[name]:
            print(f"check_same_pins: FAIL: pin {name} differs: {pins[name]} against {reference[name]}")
            failures += 1

    reference_order = pin_order(args.reference_pins)
    order = pin_order(args.pins)
    print(f"check_same_pins: {len(reference_order)} pins in {args.reference_pins}, {len(order)} in {args.pins}")
    if order != reference_order:
        first = next((k for k, (a, b) in enumerate(zip(order, reference_order)) if a != b), min(len(order), len(reference_order)))
        print(f"check_same_pins: FAIL: pin order differs from row {first}")
        failures += 1

    if failures:
        print(f"check_same_pins: FAIL: {failures} differences")
        return 1
    print(f"check_same_pins: PASS: {len(pins)} pins with the same shapes, directions and order")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"check_same_pins: FAIL: could not run: {error}")
        sys.exit(1)
