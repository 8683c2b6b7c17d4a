#!/usr/bin/env python3
# Corner copy of a SPEF file

import argparse
import os
import sys


def scale_line(line, section, factor):
    fields = line.split()
    if line.startswith("*D_NET"):
        if len(fields) != 3:
            raise ValueError(f"unreadable net header: {line.strip()}")
        return f"*D_NET {fields[1]} {float(fields[2]) * factor:.6g}\n", "net"
    if line.startswith("*"):
        return line, fields[0][1:] if fields else section
    if section == "CAP" and fields:
        # Scale a capacitance to ground (3 fields) or between two nets (4 fields)
        if len(fields) not in (3, 4):
            raise ValueError(f"unreadable capacitance: {line.strip()}")
        fields[-1] = f"{float(fields[-1]) * factor:.6g}"
        return " ".join(fields) + "\n", section
    return line, section


def main():
    parser = argparse.ArgumentParser(description="Scale every capacitance of a SPEF file by a factor.")
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--cap-factor", type=float, required=True)
    args = parser.parse_args()

    # Check that the file is a SPEF in picofarads
    nets = caps = 0
    section = ""
    seen_unit = False
    temporary = args.output + ".next"
    with open(args.input) as source, open(temporary, "w") as target:
        for line in source:
            if line.startswith("*C_UNIT"):
                if line.split()[1:] != ["1", "PF"]:
                    raise ValueError(f"unexpected capacitance unit: {line.strip()}")
                seen_unit = True
            scaled, section = scale_line(line, section, args.cap_factor)
            if line.startswith("*D_NET"):
                nets += 1
            elif section == "CAP" and not line.startswith("*") and line.strip():
                caps += 1
            target.write(scaled)
    if not seen_unit or nets == 0:
        os.remove(temporary)
        sys.exit(f"scale_spef: {args.input} has no capacitance unit or no nets")
    os.replace(temporary, args.output)
    print(f"scale_spef: {nets} nets, {caps} capacitances scaled by {args.cap_factor} into {args.output}")


if __name__ == "__main__":
    main()
