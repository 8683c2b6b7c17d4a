#!/usr/bin/env python3
"""Pins of two releases of a block"""

import argparse
import csv
import re
import sys
from pathlib import Path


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


def pin_order(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        raise ValueError(f"{path}: no pins")
    return [(row["edge"], row["index"], row["pin"], row["direction"], row["layer"], row["offset_um"]) for row in rows]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference_lef")
    parser.add_argument("lef")
    parser.add_argument("reference_pins")
    parser.add_argument("pins")
    args = parser.parse_args()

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
