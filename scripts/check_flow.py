#!/usr/bin/env python3
"""Flow results of one level against the pending list

Reads the final reports that the layout flow writes for a level and fails on
negative setup or hold slack, an unrouted net, an unconnected supply or a router
violation, unless signoff/pending lists the item under its own key
(flow_LEVEL_ITEM). A listed item holds only to its row: the row begins with its
figure (a slack in ns or a count), and a timing row names its worst path as
"from START to END". The item fails where the flow's figure is worse than the
row's or its worst path is another. A listed item that no longer fails also
fails, so that the list stays true.
"""

import argparse
import re
import sys
from pathlib import Path


def read_pending(path):
    rows = {}
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        rows[key] = reason.strip()
    return rows


def worst_path(text, title):
    _, found, section = text.partition(f"== {title}\n")
    if not found:
        raise ValueError(f"final_timing.rpt has no section '{title}'")
    start = re.search(r"^Startpoint: (\S+)", section, re.MULTILINE)
    end = re.search(r"^Endpoint: (\S+)", section, re.MULTILINE)
    if not start or not end:
        raise ValueError(f"final_timing.rpt gives no path under '{title}'")
    return start.group(1), end.group(1)


def read_timing(reports):
    text = (reports / "final_timing.rpt").read_text()
    match = re.match(r"final: setup WNS (\S+) ns TNS (\S+) ns \(slow\), hold WNS (\S+) ns \(fast\) (\S+) ns \(slow\)", text)
    if not match:
        raise ValueError("final_timing.rpt has no final slack line")
    setup, total, hold_fast, hold_slow = (float(value) for value in match.groups())
    hold = min(hold_fast, hold_slow)
    hold_corner = "fast" if hold_fast <= hold_slow else "slow"
    setup_path = worst_path(text, "setup paths at the slow corner")
    hold_path = worst_path(text, f"hold paths at the {hold_corner} corner")
    return {
        "setup": (setup >= 0.0, f"WNS {setup:+.3f} ns, TNS {total:.3f} ns at the slow corner, "
                  f"from {setup_path[0]} to {setup_path[1]}", setup, setup_path),
        "hold": (hold >= 0.0, f"WNS {hold_fast:+.3f} ns fast, {hold_slow:+.3f} ns slow, "
                 f"from {hold_path[0]} to {hold_path[1]}", hold, hold_path),
    }


def read_checks(reports):
    found = {}
    for line in (reports / "final_checks.rpt").read_text().splitlines():
        name, _, rest = line.partition(" ")
        count, _, names = rest.partition(" ")
        found[name] = (int(count), names)
    items = {}
    for item, name in (("unrouted", "unrouted_nets"), ("supply", "unconnected_supply_pins"), ("grid", "grid_faults")):
        if name not in found:
            raise ValueError(f"final_checks.rpt has no {name} line")
        count, names = found[name]
        items[item] = (count == 0, f"{count} {name.replace('_', ' ')}" + (f" ({names})" if count else ""), -count, None)
    return items


def read_violations(reports, name="route_drc.rpt"):
    report = reports / name
    if not report.exists():
        raise ValueError(f"{name} is missing")
    count = report.read_text().count("violation type:")
    return {"drc": (count == 0, f"{count} router violations", -count, None)}


def same_name(listed, reported):
    """A listed bus or register stands for each of its bits and for its cell."""
    return reported == listed or reported.startswith((listed + "[", listed + "$"))


def hold_to_row(row, figure, path):
    """Compare a failing item with its pending row; return the reason it breaks the row, or None."""
    match = re.match(r"(-?\d+(?:\.\d+)?)\b", row)
    if not match:
        return "the row gives no figure"
    listed = float(match.group(1))
    if path is not None:
        # slacks are printed to 1 ps
        if round(figure, 3) < listed:
            return f"{figure:+.3f} ns is worse than the listed {listed:+.3f} ns"
        route = re.search(r"\bfrom ([^\s),;]+) to ([^\s),;]+)", row)
        if not route:
            return "the row names no path (from START to END)"
        if not (same_name(route.group(1), path[0]) and same_name(route.group(2), path[1])):
            return f"the worst path runs from {path[0]} to {path[1]}, not the listed one from {route.group(1)} to {route.group(2)}"
    elif -figure > listed:
        return f"{-figure:g} found, more than the listed {listed:g}"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", help="design name, such as kieserite_tile")
    parser.add_argument("reports", type=Path, help="the level's reports folder")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--drc-report", default="route_drc.rpt",
                        help="the router's violation report in the reports folder; the metal-only ECO writes "
                             "metal_eco_check.rpt from its check of the joined wires")
    args = parser.parse_args()

    print(f"check_flow: {args.level} from {args.reports}")
    pending = read_pending(args.pending)
    items = {}
    failed = 0
    readers = (read_timing, read_checks, lambda reports: read_violations(reports, args.drc_report))
    for reader, label in zip(readers, ("read_timing", "read_checks", "read_violations")):
        try:
            items.update(reader(args.reports))
        except (OSError, ValueError) as error:
            print(f"FAIL  {label}: {error}")
            failed += 1

    for item, (good, text, figure, path) in items.items():
        key = f"flow_{args.level}_{item}"
        if good and key in pending:
            print(f"FAIL  {item}: {text}, but {key} is still listed as pending")
            failed += 1
        elif good:
            print(f"PASS  {item}: {text}")
        elif key in pending:
            broken = hold_to_row(pending[key], figure, path)
            if broken:
                print(f"FAIL  {item}: {text}; {broken} in {key}")
                failed += 1
            else:
                print(f"OPEN  {item}: {text} (listed: {pending[key]})")
        else:
            print(f"FAIL  {item}: {text}, not listed in {args.pending}")
            failed += 1

    print(f"check_flow: {args.level}: {len(items) - failed if failed <= len(items) else 0} of {len(items)} items pass or are listed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
