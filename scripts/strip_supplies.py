#!/usr/bin/env python3
"""Logic of an LVS netlist, without its supply connections"""

import argparse
import re
import sys
from pathlib import Path

SUPPLY_NETS = {"VDD", "VSS"}
SUPPLY_PINS = {"VDD": "VDD", "VDD!": "VDD", "VDDARRAY!": "VDD", "VSS": "VSS", "VSS!": "VSS"}
INSTANCE = re.compile(r"^\s*(\\\S+|[\w$]+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"^\s*\.(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
WORD = re.compile(r"\\\S+|[\w$]+")


class NetlistError(Exception):
    pass


def split_top_level(text):
    """Split at the commas that lie outside braces and parentheses."""
    parts, depth, start = [], 0, 0
    for index, character in enumerate(text):
        if character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        elif character == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part for part in parts if part.strip()]


def names(expression):
    return {word.lstrip("\\") for word in WORD.findall(expression)}


def strip(text):
    statements = text.split(";")
    kept = []
    counts = {"connections": 0, "instances": 0, "bare": []}
    for statement in statements:
        body = re.sub(r"//[^\n]*", "", statement)
        words = body.split()
        if not words:
            kept.append(statement)
            continue
        keyword = words[0]

        # Drop the supply ports from the header and their declarations
        if keyword == "module":
            header = re.match(r"(\s*module\s+\S+\s*\()(.*)(\)\s*)$", body, re.S)
            if not header:
                raise NetlistError(f"cannot read module header '{body.strip()[:60]}'")
            ports = [port for port in split_top_level(header[2]) if port.strip() not in SUPPLY_NETS]
            kept.append(header[1] + ",".join(ports) + header[3])
            continue
        if keyword in ("input", "output", "inout", "wire") and names(" ".join(words[1:])) & SUPPLY_NETS:
            if keyword == "inout" and len(words) == 2:
                continue
            raise NetlistError(f"supply net in '{body.strip()}'")
        if keyword in ("input", "output", "inout", "wire", "endmodule"):
            kept.append(statement)
            continue
        if keyword == "assign":
            if names(body) & SUPPLY_NETS:
                raise NetlistError(f"supply net in '{body.strip()}'")
            kept.append(statement)
            continue

        # Take the supply connections off each instance
        instance = INSTANCE.match(body)
        if not instance:
            raise NetlistError(f"cannot read statement '{body.strip()[:60]}'")
        cell, name, connections = instance.groups()
        signal = []
        supplied = set()
        for connection in split_top_level(connections):
            parts = CONNECTION.match(connection)
            if not parts:
                raise NetlistError(f"{name}: cannot read connection '{connection.strip()}'")
            pin, net = parts[1].lstrip("\\"), parts[2].strip()
            if pin in SUPPLY_PINS:
                if net != SUPPLY_PINS[pin]:
                    raise NetlistError(f"{name}: supply pin {pin} on {net}, not on {SUPPLY_PINS[pin]}")
                counts["connections"] += 1
                supplied.add(net)
            elif names(net) & SUPPLY_NETS:
                raise NetlistError(f"{name}: signal pin {pin} on a supply net ({net})")
            else:
                signal.append(connection)
        counts["instances"] += 1
        if supplied != SUPPLY_NETS:
            counts["bare"].append(name)
        prefix = statement[: len(statement) - len(statement.lstrip())]
        kept.append(f"{prefix}{cell} {name} ({','.join(signal)})")
    return ";".join(kept), counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    args = parser.parse_args()
    try:
        text, counts = strip(args.netlist.read_text())
    except (OSError, NetlistError) as error:
        print(f"strip_supplies: FAIL: {error}")
        return 1
    if counts["bare"]:
        print(f"strip_supplies: FAIL: {len(counts['bare'])} instances without both supplies, such as {counts['bare'][:5]}")
        return 1
    args.output.write_text(text)
    print(f"strip_supplies: took {counts['connections']} supply connections off {counts['instances']} instances")
    print(f"strip_supplies: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
