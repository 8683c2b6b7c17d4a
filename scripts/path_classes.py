#!/usr/bin/env python3
"""Path classes

Sorts the endpoint list of scripts/endpoint_slacks.tcl into the classes of the timing plan and
prints the worst slack and the count of failing ends of each class. A path that no class takes
fails the run, so that a new kind of path is never hidden.
"""

import argparse
import re
import sys

# Classes by startpoint and endpoint
# Tile names are as they stand in the tile, and in the flat top behind u_tile_N/. Rules are tried
# in order, and the first match takes the path.
PE = r"(u_pe_0|g_row_1\.u_pe_1)"
REG = r"[^/]*"
TILE_RULES = [
    ("scan shift", r".*", r".*", "shift"),
    ("link launch to the tile edge", r".*", r"mesh_[we]_out.*", None),
    ("neighbor capture (operand and predicate select, ALU)", r"mesh_[we]_in.*", r".*", None),
    ("multiplier stage 1", r".*", PE + r"\.u_mul\.(partial_sum|partial_carry|stage_valid|stage_q15).*", None),
    ("multiplier stage 2", PE + r"\.u_mul\.(partial_sum|partial_carry|stage_valid|stage_q15).*", r".*", None),
    ("load stage t+4 (return into the load data register)", r"lsu_rsp_w_in.*", r"u_lsu\.load_(data|valid).*", None),
    ("request feedthrough", r"lsu_req_e_in.*", r"lsu_req_w_out.*", None),
    ("response feedthrough", r"lsu_rsp_w_in.*", r"lsu_rsp_e_out.*", None),
    ("scan return feedthrough", r"scan_ret_e_in.*", r"scan_ret_w_out.*", None),
    ("load stage t-1 (context to the request register)", r".*", r"(u_lsu\.request.*|lsu_req_w_out.*)", None),
    ("configuration chain", r"(cfg_w_in.*|u_chain\..*)", r".*", None),
    ("configuration chain", r".*", r"(cfg_e_out.*|u_chain\..*|u_params\..*)", None),
    ("address generators", r".*", r"u_lsu\.u_(load|store)_agu\..*", None),
    ("ALU result and route registers", r".*", PE + r"\.(alu_reg|route_reg).*", None),
    ("loop units", r".*", PE + r"\.u_loop\..*", None),
    ("context store and selects", r".*", r"(u_store_ls|g_row_1\.u_store|ctx_ls|g_row_1\.ctx|select_ls|g_row_1\.select|read_select|read_index|" + PE + r"\.rf).*", None),
    ("load-store unit, other", r".*", r"u_lsu\..*", None),
    ("reset and test inputs", r"(rst_n|scan_en|test_mode)", r".*", None),
    ("spare cells", r"spare_.*", r".*", None),
    ("clock-gate enables", r".*", r".*clockgate.*", None),
    ("scan ports and lockup latches", r".*", r"(scan_out.*|scan_lockup.*)", None),
    ("other tile registers", r".*", r".*", None),
]

TOP_RULES = [
    ("scan shift", r".*", r".*", "shift"),
    ("clock-domain crossings (max delay)", r".*", r".*u_sync.*", None),
    ("clock-domain crossings (max delay)", r"(rst_n|fabric_rst_n)", r".*", None),
    ("load stage t (tile request pins to the top request register)", r"u_tile_\d+/lsu_req.*", r".*", None),
    ("load stage t+2 (data bank SRAM to the bank read register)", r"u_memory\.g_bank.*u_sram.*", r".*", None),
    ("context bank SRAM reads", r"u_context_banks.*u_sram.*", r".*", None),
    ("load stage t+1 (request register to the data bank SRAM inputs)", r".*", r"u_memory\.g_bank.*u_sram.*", None),
    ("context bank SRAM inputs", r".*", r"u_context_banks.*u_sram.*", None),
    ("load stage t+4 (return register to the tile pins)", r".*", r"u_tile_\d+/lsu_rsp.*", None),
    ("load stage t+3 (bank read register to the return register)", r".*", r"u_memory\.return_q.*", None),
    ("neighbor path through the channel (tile views)", r"u_tile_\d+/mesh.*", r"u_tile_\d+/mesh.*", None),
    ("tile pins, other (configuration, scan, reset)", r".*", r"u_tile_\d+/.*", None),
    ("feeders and memory arbitration", r".*", r"(u_feeder_in|u_feeder_out|u_memory)\..*", None),
    ("configuration, parser, loader and kernel control", r".*", r"(u_config|u_parser|u_loader|u_kernel_ctrl|u_context_banks|u_status)\..*", None),
    ("stream ports", r"(s_axis.*|m_axis.*)", r".*", None),
    ("stream ports", r".*", r"(s_axis.*|m_axis.*|irq_done)", None),
    ("streams and FIFOs", r".*", r"(u_stream_in|u_stream_out|u_fifo_in|u_fifo_out|u_egress_mux)\..*", None),
    ("clock-gate enables", r".*", r".*clockgate.*", None),
    ("top logic, other", r".*", r".*", None),
]

FLAT_EXTRA = [
    ("neighbor path (tile to tile)", r"u_tile_(\d+)/.*", r"u_tile_(\d+)/.*", "cross"),
    ("load stage t (tile request register to the top request register)", r"u_tile_\d+/.*", r"u_memory\.request_q.*", None),
    ("load stage t+4 (return register to the tile load data register)", r"u_memory\.return_q.*", r"u_tile_\d+/.*", None),
]


def classify(rules, mode, start, end):
    for name, start_pattern, end_pattern, kind in rules:
        if kind == "shift":
            if mode == "shift":
                return name
            continue
        if mode == "shift":
            continue
        start_match = re.fullmatch(start_pattern, start)
        end_match = re.fullmatch(end_pattern, end)
        if not (start_match and end_match):
            continue
        if kind == "cross" and start_match.group(1) == end_match.group(1):
            continue
        return name
    return None


def tile_local(name):
    match = re.fullmatch(r"u_tile_\d+/(.*)", name)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=["tile", "top", "flat"])
    parser.add_argument("slacks", help="func mode endpoint list")
    parser.add_argument("--shift", help="shift mode endpoint list")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    classes = {}
    order = []
    unclassified = []
    inputs = [(args.slacks, "func")] + ([(args.shift, "shift")] if args.shift else [])
    for path, mode in inputs:
        print(f"path classes: reading {path} ({mode})", file=sys.stderr)
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if len(fields) != 4 or fields[0] not in ("max", "min"):
                    sys.exit(f"path classes: {path}:{number}: line not parsed: {line.strip()}")
                delay, start, end, slack = fields[0], fields[1], fields[2], float(fields[3])
                if args.level == "tile":
                    name = classify(TILE_RULES, mode, start, end)
                elif args.level == "top":
                    name = classify(TOP_RULES, mode, start, end)
                else:
                    name = classify(FLAT_EXTRA, mode, start, end)
                    if name is None:
                        local_start, local_end = tile_local(start), tile_local(end)
                        if local_start is not None and local_end is not None:
                            tile_name = classify(TILE_RULES, mode, local_start, local_end)
                            name = tile_name and "tile: " + tile_name
                        else:
                            name = classify(TOP_RULES, mode, start, end)
                            name = name and "top: " + name
                if name is None:
                    unclassified.append(line.strip())
                    continue
                if name not in classes:
                    classes[name] = {"max": [None, 0, 0], "min": [None, 0, 0]}
                    order.append(name)
                entry = classes[name][delay]
                entry[0] = slack if entry[0] is None else min(entry[0], slack)
                entry[1] += slack < 0.0
                entry[2] += 1

    if unclassified:
        print("\n".join(unclassified[:20]), file=sys.stderr)
        sys.exit(f"path classes: {len(unclassified)} paths in no class")

    def cell(value):
        return "-" if value is None else f"{value:+.3f}"

    print(args.title)
    print(f"{'class':66s} {'setup':>8s} {'fail':>5s} {'ends':>6s} {'hold':>8s} {'fail':>5s}")
    for name in order:
        setup, hold = classes[name]["max"], classes[name]["min"]
        print(f"{name:66s} {cell(setup[0]):>8s} {setup[1]:5d} {setup[2]:6d} {cell(hold[0]):>8s} {hold[1]:5d}")


if __name__ == "__main__":
    main()
