#!/usr/bin/env python3
"""Liberty view against the flow's timing of the same level"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from liberty import Library, LibertyError  # noqa: E402

# Which groups hold each arc, and how their rise and fall values combine
# The writer puts the early times in the groups with an sdf_cond.
ARCS = {
    "setup": ({"setup_rising", "setup_falling"}, None, ("rise_constraint", "fall_constraint"), max),
    "hold": ({"hold_rising", "hold_falling"}, None, ("rise_constraint", "fall_constraint"), max),
    "clock_to_output_max": ({"rising_edge", "falling_edge"}, False, ("cell_rise", "cell_fall"), max),
    "clock_to_output_min": ({"rising_edge", "falling_edge"}, True, ("cell_rise", "cell_fall"), min),
    "through_max": ({"combinational"}, False, ("cell_rise", "cell_fall"), max),
    "through_min": ({"combinational"}, True, ("cell_rise", "cell_fall"), min),
}


def read_rows(path):
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 5 or words[0] not in ARCS:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        rows.append((words[0], words[1], words[2], float(words[3]), float(words[4])))
    if not rows:
        raise ValueError(f"{path}: no arcs")
    return rows


def liberty_value(library, arc, related, pin_name, load):
    """The model's value of an arc, with ideal input edges and the port's load."""
    types, early, tables, combine = ARCS[arc]
    pin = library.pin(pin_name)

    # Count the pin's own capacitance into the load, where the table's axis starts
    own = float(pin.attributes.get("capacitance", "0"))
    point = {
        "related_pin_transition": 0.0,
        "constrained_pin_transition": 0.0,
        "input_net_transition": 0.0,
        "total_output_net_capacitance": load + own,
    }
    values = []
    for timing in pin.find("timing"):
        if timing.attributes.get("related_pin") != related:
            continue
        if timing.attributes.get("timing_type", "combinational") not in types:
            continue
        if early is not None and ("sdf_cond" in timing.attributes) != early:
            continue
        for kind in tables:
            for table in timing.find(kind):
                values.append(library.table_value(table, point))
    if not values:
        raise LibertyError(f"no {arc} arc from {related} at {pin.name()}")
    return combine(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    parser.add_argument("arcs", help="table of the flow's arcs, from scripts/boundary_timing.tcl")
    # The model holds the timer's own numbers, so only the interpolation between its load points
    # parts it from the flow (under 2 ps here). A view of another corner misses by over 100 ps.
    parser.add_argument("--tolerance-ps", type=float, default=5.0)
    args = parser.parse_args()

    print(f"check_liberty: reading {args.liberty}")
    try:
        library = Library(args.liberty)
        rows = read_rows(args.arcs)
    except (OSError, ValueError, LibertyError) as error:
        print(f"check_liberty: FAIL: {error}")
        return 1

    # Compare each arc
    failures = 0
    print(f"{'arc':<20} {'from':<18} {'to':<22} {'flow ns':>9} {'lib ns':>9} {'diff ps':>8}")
    for arc, start, end, flow, load in rows:
        try:
            model = liberty_value(library, arc, start, end, load)
        except LibertyError as error:
            print(f"check_liberty: FAIL: {error}")
            failures += 1
            continue
        difference = (model - flow) * 1000.0
        verdict = "" if abs(difference) <= args.tolerance_ps else "  FAIL"
        failures += bool(verdict)
        print(f"{arc:<20} {start:<18} {end:<22} {flow:9.4f} {model:9.4f} {difference:8.2f}{verdict}")

    name = Path(args.liberty).name
    if failures:
        print(f"check_liberty: FAIL: {failures} of {len(rows)} arcs of {name} beyond {args.tolerance_ps} ps")
        return 1
    print(f"check_liberty: PASS: {len(rows)} arcs of {name} within {args.tolerance_ps} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
