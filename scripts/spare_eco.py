#!/usr/bin/env python3
"""Metal-only ECO on spare cells"""

import argparse
import fnmatch
import itertools
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import liberty  # noqa: E402
from eco_patch import WIDTH, Cells, Design, Netlist, PatchError, compile_function, sink_pins  # noqa: E402
from layout_reader import read_def  # noqa: E402

MAX_LEAVES = 10
MAX_SUPPORT = 24
SPARE = re.compile(r"^spare_(\d+)_([a-z]+)(\d+)$")


def say(line):
    print(f"spare_eco: {line}", flush=True)


def read_json(path):
    return json.loads(Path(path).read_text())


def write_json(path, data):
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text(json.dumps(data, indent=2, sort_keys=True) + "\n")


# Signatures
def support(design, net):
    """Source keys (registers, blocks, ports) in the cone of a net"""
    seen = set()
    sources = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen or current.startswith("1'b") or current not in design.driver:
            continue
        seen.add(current)
        name, pin = design.driver[current]
        if design.is_source(name, pin):
            sources.add(design.source_key(name, pin))
            continue
        master, pins = design.netlist.insts[name]
        for p, n in pins.items():
            if design.cells.direction(master, p) == "input":
                stack.append(n)
    return sources


def exact_values(design, nets, variables, mask):
    """Every value of some nets over all assignments of the sources in variables"""
    values = {}
    functions = {}
    for net in nets:
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current.startswith("1'b"):
                values[current] = mask if current == "1'b1" else 0
                stack.pop()
                continue
            if current not in design.driver:
                raise PatchError(f"net {current} has no driver")
            name, pin = design.driver[current]
            if design.is_source(name, pin):
                key = design.source_key(name, pin)
                if key not in variables:
                    raise PatchError(f"source {key} is outside the support")
                values[current] = variables[key]
                stack.pop()
                continue
            master, pins = design.netlist.insts[name]
            cell = design.kind(master)
            inputs = {p: n for p, n in pins.items() if cell["pins"][p]["direction"] == "input"}
            waiting = [n for n in inputs.values() if n not in values]
            if waiting:
                stack.extend(waiting)
                continue
            key = (master, pin)
            if key not in functions:
                functions[key] = compile_function(cell["pins"][pin]["function"])
            values[current] = functions[key]({p: values[n] for p, n in inputs.items()}, mask) & mask
            stack.pop()
    return values


def variable_words(keys):
    """Truth-table words of the sources, one bit for each assignment"""
    size = 1 << len(keys)
    mask = (1 << size) - 1
    words = {}
    for index, key in enumerate(keys):
        block = 1 << index
        pattern = ((1 << block) - 1) << block
        period = 2 * block
        word = 0
        for start in range(0, size, period):
            word |= pattern << start
        words[key] = word & mask
    return words, mask


def minterm_masks(words, mask):
    """Bit mask of the assignments in each minterm of the leaves, first leaf as the highest bit"""
    masks = {}
    for values in itertools.product((0, 1), repeat=len(words)):
        selected = mask
        for value, word in zip(values, words):
            selected &= word if value else ~word & mask
        index = int("".join(map(str, values)), 2) if values else 0
        masks[index] = selected
    return masks


def conflicts(target, words, mask):
    """Number of minterms of the leaves in which the target takes both values"""
    count = 0
    for selected in minterm_masks(words, mask).values():
        ones = target & selected
        if ones and ones != selected:
            count += 1
    return count


def truth_table(target, words, mask):
    """On-set of the target over the leaves; a minterm that no assignment reaches goes to 0"""
    table = []
    for index, selected in sorted(minterm_masks(words, mask).items()):
        ones = target & selected
        if ones and ones != selected:
            raise PatchError("the target is not a function of the leaves")
        table.append(1 if ones else 0)
    return table


# Change of the patched netlist against the layout
def cone(args):
    say(f"reading {len(args.lib)} libraries")
    cells = Cells(args.lib, args.macro_lef)
    say(f"reading {args.old} and {args.new}")
    old_netlist = Netlist(args.old)
    new_netlist = Netlist(args.new)
    old = Design(old_netlist, cells, args.hold_low)
    new = Design(new_netlist, cells, args.hold_low)
    old.signatures()
    new.signatures()
    say(f"{len(old_netlist.insts)} cells in the layout, {len(new_netlist.insts)} in the patched netlist, "
        f"{WIDTH} random samples")

    # Register and block inputs whose function changes
    old_sinks = sink_pins(old)
    new_sinks = sink_pins(new)
    extra = [name for name, (master, _) in new_netlist.insts.items()
             if new.kind(master)["sequential"] and name not in old_netlist.insts]
    if extra:
        raise PatchError(f"the patched netlist has {len(extra)} registers that the layout lacks "
                         f"({', '.join(extra[:3])}); spare flops are not taken by this stage")
    changed = []
    for (name, pin), net in sorted(new_sinks.items()):
        if name == "port" and any(fnmatch.fnmatchcase(pin, pattern) for pattern in args.ignore_port):
            continue
        if (name, pin) not in old_sinks:
            raise PatchError(f"{name}/{pin} is an input of the patched netlist only")
        if new.signature[net] != old.signature[old_sinks[(name, pin)]]:
            changed.append((name, pin))
    if not changed:
        raise PatchError("no register or output changes its function, so there is nothing to patch")
    say(f"{len(changed)} changed inputs: {', '.join(f'{name}/{pin}' for name, pin in changed)}")

    source_net = {}
    for net, (name, pin) in old.driver.items():
        if old.is_source(name, pin):
            source_net[old.source_key(name, pin)] = net

    # Leaves of each changed input: its old net, and the outputs of the registers that the new
    # cone reads and the old one does not. The function over them is found exactly, over every
    # assignment of the registers that either cone reads, and leaves that it does not need are dropped.
    changes = []
    for name, pin in changed:
        if name == "port":
            raise PatchError(f"output port {pin} changes, which a metal-only ECO keeps")
        new_net = new_sinks[(name, pin)]
        old_net = old_sinks[(name, pin)]
        new_support = support(new, new_net)
        old_support = support(old, old_net)
        keys = sorted(new_support | old_support)
        if len(keys) > MAX_SUPPORT:
            raise PatchError(f"{name}/{pin}: the old and new cones read {len(keys)} sources, more than the "
                             f"{MAX_SUPPORT} that an exact decomposition takes")
        missing = [key for key in keys if key not in source_net]
        if missing:
            raise PatchError(f"{name}/{pin}: the layout has no net for {', '.join(missing)}")
        words, mask = variable_words(keys)
        target = exact_values(new, [new_net], words, mask)[new_net]
        old_values = exact_values(old, [old_net] + [source_net[key] for key in keys], words, mask)
        leaves = [old_net] + [source_net[key] for key in sorted(new_support - old_support)]
        if conflicts(target, [old_values[leaf] for leaf in leaves], mask):
            say(f"{name}/{pin} is no function of its old net and the {len(leaves) - 1} new sources; "
                f"taking every source of the cone")
            leaves = [source_net[key] for key in sorted(new_support)]
            if conflicts(target, [old_values[leaf] for leaf in leaves], mask):
                raise PatchError(f"{name}/{pin} is no function of its sources")
        for leaf in list(leaves):
            rest = [other for other in leaves if other != leaf]
            if not conflicts(target, [old_values[other] for other in rest], mask):
                leaves = rest
        if len(leaves) > MAX_LEAVES:
            raise PatchError(f"{name}/{pin}: {len(leaves)} leaves, more than the {MAX_LEAVES} that a spare-cell "
                             f"patch takes")
        table = truth_table(target, [old_values[leaf] for leaf in leaves], mask)
        say(f"{name}/{pin}: exact over {len(keys)} sources, a function of {len(leaves)} leaves "
            f"({', '.join(leaves)}), {sum(table)} of {len(table)} minterms high")
        changes.append({"sink": [old_netlist.db_inst(name), pin], "old_net": old_netlist.db_net(old_net),
                        "leaves": [old_netlist.db_net(leaf) for leaf in leaves], "table": table,
                        "sources": len(keys)})

    # Cone module for the synthesis onto the spare types
    lines = ["// Changed logic of the metal-only ECO, written by scripts/spare_eco.py", "",
             "module eco_cone ("]
    ports = []
    for k, change in enumerate(changes):
        ports += [f"  input  wire [{len(change['leaves']) - 1}:0] leaf_{k}", f"  output wire out_{k}"]
    lines.append(",\n".join(ports))
    lines.append(");")
    lines.append("")
    for k, change in enumerate(changes):
        width = len(change["leaves"])
        ones = [index for index, value in enumerate(change["table"]) if value]
        zeros = [index for index, value in enumerate(change["table"]) if not value]
        if len(zeros) < len(ones):
            terms = [f"(leaf_{k} == {width}'d{index})" for index in zeros]
            lines.append(f"  assign out_{k} = !({' || '.join(terms)});")
        else:
            terms = [f"(leaf_{k} == {width}'d{index})" for index in ones] or ["1'b0"]
            lines.append(f"  assign out_{k} = {' || '.join(terms)};")
    lines += ["", "endmodule", ""]
    Path(args.out_verilog).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out_verilog).write_text("\n".join(lines))
    write_json(args.out_json, {"changes": changes})
    say(f"wrote {args.out_verilog} and {args.out_json}")


# Liberty of the spare types alone
def library(args):
    layout = read_def(args.def_file, with_nets=False)
    masters = sorted({entry["master"] for name, entry in layout["components"].items()
                      if SPARE.match(name) and not entry["master"].startswith("sg13g2_tie")
                      and not re.match(r"sg13g2_s?df", entry["master"])})
    if not masters:
        raise PatchError(f"{args.def_file} holds no spare cells")
    text = Path(args.lib).read_text()
    cells = list(re.finditer(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text, re.M))
    if not cells:
        raise PatchError(f"no cell groups read from {args.lib}")
    keep = []
    found = set()
    for k, match in enumerate(cells):
        end = cells[k + 1].start() if k + 1 < len(cells) else text.rindex("}")
        if match.group(1) in masters:
            keep.append(text[match.start():end])
            found.add(match.group(1))
    missing = sorted(set(masters) - found)
    if missing:
        raise PatchError(f"{args.lib} lacks {', '.join(missing)}")
    header = text[:cells[0].start()]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(header + "".join(keep) + "}\n")
    say(f"wrote {args.out} with the spare types {', '.join(masters)}")


# Spare cells of a layout
def spare_cells(layout, cells):
    """Unused spare logic cells with their group, place and input pins"""
    units = layout["units"]
    loads = defaultdict(list)
    for net, entry in layout["nets"].items():
        for inst, pin in entry["terminals"]:
            loads[(inst, pin)].append(net)
    spares = {}
    for name, entry in layout["components"].items():
        match = SPARE.match(name)
        if not match or entry["master"].startswith("sg13g2_tie") or re.match(r"sg13g2_s?df", entry["master"]):
            continue
        group = int(match.group(1))
        cell = cells.cell(entry["master"])
        inputs = sorted(pin for pin, e in cell["pins"].items() if e["direction"] == "input")
        outputs = sorted(pin for pin, e in cell["pins"].items() if e["direction"] == "output")
        input_nets = [net for pin in inputs for net in loads.get((name, pin), [])]
        output_nets = [net for pin in outputs for net in loads.get((name, pin), [])]
        free = all(net.startswith(f"spare_{group}_low") for net in input_nets) and not output_nets
        if not free:
            continue
        x, y = entry["location"]
        width, height = cells.size.get(entry["master"], (0, 0))
        spares[name] = {"master": entry["master"], "group": group, "inputs": inputs, "outputs": outputs,
                        "x": x / units + width / 2, "y": y / units + height / 2,
                        "tie": {pin: loads[(name, pin)][0] for pin in inputs if loads.get((name, pin))}}
    return spares


def pin_places(layout, cells, net):
    """Centres of the cells on a net of the layout"""
    units = layout["units"]
    places = []
    for inst, pin in layout["nets"].get(net.replace("\\", ""), {"terminals": []})["terminals"]:
        entry = layout["components"].get(inst)
        if entry and entry["location"]:
            width, height = cells.size.get(entry["master"], (0, 0))
            places.append((entry["location"][0] / units + width / 2, entry["location"][1] / units + height / 2))
    return places


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def assign(args):
    cells = Cells(args.lib, [])
    cells.size = {}
    for lef in args.lef:
        for line_name, size in re.findall(r"MACRO\s+(\S+)[\s\S]*?SIZE\s+([\d.]+\s+BY\s+[\d.]+)", Path(lef).read_text()):
            width, height = size.split("BY")
            cells.size[line_name] = (float(width), float(height))
    say(f"reading {args.def_file}")
    layout = read_def(args.def_file, with_nets=True)
    cone_data = read_json(args.cone)
    mapped = Netlist(args.mapped)
    spares = spare_cells(layout, cells)
    say(f"{len(spares)} unused spare logic cells in {len({s['group'] for s in spares.values()})} groups")

    # Gates of the mapped cone, with the nets of the layout at their ports
    port_net = {}
    for k, change in enumerate(cone_data["changes"]):
        for index, leaf in enumerate(change["leaves"]):
            port_net[f"leaf_{k}[{index}]"] = ("old", leaf)
        port_net[f"out_{k}"] = ("sink", k)
    gates = {}
    for name, (master, pins) in mapped.insts.items():
        if master not in {s["master"] for s in spares.values()}:
            raise PatchError(f"the mapped cone uses {master}, which no spare group holds")
        gates[name] = (master, pins)
    needed = defaultdict(int)
    for master, _ in gates.values():
        needed[master] += 1
    say(f"the cone maps onto {len(gates)} cells: " + ", ".join(f"{count} {master}" for master, count in sorted(needed.items())))

    # Fixed places: the changed register and the drivers of the leaves
    sinks = {}
    for k, change in enumerate(cone_data["changes"]):
        inst, pin = change["sink"]
        entry = layout["components"].get(inst.replace("\\", ""))
        if not entry:
            raise PatchError(f"{inst} is not in {args.def_file}")
        width, height = cells.size.get(entry["master"], (0, 0))
        sinks[k] = (entry["location"][0] / layout["units"] + width / 2, entry["location"][1] / layout["units"] + height / 2)
    centre = (sum(x for x, _ in sinks.values()) / len(sinks), sum(y for _, y in sinks.values()) / len(sinks))

    # Spares within reach of the changed registers
    reach = {name: spare for name, spare in spares.items() if distance((spare["x"], spare["y"]), centre) <= args.reach}
    short = []
    for master, count in sorted(needed.items()):
        held = sorted(name for name, spare in reach.items() if spare["master"] == master)
        if len(held) < count:
            short.append(f"{count} {master} needed, {len(held)} unused within {args.reach:g} um "
                         f"({', '.join(held) or 'none'})")
    if short:
        raise PatchError("the change needs more spare cells than the groups within reach hold: " + "; ".join(short))

    # Nets of the patch: a mapped net is a leaf, the changed input, or a new net
    def layout_net(net):
        if net in port_net:
            return port_net[net]
        return ("new", "eco_spare_net_" + re.sub(r"[^A-Za-z0-9]+", "_", net).strip("_"))

    net_places = {}
    for net in {n for _, pins in gates.values() for n in pins.values()}:
        kind, value = layout_net(net)
        if kind == "old":
            net_places[net] = pin_places(layout, cells, value)
        elif kind == "sink":
            net_places[net] = [sinks[value]]
        else:
            net_places[net] = []

    def cost(placing):
        total = 0.0
        for net, fixed in net_places.items():
            points = list(fixed) + [(reach[placing[g]]["x"], reach[placing[g]]["y"]) for g, (_, pins) in gates.items()
                                    if g in placing and net in pins.values()]
            if len(points) > 1:
                xs = [x for x, _ in points]
                ys = [y for _, y in points]
                total += max(xs) - min(xs) + max(ys) - min(ys)
        return total

    # Place each gate on the free spare of its type that adds least wire, then swap while it gains
    placing = {}
    for gate in sorted(gates, key=lambda g: -sum(len(net_places[n]) for n in gates[g][1].values())):
        master = gates[gate][0]
        used = set(placing.values())
        options = sorted(name for name, spare in reach.items() if spare["master"] == master and name not in used)
        best = min(options, key=lambda option: (cost({**placing, gate: option}) if placing else
                                                sum(distance((reach[option]["x"], reach[option]["y"]), p)
                                                    for n in gates[gate][1].values() for p in net_places[n]), option))
        placing[gate] = best
    improved = True
    while improved:
        improved = False
        current = cost(placing)
        for gate in sorted(gates):
            master = gates[gate][0]
            used = set(placing.values())
            for option in sorted(name for name, spare in reach.items() if spare["master"] == master):
                trial = dict(placing)
                if option in used:
                    other = next(g for g, s in placing.items() if s == option)
                    trial[other] = placing[gate]
                trial[gate] = option
                if cost(trial) < current - 1e-6:
                    placing = trial
                    current = cost(trial)
                    improved = True
    say(f"placement cost, the half-perimeters of the touched nets: {cost(placing):.1f} um")

    # Patch commands for the layout stage
    commands = ["# Metal-only ECO patch, written by scripts/spare_eco.py", ""]
    new_nets = sorted({layout_net(n)[1] for _, pins in gates.values() for n in pins.values() if layout_net(n)[0] == "new"})
    for net in new_nets:
        commands.append(f"eco_new_net {{{net}}}")
    ties = set()
    gained = set()
    used_cells = []
    for gate, spare_name in sorted(placing.items(), key=lambda item: item[1]):
        master, pins = gates[gate]
        spare = reach[spare_name]
        used_cells.append({"spare": spare_name, "master": master, "group": spare["group"], "gate": gate,
                           "x": round(spare["x"], 2), "y": round(spare["y"], 2)})
        commands.append(f"eco_use_spare {{{spare_name}}}")
        for pin in spare["inputs"]:
            if pin not in pins:
                continue
            kind, value = layout_net(pins[pin])
            if kind == "sink":
                raise PatchError(f"{gate}/{pin} reads the changed input's own net")
            if spare["tie"].get(pin):
                ties.add(spare["tie"][pin])
            commands.append(f"eco_move_pin {{{spare_name}}} {pin} {{{value}}}")
            if kind == "old":
                gained.add(value)
        for pin in spare["outputs"]:
            if pin not in pins:
                continue
            kind, value = layout_net(pins[pin])
            if kind == "sink":
                inst, sink_pin = cone_data["changes"][value]["sink"]
                out_net = f"eco_spare_out_{value}"
                commands.insert(2, f"eco_new_net {{{out_net}}}")
                commands.append(f"eco_move_pin {{{spare_name}}} {pin} {{{out_net}}}")
                commands.append(f"eco_move_pin {{{inst}}} {sink_pin} {{{out_net}}}")
                new_nets.append(out_net)
            elif kind == "new":
                commands.append(f"eco_move_pin {{{spare_name}}} {pin} {{{value}}}")
            else:
                raise PatchError(f"{gate}/{pin} drives the layout's net {value}")
    unmapped_inputs = [f"{gate}/{pin}" for gate, (master, pins) in gates.items()
                       for pin in reach[placing[gate]]["inputs"] if pin not in pins]
    if unmapped_inputs:
        raise PatchError(f"spare inputs left open by the mapping: {', '.join(unmapped_inputs)}")
    old_nets = sorted({change["old_net"] for change in cone_data["changes"]})
    rerouted = sorted(ties) + old_nets + sorted(set(new_nets))
    held = sorted(gained - set(old_nets))
    commands.append("")
    commands.append("set ::eco_rerouted_nets [list " + " ".join(f"{{{net}}}" for net in rerouted) + "]")
    commands.append("set ::eco_held_nets [list " + " ".join(f"{{{net}}}" for net in held) + "]")
    commands.append("set ::eco_sink_pins [list " + " ".join(f"{{{change['sink'][0]}/{change['sink'][1]}}}"
                                                           for change in cone_data["changes"]) + "]")
    Path(args.out_tcl).write_text("\n".join(commands) + "\n")
    write_json(args.out_json, {"cells": used_cells, "rerouted": rerouted, "held": held,
                               "needed": dict(needed), "reach_um": args.reach,
                               "centre": [round(centre[0], 2), round(centre[1], 2)]})
    for cell in used_cells:
        say(f"use {cell['spare']} ({cell['master']}, group {cell['group']}) for {cell['gate']}")
    say(f"{len(rerouted)} nets to route anew, {len(held)} nets that keep their wires and gain a branch")
    say(f"wrote {args.out_tcl} and {args.out_json}")


# Wiring of the ECO against its start
def net_routing(path):
    """Each net's wiring as path pieces, one for each NEW, with the name of the net"""
    text = Path(path).read_text()
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS$", text, re.S | re.M)
    if not match:
        raise PatchError(f"{path}: no NETS section")
    nets = {}
    for statement in match.group(1).split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = statement.split()[1]
        wiring = re.search(r"\+\s+(ROUTED|FIXED|COVER)\s(.*)", statement, re.S)
        pieces = []
        if wiring:
            body = re.split(r"\+\s+(?!ROUTED|FIXED|COVER)[A-Z]", wiring.group(2))[0]
            pieces = [" ".join(piece.split()) for piece in re.split(r"\bNEW\b", body) if piece.strip()]
        nets[name] = sorted(pieces)
    return nets


def piece_layers(piece):
    """Routing and cut layers that a wiring piece draws on"""
    below = {"Via1": "Metal1", "Via2": "Metal2", "Via3": "Metal3", "Via4": "Metal4", "TopVia1": "Metal5",
             "TopVia2": "TopMetal1"}
    above = {"Via1": "Metal2", "Via2": "Metal3", "Via3": "Metal4", "Via4": "Metal5", "TopVia1": "TopMetal1",
             "TopVia2": "TopMetal2"}
    words = piece.split()
    layers = {words[0]}
    for word in words[1:]:
        via = re.match(r"(Via\d|TopVia\d)_", word) or re.match(r"(Via\d|TopVia\d)$", word)
        if via:
            cut = via.group(1)
            if cut not in below:
                raise PatchError(f"unknown via {word}")
            layers |= {cut, below[cut], above[cut]}
    return layers


def routes(args):
    allowed = set(args.layer)
    max_nets = args.max_nets
    if args.frozen_config:
        import tomllib
        config = tomllib.loads(Path(args.frozen_config).read_text())
        frozen = set(config.get("frozen", {}).get("layers", []))
        if not frozen:
            raise PatchError(f"{args.frozen_config}: no layers key in the [frozen] table")
        if allowed & frozen:
            raise PatchError(f"{', '.join(sorted(allowed & frozen))} both allowed to change and frozen")
        for goal in config.get("goal", []):
            if goal.get("figure") == "nets_rerouted" and "max" in goal:
                max_nets = int(goal["max"])
    start = net_routing(args.start)
    result = net_routing(args.result)
    changed = []
    outside = []
    for name in sorted(set(start) | set(result)):
        before = start.get(name, [])
        after = result.get(name, [])
        if before == after:
            continue
        removed = [piece for piece in before if piece not in after]
        added = [piece for piece in after if piece not in before]
        layers = set()
        for piece in removed + added:
            layers |= piece_layers(piece)
        changed.append((name, len(removed), len(added), sorted(layers)))
        bad = sorted(layers - allowed)
        if bad:
            outside.append(f"{name} ({', '.join(bad)})")
    lines = [f"# Nets whose wiring differs between {args.start} and {args.result}",
             f"# net, pieces removed, pieces added, layers of those pieces"]
    for name, removed, added, layers in changed:
        lines.append(f"{name} {removed} {added} {' '.join(layers)}")
    lines.append(f"# {len(changed)} nets rerouted, {len(outside)} with a change outside {' '.join(sorted(allowed))}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    say(f"{len(changed)} nets rerouted; wrote {args.out}")
    if not start or not result:
        raise PatchError("a DEF without nets")
    if outside:
        raise PatchError(f"{len(outside)} nets change outside the ECO's layers: {'; '.join(outside[:10])}")
    if max_nets is not None and len(changed) > max_nets:
        raise PatchError(f"{len(changed)} nets rerouted, more than the {max_nets} allowed")
    say(f"every change lies on {', '.join(sorted(allowed))}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    step = commands.add_parser("cone", help="function of each changed register input over the layout's nets")
    step.add_argument("--old", required=True, help="netlist of the routed layout")
    step.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    step.add_argument("--lib", action="append", required=True)
    step.add_argument("--macro-lef", action="append", default=[])
    step.add_argument("--ignore-port", action="append", default=[])
    step.add_argument("--hold-low", action="append", default=[])
    step.add_argument("--out-verilog", required=True)
    step.add_argument("--out-json", required=True)

    step = commands.add_parser("library", help="Liberty of the spare types")
    step.add_argument("--lib", required=True)
    step.add_argument("--def", dest="def_file", required=True)
    step.add_argument("--out", required=True)

    step = commands.add_parser("assign", help="spare cells for the mapped cone, and the patch")
    step.add_argument("--def", dest="def_file", required=True)
    step.add_argument("--lib", action="append", required=True)
    step.add_argument("--lef", action="append", required=True)
    step.add_argument("--cone", required=True)
    step.add_argument("--mapped", required=True)
    step.add_argument("--reach", type=float, default=250.0, help="um from the changed registers")
    step.add_argument("--out-tcl", required=True)
    step.add_argument("--out-json", required=True)

    step = commands.add_parser("routes", help="nets whose wiring the ECO changed, and on which layers")
    step.add_argument("--start", required=True, help="DEF of the start")
    step.add_argument("--result", required=True, help="DEF after the ECO")
    step.add_argument("--layer", action="append", required=True, help="layer that may change")
    step.add_argument("--frozen-config", help="sign-off configuration whose [frozen] layers must not change, and "
                      "whose goal bounds the rerouted nets")
    step.add_argument("--max-nets", type=int)
    step.add_argument("--out", required=True)

    args = parser.parse_args()
    try:
        {"cone": cone, "library": library, "assign": assign, "routes": routes}[args.command](args)
    except PatchError as error:
        print(f"spare_eco: FAIL: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
