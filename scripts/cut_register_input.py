#!/usr/bin/env python3
"""Cut one register input of a netlist to a new input port"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--module", required=True)
    parser.add_argument("--instance", required=True, help="register instance, as written in the netlist without escape")
    parser.add_argument("--pin", default="D")
    parser.add_argument("--port", required=True, help="name of the new input port")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    text = args.netlist.read_text()
    print(f"cut_register_input: {args.instance}/{args.pin} of {args.module} to port {args.port}")

    # Add the port to the module's header and declarations
    header = re.search(rf"module\s+{re.escape(args.module)}\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"cut_register_input: FAIL: no module {args.module} in {args.netlist}")
    if re.search(rf"\b{re.escape(args.port)}\b", text):
        sys.exit(f"cut_register_input: FAIL: {args.port} is already a name in {args.netlist}")
    ports = header.group(1).rstrip()
    text = text[:header.start(1)] + ports + f",\n    {args.port}" + text[header.end(1):]
    end = text.index(";", text.index(f",\n    {args.port}", header.start())) + 1
    text = text[:end] + f"\n input {args.port};" + text[end:]

    # Move the register's pin to the port
    escaped = "\\" + args.instance + " " if re.search(r"[^A-Za-z0-9_]", args.instance) else args.instance
    start = text.find(escaped + " (")
    if start < 0:
        start = text.find(escaped + "(")
    if start < 0:
        sys.exit(f"cut_register_input: FAIL: no instance {args.instance}")
    stop = text.index(");", start)
    body = text[start:stop]
    pin = re.search(rf"\.{re.escape(args.pin)}\(([^()]*)\)", body)
    if not pin:
        sys.exit(f"cut_register_input: FAIL: {args.instance} has no connected pin {args.pin}")
    print(f"cut_register_input: {args.pin} was on {pin.group(1).strip()}")
    body = body[:pin.start(1)] + args.port + body[pin.end(1):]
    text = text[:start] + body + text[stop:]

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"cut_register_input: wrote {args.out}")


if __name__ == "__main__":
    main()
