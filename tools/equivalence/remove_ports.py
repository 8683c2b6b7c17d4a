#!/usr/bin/env python3
# Port removal for a netlist copy

import argparse
import re
import sys


def say(text):
    print(f"remove_ports: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("input")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.input) as source:
        text = source.read()

    # Find the top module's port list
    header = re.search(r"\bmodule\s+" + re.escape(arguments.top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        say(f"no module {arguments.top} in {arguments.input}")
        return 1
    ports = [name.strip() for name in header.group(1).split(",")]

    for port in arguments.port:
        if port not in ports:
            say(f"{arguments.top} has no port {port}")
            return 1
        ports.remove(port)

        # Turn its declaration into a wire, so the cells that drive it still connect
        declaration = re.compile(r"^(\s*)output\s+(?:wire\s+)?(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", re.M)
        found = declaration.findall(text, header.end())
        if len(found) != 1:
            say(f"expected one output declaration of {port}, found {len(found)}")
            return 1
        body = declaration.sub(lambda match: f"{match.group(1)}wire {match.group(2) or ''}{port};", text[header.end():], count=1)
        text = text[:header.end()] + body
        say(f"took {port} off {arguments.top}")

    # Write the new port list
    port_list = ",\n    ".join(ports)
    text = text[:header.start(1)] + port_list + text[header.end(1):]
    with open(arguments.output, "w") as result:
        result.write(text)
    say(f"wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
