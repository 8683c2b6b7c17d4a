#!/usr/bin/env python3
# Netlist file list for four-state simulation

import argparse
import os
import re
import sys
from pathlib import Path

CELL_MODELS = ("sg13g2_udp.v", "sg13g2_stdcell.v")
PHYSICAL_CELLS = re.compile(r"sg13g2_(fill|decap|antenna|tie)\w*")
MODULE = re.compile(r"^\s*module\s+(\\\S+|\w+)", re.M)
PRIMITIVE = re.compile(r"^\s*primitive\s+(\w+)", re.M)
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
PORT = re.compile(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "endmodule"}


class FileListError(Exception):
    pass


def read(path):
    try:
        return Path(path).read_text(errors="replace")
    except OSError as error:
        raise FileListError(f"cannot read {path}: {error.strerror}")


def expand(path):
    expanded = os.path.expandvars(path)
    if "$" in expanded:
        raise FileListError(f"{path}: an environment variable in it is not set")
    return expanded


def modules(path):
    text = read(path)
    return {name.lstrip("\\") for name in MODULE.findall(text) + PRIMITIVE.findall(text)}


def instances(path):
    """Master and count of each instance, without the declarations."""
    masters = {}
    for master, _ in INSTANCE.findall(read(path)):
        if master in KEYWORDS:
            continue
        masters[master.lstrip("\\")] = masters.get(master.lstrip("\\"), 0) + 1
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench-list", required=True, help="file list of the RTL bench, such as tb/files.f")
    parser.add_argument("--tile", required=True, help="routed netlist of the tile")
    parser.add_argument("--top", required=True, help="routed netlist of the top")
    parser.add_argument("--top-module", default="kieserite")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Split the bench's list
    # Its paths are relative to the folder that holds the bench folder, which is the repository
    # for tb/ and the patched copy for the ECO bench.
    bench_list = Path(args.bench_list)
    root = bench_list.parent.parent
    bench_folder = bench_list.parent.name
    options, library_models, bench_models, bench_files, dropped = [], [], [], [], []
    words = read(bench_list).split()
    index = 0
    while index < len(words):
        word = words[index]
        index += 1
        if word.startswith("+define+"):
            options.append(word)
        elif word in ("-y", "-v"):
            dropped.append(f"{word} {words[index]}")
            index += 1
        elif word.startswith("+libext+"):
            dropped.append(word)
        elif word.startswith("-") or word.startswith("+"):
            raise FileListError(f"{bench_list}: option {word} is not known to this list")
        elif word.startswith("$"):
            library_models.append(expand(word))
        elif Path(word).parts[0] == bench_folder and "models" in Path(word).parts:
            bench_models.append(str(root / word))
        elif Path(word).parts[0] == bench_folder:
            bench_files.append(str(root / word))
        else:
            dropped.append(word)
    print(f"netlist list: {len(bench_files)} bench files, {len(library_models)} library models from {bench_list}")

    # Cell models of the kit
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise FileListError("PDK_ROOT is not set")
    cell_folder = Path(pdk_root) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    cell_models = [str(cell_folder / name) for name in CELL_MODELS]
    defined = {}
    for path in cell_models + library_models + [args.tile, args.top]:
        for name in modules(path):
            defined.setdefault(name, path)

    # Replace the bench's own cell models by the kit's
    # A bench model of a cell that the kit also models would be defined twice.
    for path in bench_models:
        names = modules(path)
        if names and names <= defined.keys():
            print(f"netlist list: {path} left out, the kit models {', '.join(sorted(names))}")
            dropped.append(path)
        else:
            library_models.append(path)
            for name in names:
                defined.setdefault(name, path)

    # Check every master has a model
    used = {}
    for path in (args.tile, args.top):
        for master, count in instances(path).items():
            used[master] = used.get(master, 0) + count
    missing = sorted(name for name in used if name not in defined)
    if missing:
        raise FileListError(f"masters without a model ({len(missing)}): {', '.join(missing)}")
    physical = {name: count for name, count in used.items() if PHYSICAL_CELLS.fullmatch(name)}
    for name in sorted(physical):
        print(f"netlist list: {physical[name]} instances of {name}, modelled in {Path(defined[name]).name}")
    print(f"netlist list: {len(used)} masters in the netlists, each with a model")

    # Check the bench drives every input of the top
    top_text = read(args.top)
    match = re.search(rf"^\s*module\s+{re.escape(args.top_module)}\b(.*?)^\s*endmodule", top_text, re.M | re.S)
    if not match:
        raise FileListError(f"{args.top} has no module {args.top_module}")
    bench_text = "".join(read(path) for path in bench_files)
    undriven = [port for port in PORT.findall(match.group(1)) if not re.search(rf"\.{re.escape(port)}\s*\(", bench_text)]
    if undriven:
        raise FileListError(f"the bench connects no signal to inputs {', '.join(undriven)} of {args.top_module}")

    # Write the list
    # Timing checks and paths are off, so every cell switches in zero time.
    lines = [
        f"// Generated by scripts/netlist_filelist.py from {bench_list}, {args.tile} and {args.top}",
        "-nospecify",
        *options,
        *cell_models,
        *library_models,
        args.tile,
        args.top,
        *bench_files,
    ]
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    print(f"netlist list: {out} written, {', '.join(dropped)} left out")


if __name__ == "__main__":
    try:
        main()
    except FileListError as error:
        print(f"netlist list: {error}", file=sys.stderr)
        sys.exit(1)
