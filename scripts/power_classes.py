#!/usr/bin/env python3
# Power by class

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

SRAM = "RM_IHPSG13_1P_256x32_c2_bm_bist"
TILE = "kieserite_tile"
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class PowerError(Exception):
    pass


def say(text):
    print(f"power_classes: {text}", flush=True)


def cell_class(instance, cell):
    if cell == SRAM:
        return "SRAM macros"
    if cell == TILE:
        return "tiles"
    if cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp"):
        return "clock gates"
    if re.fullmatch(r"clkbuf_\S+|clkload\d+|cts_\S+|u_tile_\d+_clock_delay\S*", instance):
        return "clock buffers"
    if re.match(r"sg13g2_(sdfrbp|dfrbp|sdfbb|dfrbpq|sdfrbpq)", cell):
        return "registers"
    if re.match(r"sg13g2_(dllrq|dlhq|dlhr|dllr)", cell):
        return "latches"
    if re.match(r"sg13g2_(fill|decap)", cell):
        return "fillers and decaps"
    return "combinational"


# Register name without its bit index and the synthesis suffix
def register_of(instance):
    name = re.sub(r"\$_\w+_$", "", instance)
    name = re.sub(r"\[\d+\]", "[]", name)
    return name


def read_instances(path):
    if not path.is_file():
        raise PowerError(f"{path} is missing")
    rows = []
    with path.open() as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != HEADER:
            raise PowerError(f"{path}: header {header}, expected {HEADER}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(HEADER):
                raise PowerError(f"{path}:{number}: {len(row)} fields in {row}")
            try:
                values = [float(field) for field in row[2:]]
            except ValueError as error:
                raise PowerError(f"{path}:{number}: {error}") from None
            rows.append((row[0], row[1], *values))
    if not rows:
        raise PowerError(f"{path}: no instances")
    return rows


# Toggle rate of each register output from the activity that sign-off annotated
def read_output_toggles(path):
    if not path.is_file():
        raise PowerError(f"{path} is missing")
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    toggles = {}
    clock_rate = None
    lines = path.read_text().splitlines()
    # Stop at the loop that applies the table
    ends = [number for number, line in enumerate(lines) if line.startswith("foreach {objects setter}")]
    if len(ends) != 1:
        raise PowerError(f"{path}: {len(ends)} loops that apply the activity, expected one")
    for number, line in enumerate(lines[:ends[0]], start=1):
        match = pattern.match(line)
        if not match:
            raise PowerError(f"{path}:{number}: unparsed line {line[:80]}")
        pin = match[1].replace("\\", "")
        if pin == "clk":
            clock_rate = float(match[2])
        elif pin.endswith(".Q"):
            toggles[pin[:-2]] = float(match[2])
    if clock_rate is None:
        raise PowerError(f"{path}: no activity for clk")
    return toggles, clock_rate


def summarize(directory, report, tile_power, idle_share):
    rows = read_instances(directory / "power" / "instances.tsv")
    toggles, clock_rate = read_output_toggles(directory / "activity" / "activity.tcl")

    # Count each tile at the power of the tile's own sign-off run
    tiles = sum(1 for row in rows if row[1] == TILE)
    if tiles and tile_power is None:
        raise PowerError(f"{tiles} tiles in the level, and no --tile-report")
    rows = [row if row[1] != TILE else (*row[:5], tile_power) for row in rows]
    total = sum(row[5] for row in rows)
    expected = report["figures"]["power_mw"] / 1e3
    if abs(total - expected) > 1e-3 * expected:
        raise PowerError(f"instances add up to {total * 1e3:.3f} mW, the report gives {expected * 1e3:.3f} mW")

    classes = defaultdict(lambda: [0, 0.0])
    registers = defaultdict(lambda: {"bits": 0, "power": 0.0, "idle": 0, "enable": False})
    leakage = 0.0
    for instance, cell, internal, switching, leak, power in rows:
        label = cell_class(instance, cell)
        classes[label][0] += 1
        classes[label][1] += power
        leakage += leak
        if label == "registers":
            if instance not in toggles:
                raise PowerError(f"no output activity for register {instance}")
            group = registers[register_of(instance)]
            group["bits"] += 1
            group["power"] += power
            group["enable"] |= "$_DFFE_" in instance
            if toggles[instance] <= idle_share * clock_rate:
                group["idle"] += 1
    return total, classes, registers, leakage


def main():
    parser = argparse.ArgumentParser(description="Power of a level by class, from sign-off's power run")
    parser.add_argument("signoff_dir", type=Path, help="sign-off folder of the level (build/signoff/NAME)")
    parser.add_argument("--tile-report", type=Path, help="report.json of the tile's sign-off run, for a top")
    parser.add_argument("--registers", type=int, default=25, help="register groups to list")
    parser.add_argument("--idle-share", type=float, default=0.001,
                        help="output toggles per clock edge under which a register bit counts as idle")
    args = parser.parse_args()

    try:
        report_path = args.signoff_dir / "report.json"
        if not report_path.is_file():
            raise PowerError(f"{report_path} is missing")
        report = json.loads(report_path.read_text())
        say(f"reading {args.signoff_dir}")
        tile_power = None
        if args.tile_report:
            if not args.tile_report.is_file():
                raise PowerError(f"{args.tile_report} is missing")
            tile_power = json.loads(args.tile_report.read_text())["figures"]["power_mw"] / 1e3
        total, classes, registers, leakage = summarize(args.signoff_dir, report, tile_power, args.idle_share)
    except (PowerError, KeyError, json.JSONDecodeError) as error:
        say(f"FAIL {error}")
        return 1

    print(f"total {total * 1e3:.3f} mW, leakage {leakage * 1e3:.4f} mW")
    print("class,cells,mW")
    for label, (count, power) in sorted(classes.items(), key=lambda item: -item[1][1]):
        print(f"{label},{count},{power * 1e3:.3f}")
    print("register,bits,idle bits,enable,mW")
    ranked = sorted(registers.items(), key=lambda item: -item[1]["power"])
    for name, group in ranked[:args.registers]:
        print(f"{name},{group['bits']},{group['idle']},{'yes' if group['enable'] else 'no'},{group['power'] * 1e3:.3f}")
    idle_enable = [group for group in registers.values() if group["enable"]]
    bits = sum(group["bits"] for group in idle_enable)
    idle = sum(group["idle"] for group in idle_enable)
    power = sum(group["power"] for group in idle_enable)
    print(f"registers with an enable: {bits} bits, {idle} idle, {power * 1e3:.3f} mW")
    plain = [group for group in registers.values() if not group["enable"]]
    print(f"registers without an enable: {sum(group['bits'] for group in plain)} bits, "
          f"{sum(group['idle'] for group in plain)} idle, {sum(group['power'] for group in plain) * 1e3:.3f} mW")
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
