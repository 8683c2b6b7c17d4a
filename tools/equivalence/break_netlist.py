#!/usr/bin/env python3
# Faulty netlist copy for the failing run

import argparse
import re
import sys


def say(text):
    print(f"break_netlist: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell", required=True, help="library cell whose instance is changed")
    parser.add_argument("--index", type=int, default=0, help="which instance of the cell, in file order")
    parser.add_argument("--into", help="another cell with the same pins, which changes the function")
    parser.add_argument("--swap", nargs=2, metavar="PIN", help="two input pins whose nets are exchanged")
    parser.add_argument("input")
    parser.add_argument("output")
    arguments = parser.parse_args()
    if bool(arguments.into) == bool(arguments.swap):
        say("give exactly one of --into and --swap")
        return 2

    with open(arguments.input) as source:
        text = source.read()

    # Find the instance
    instances = list(re.finditer(r"^(\s*)" + re.escape(arguments.cell) + r"\s+(\S+)\s*\((.*?)\);", text, re.M | re.S))
    if arguments.index >= len(instances):
        say(f"{len(instances)} instances of {arguments.cell}, none at {arguments.index}")
        return 2
    instance = instances[arguments.index]
    name = instance.group(2)
    connections = instance.group(3)

    # Change the cell or exchange two nets
    if arguments.into:
        changed = f"{instance.group(1)}{arguments.into} {name} ({connections});"
        say(f"{name}: {arguments.cell} becomes {arguments.into}")
    else:
        nets = {}
        for pin in arguments.swap:
            found = re.search(r"\." + re.escape(pin) + r"\s*\(([^()]*)\)", connections)
            if not found:
                say(f"{name} has no pin {pin}")
                return 2
            nets[pin] = found.group(1)
        first, second = arguments.swap
        for pin, net in ((first, nets[second]), (second, nets[first])):
            connections = re.sub(r"\." + re.escape(pin) + r"\s*\([^()]*\)", f".{pin}({net})", connections, count=1)
        changed = f"{instance.group(1)}{arguments.cell} {name} ({connections});"
        say(f"{name}: {first} now reads {nets[second]}, {second} reads {nets[first]}")

    with open(arguments.output, "w") as result:
        result.write(text[:instance.start()] + changed + text[instance.end():])
    say(f"wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
