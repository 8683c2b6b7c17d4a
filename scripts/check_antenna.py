#!/usr/bin/env python3
"""Antenna check across hardened blocks"""

import argparse
import os
import re
import subprocess
import sys
import threading
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# The kit's deck takes a net with a diode as protected even where only a higher metal joins the
# diode, so it passes most gates behind a tile's edge. The stricter deck drops a layer's area once a
# diode is joined up to that layer, and holds every net to the limits without a diode.
EDITS = (
    ("flag every net as without a diode", r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    ("add the diodes to each layer's nets", r"\{ var =>", '{ "d" => diode, var =>'),
    ("drop a layer's area once a diode is joined", r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>"),
)

# Cumulative rules whose report gives the ratio, with the property that holds it
METAL_STEPS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
               "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIA_STEPS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
             "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
NUMBER = r"-?\d+(?:\.\d+)?(?:e[-+]?\d+)?"
POINTS = rf"{NUMBER},{NUMBER}(?:;{NUMBER},{NUMBER})*"
SHAPE = re.compile(rf"(?:polygon|box): \(({POINTS}(?:/{POINTS})*)\)$")
PROPERTY = re.compile(rf"\[#(\w+)\] float: ({NUMBER})$")


class CheckError(Exception):
    pass


def progress(message):
    print(f"antenna: {message}", flush=True)


def kit_deck():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckError("PDK_ROOT is not set")
    path = Path(pdk) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
    if not path.is_file():
        raise CheckError(f"{path} does not exist")
    return path


def write_strict_deck(source, target):
    text = source.read_text()
    for name, pattern, replacement in EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            raise CheckError(f"cannot {name}: /{pattern}/ matches {count} times in {source}, not once")

    # Point the rule tables at the kit, because the deck looks for them beside itself.
    text, count = re.subn(r"(?m)^ *script_dir = .*$", f"  script_dir = '{source.parent}'", text)
    if count != 1:
        raise CheckError(f"cannot set the rule folder: script_dir is set {count} times in {source}, not once")

    target.write_text(text)


def run_deck(deck, gds, top, report, log, threads, timeout):
    # Give whole paths, because the deck takes a relative report path from the layout's folder.
    command = ["klayout", "-b", "-r", str(deck.resolve()), "-rd", f"input={gds.resolve()}", "-rd", f"topcell={top}",
               "-rd", f"report={report.resolve()}", "-rd", f"threads={threads}", "-rd", "run_mode=deep"]
    progress(" ".join(command))
    start = time.monotonic()
    with open(log, "w") as log_file:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        timer = threading.Timer(timeout, process.kill)
        timer.start()
        errors = []
        for line in process.stdout:
            log_file.write(line)
            print(f"  {line.rstrip()}", flush=True)
            if line.startswith("ERROR"):
                errors.append(line.strip())
        status = process.wait()
        timer.cancel()
    elapsed = time.monotonic() - start
    if elapsed >= timeout:
        raise CheckError(f"the deck was stopped after {timeout:.0f} s")
    if status != 0:
        raise CheckError(f"the deck exited with status {status} after {elapsed:.0f} s (log in {log})")

    # Fail on an error line too, because KLayout can report one and still exit with status 0.
    if errors:
        raise CheckError(f"the deck reported {errors[0]}")
    progress(f"the deck ran for {elapsed:.0f} s")


def parse_location(text, rule):
    match = SHAPE.match(text)
    if not match:
        raise CheckError(f"{rule}: cannot parse the value '{text}'")
    numbers = [float(value) for value in re.findall(NUMBER, match.group(1))]
    xs, ys = numbers[0::2], numbers[1::2]
    return (min(xs), min(ys), max(xs), max(ys))


def parse_report(path):
    if not path.is_file():
        raise CheckError(f"the report {path} is missing")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise CheckError(f"cannot parse {path}: {error}")
    if root.tag != "report-database" or root.find("items") is None:
        raise CheckError(f"{path} is not a report database with items")

    rules = [name.text for name in root.iterfind("categories/category/name")]
    if "Ant.a" not in rules or not any(rule.startswith("Ant.b_") for rule in rules):
        raise CheckError(f"{path} lacks the antenna rules (found {len(rules)} categories)")

    # Read the cells and where each is placed
    cells = {}
    for cell in root.iterfind("cells/cell"):
        name = (cell.findtext("name") or "").strip()
        variant = (cell.findtext("variant") or "").strip()
        placements = [f"{(ref.findtext('trans') or '').strip()} in {(ref.findtext('parent') or '').strip()}"
                      for ref in cell.iterfind("references/ref")]
        cells[f"{name}:{variant}" if variant else name] = placements

    violations = []
    for item in root.iterfind("items/item"):
        rule = (item.findtext("category") or "").strip().strip("'")
        if rule not in rules:
            raise CheckError(f"an item names the unknown rule '{rule}'")
        cell = (item.findtext("cell") or "").strip()
        if cell not in cells:
            raise CheckError(f"{rule}: an item names the unknown cell '{cell}'")
        location = None
        properties = {}
        for value in item.iterfind("values/value"):
            text = (value.text or "").strip()
            match = PROPERTY.match(text)
            if match:
                properties[match.group(1)] = float(match.group(2))
            elif text.startswith("[#"):
                raise CheckError(f"{rule}: cannot parse the property '{text}'")
            elif location is None:
                location = parse_location(text, rule)
            else:
                raise CheckError(f"{rule}: an item has a second shape '{text}'")
        if location is None:
            raise CheckError(f"{rule}: an item has no shape")
        violations.append({"rule": rule, "cell": cell, "location": location, "ratio": rule_ratio(rule, properties)})
    return violations, cells


def rule_ratio(rule, properties):
    kind, _, layer = rule.partition("_")
    name = (METAL_STEPS if kind in ("Ant.b", "Ant.e") else VIA_STEPS).get(layer)
    if name is None:
        return None
    if name not in properties:
        raise CheckError(f"{rule}: the item has no {name} property")
    return properties[name]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", type=Path)
    parser.add_argument("top")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tolerate", type=float, default=220.0,
                        help="largest Metal ratio that may stand against the limit of 200")
    parser.add_argument("--timeout", type=float, default=3 * 3600)
    parser.add_argument("--report", type=Path, help="read this report and skip the deck")
    arguments = parser.parse_args()

    try:
        report = arguments.report
        if report is None:
            if not arguments.gds.is_file():
                raise CheckError(f"{arguments.gds} does not exist")
            arguments.out.mkdir(parents=True, exist_ok=True)

            # Write the stricter deck from the installed one
            source = kit_deck()
            deck = arguments.out / "antenna_strict.drc"
            write_strict_deck(source, deck)
            progress(f"wrote {deck} from {source}")

            # Run it on the layout
            report = arguments.out / "antenna.lyrdb"
            report.unlink(missing_ok=True)
            run_deck(deck, arguments.gds, arguments.top, report, arguments.out / "antenna.log",
                     arguments.threads, arguments.timeout)

        # Read the violations
        violations, cells = parse_report(report)
        progress(f"read {len(violations)} violations from {report}")
    except CheckError as error:
        progress(f"FAIL {error}")
        return 1

    # Name the placements of each cell below the top that holds a violation
    # The deck keeps a net that lies wholly inside a placed block in that block's own coordinates,
    # and the report lists only one of its placements.
    for cell in sorted({violation["cell"] for violation in violations} - {arguments.top}):
        placements = ", ".join(cells[cell]) or "no placement listed"
        progress(f"locations in {cell} are its own and hold in each of its placements ({placements})")

    # List each violation, tolerated or failing
    # Only the metal rules may stand up to the tolerance, because it is given against their limit of 200.
    failed = 0
    for violation in sorted(violations, key=lambda entry: (entry["rule"], entry["cell"], entry["location"])):
        x0, y0, x1, y1 = violation["location"]
        ratio = violation["ratio"]
        metal = violation["rule"].startswith("Ant.b_")
        tolerated = metal and ratio is not None and ratio <= arguments.tolerate
        failed += not tolerated
        ratio_text = "no ratio in the report" if ratio is None else f"ratio {ratio:.1f}"
        verdict = f"tolerated (at most {arguments.tolerate:g})" if tolerated else "FAIL"
        print(f"  {verdict:<22} {violation['rule']:<16} {violation['cell']} ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})"
              f"  {ratio_text}")

    tolerated = len(violations) - failed
    if failed:
        progress(f"FAIL {failed} violations fail, {tolerated} tolerated, in {arguments.top}")
        return 1
    progress(f"pass: {tolerated} violations tolerated, none fail, in {arguments.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
