#!/usr/bin/env python3
"""Functional ECO patch"""

import argparse
import fnmatch
import hashlib
import json
import re
import sys

sys.setrecursionlimit(100000)
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import liberty  # noqa: E402
from layout_reader import read_def, read_lef_macros  # noqa: E402

WIDTH = 8192
MASK = (1 << WIDTH) - 1
MAX_FANOUT = 8
LEVEL_DBU = 100000
DEPTH_SLACK = 3


class PatchError(Exception):
    pass


# Structural Verilog
TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(.)", re.S)


def verilog_tokens(text):
    for match in TOKEN.finditer(text):
        if match.group(1):
            yield ("id", match.group(1)[1:], True)
        elif match.group(2):
            yield ("id", match.group(2), False)
        elif match.group(3):
            yield ("const", match.group(3), False)
        elif match.group(4):
            yield ("num", match.group(4), False)
        elif match.group(5):
            yield ("sym", match.group(5), False)


def db_name(name, escaped):
    """The name that the layout database gives an identifier"""
    if not escaped:
        return name
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.widths = {}
        self.insts = {}
        self.escaped = {}
        self.read(Path(path).read_text())
        self.index()

    def read(self, text):
        words = list(verilog_tokens(text))
        position = 0

        def peek():
            return words[position] if position < len(words) else ("eof", "", False)

        def take(value=None):
            nonlocal position
            word = peek()
            if value is not None and word[1] != value:
                raise PatchError(f"{self.path}: expected '{value}', found '{word[1]}' at token {position}")
            position += 1
            return word

        def expression():
            """A list of net bits, most significant first"""
            word = peek()
            if word[1] == "{":
                take("{")
                bits = []
                while True:
                    bits.extend(expression())
                    if peek()[1] == ",":
                        take(",")
                        continue
                    take("}")
                    return bits
            if word[0] == "const":
                size, _, value = word[1].partition("'")
                radix = value[0].lower()
                digits = value[1:].replace("_", "")
                number = int(digits, {"b": 2, "h": 16, "d": 10}[radix])
                take()
                return [f"1'b{(number >> k) & 1}" for k in reversed(range(int(size)))]
            if word[0] != "id":
                raise PatchError(f"{self.path}: unexpected '{word[1]}' in a connection")
            take()
            name = word[1]
            self.escaped.setdefault(name, word[2])
            if peek()[1] == "[":
                take("[")
                high = int(take()[1])
                low = high
                if peek()[1] == ":":
                    take(":")
                    low = int(take()[1])
                take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{k}]" for k in range(high, low + step, step)]
            if name in self.widths:
                high, low = self.widths[name]
                step = -1 if high >= low else 1
                return [f"{name}[{k}]" for k in range(high, low + step, step)]
            return [name]

        while peek()[0] != "eof":
            word = take()
            if word[1] == "module":
                take()
                while take()[1] != ";":
                    pass
            elif word[1] in ("input", "output", "inout", "wire"):
                kind = word[1]
                bus = None
                if peek()[1] == "[":
                    take("[")
                    high = int(take()[1])
                    take(":")
                    low = int(take()[1])
                    take("]")
                    bus = (high, low)
                while True:
                    name_word = take()
                    name = name_word[1]
                    self.escaped.setdefault(name, name_word[2])
                    if bus:
                        self.widths[name] = bus
                    if kind != "wire":
                        self.ports[name] = (kind, bus)
                    if peek()[1] == ",":
                        take(",")
                        continue
                    take(";")
                    break
            elif word[1] == "assign":
                raise PatchError(f"{self.path}: assign statements are not read")
            elif word[1] == "endmodule":
                pass
            elif word[0] == "id":
                master = word[1]
                instance_word = take()
                name = instance_word[1]
                self.escaped.setdefault(name, instance_word[2])
                take("(")
                pins = {}
                while peek()[1] != ")":
                    take(".")
                    pin = take()[1]
                    take("(")
                    bits = expression() if peek()[1] != ")" else []
                    take(")")
                    if len(bits) == 1 and not self.is_bus(bits[0], master, pin):
                        pins[pin] = bits[0]
                    else:
                        for k, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - k}]"] = bit
                    if peek()[1] == ",":
                        take(",")
                take(")")
                take(";")
                self.insts[name] = (master, pins)
            else:
                raise PatchError(f"{self.path}: unexpected '{word[1]}' at token {position}")

    def is_bus(self, bit, master, pin):
        return False

    def index(self):
        self.port_bits = {}
        for name, (kind, bus) in self.ports.items():
            if bus:
                high, low = bus
                step = -1 if high >= low else 1
                for k in range(high, low + step, step):
                    self.port_bits[f"{name}[{k}]"] = kind
            else:
                self.port_bits[name] = kind

    def db_net(self, bit):
        return db_name(bit, self.escaped.get(bit, False))

    def db_inst(self, name):
        return db_name(name, self.escaped.get(name, False))


# Cell functions
class Cells:
    def __init__(self, paths, macro_lefs):
        self.cells = {}
        for path in paths:
            library = liberty.read_library(path)
            for cell in library.find("cell"):
                self.add(cell)
        for name, macro in read_lef_macros(macro_lefs).items():
            pins = {}
            for pin, entry in macro["pins"].items():
                direction = entry["direction"].lower()
                pins[pin] = {"direction": direction, "function": None}
                pins[pin.split("[")[0] + "[*]"] = {"direction": direction, "function": None}
            self.cells[name] = {"pins": pins, "sequential": False, "macro": True, "physical": False}

    def add(self, cell):
        pins = {}
        sequential = bool(cell.find("ff") or cell.find("latch") or cell.find("statetable"))
        for group in cell.find("pin"):
            pins[group.name()] = self.pin_entry(group)
        for bus in cell.find("bus"):
            direction = bus.attributes.get("direction", "")
            for group in bus.find("pin"):
                entry = self.pin_entry(group)
                entry["direction"] = entry["direction"] or direction
                pins[group.name()] = entry
            pins[bus.name() + "[*]"] = {"direction": direction, "function": None}
        self.cells[cell.name()] = {"pins": pins, "sequential": sequential,
                                   "macro": not cell.attributes.get("area") or bool(cell.find("bus")),
                                   "physical": not any(p["direction"] == "output" for p in pins.values())}

    @staticmethod
    def pin_entry(group):
        function = group.attributes.get("function")
        return {"direction": group.attributes.get("direction", ""), "function": function}

    def cell(self, master):
        if master not in self.cells:
            raise PatchError(f"no Liberty view of cell {master}")
        return self.cells[master]

    def direction(self, master, pin):
        pins = self.cell(master)["pins"]
        if pin in pins:
            return pins[pin]["direction"]
        base = pin.split("[")[0]
        if base + "[*]" in pins:
            return pins[base + "[*]"]["direction"]
        if base in pins:
            return pins[base]["direction"]
        raise PatchError(f"cell {master} has no pin {pin}")


def compile_function(text):
    """A Liberty function as a Python expression over the dict v"""
    words = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&|+^ ]", text)
    words = [word for word in words]
    position = 0

    def peek():
        return words[position] if position < len(words) else ""

    def skip_space():
        nonlocal position
        while peek() == " ":
            position += 1

    def primary():
        nonlocal position
        skip_space()
        word = peek()
        if word == "!":
            position += 1
            value = f"(~{primary()} & M)"
        elif word == "(":
            position += 1
            value = orexpr()
            skip_space()
            if peek() != ")":
                raise PatchError(f"unbalanced function '{text}'")
            position += 1
        elif word in ("0", "1"):
            position += 1
            value = "M" if word == "1" else "0"
        elif re.match(r"[A-Za-z_]", word):
            position += 1
            value = f"v['{word}']"
        else:
            raise PatchError(f"cannot read function '{text}'")
        while position < len(words) and words[position] == "'":
            position += 1
            value = f"(~{value} & M)"
        return value

    def andexpr():
        nonlocal position
        value = primary()
        while True:
            skip_space()
            word = peek()
            if word in ("*", "&"):
                position += 1
                value = f"({value} & {primary()})"
            elif word and (word == "!" or word == "(" or re.match(r"[A-Za-z_01]", word)):
                value = f"({value} & {primary()})"
            else:
                return value

    def xorexpr():
        nonlocal position
        value = andexpr()
        while True:
            skip_space()
            if peek() == "^":
                position += 1
                value = f"({value} ^ {andexpr()})"
            else:
                return value

    def orexpr():
        nonlocal position
        value = xorexpr()
        while True:
            skip_space()
            if peek() in ("+", "|"):
                position += 1
                value = f"({value} | {xorexpr()})"
            else:
                return value

    expression = orexpr()
    skip_space()
    if position != len(words):
        raise PatchError(f"cannot read function '{text}'")
    return eval(f"lambda v, M: {expression}")


def random_word(key):
    digest = b""
    counter = 0
    while len(digest) * 8 < WIDTH:
        digest += hashlib.sha256(f"{key}/{counter}".encode()).digest()
        counter += 1
    return int.from_bytes(digest, "little") & MASK


class Design:
    """A netlist with drivers, loads and a signature for every net"""

    def __init__(self, netlist, cells, fixed_low=()):
        self.netlist = netlist
        self.cells = cells
        self.fixed_low = set(fixed_low)
        self.functions = {}
        self.build()

    def kind(self, master):
        return self.cells.cell(master)

    def build(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.netlist.insts.items():
            for pin, net in pins.items():
                if self.cells.direction(master, pin) == "output":
                    if net in self.driver:
                        raise PatchError(f"{self.netlist.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for bit, kind in self.netlist.port_bits.items():
            if kind == "input":
                self.driver[bit] = ("port", bit)
            else:
                self.loads[bit].append(("port", bit))

    def source_key(self, name, pin):
        """The name that a signal source shares between the two netlists"""
        if name == "port":
            return f"port:{pin}"
        return f"cell:{name}:{pin}"

    def is_source(self, name, pin):
        if name == "port":
            return True
        master = self.netlist.insts[name][0]
        cell = self.kind(master)
        return cell["sequential"] or cell["macro"]

    def signatures(self):
        self.signature = {}
        self.depth = {}
        for net in list(self.driver) + list(self.loads):
            self.evaluate(net)
        return self.signature

    def evaluate(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signature:
                stack.pop()
                continue
            if current.startswith("1'b"):
                self.signature[current] = MASK if current == "1'b1" else 0
                stack.pop()
                continue
            if current in self.fixed_low:
                self.signature[current] = 0
                stack.pop()
                continue
            if current not in self.driver:
                self.signature[current] = 0
                stack.pop()
                continue
            name, pin = self.driver[current]
            if self.is_source(name, pin):
                self.signature[current] = random_word(self.source_key(name, pin))
                stack.pop()
                continue
            master, pins = self.netlist.insts[name]
            cell = self.kind(master)
            waiting = [pins[p] for p, entry in cell["pins"].items()
                       if entry["direction"] == "input" and p in pins and pins[p] not in self.signature]
            if waiting:
                if len(stack) > 200000:
                    raise PatchError("combinational loop")
                stack.extend(waiting)
                continue
            values = {}
            for p, entry in cell["pins"].items():
                if entry["direction"] == "input":
                    values[p] = self.signature[pins[p]] if p in pins else 0
            function = cell["pins"][pin]["function"]
            if not function:
                raise PatchError(f"{master} pin {pin} has no function")
            key = (master, pin)
            if key not in self.functions:
                self.functions[key] = compile_function(function)
            self.signature[current] = self.functions[key](values, MASK) & MASK
            # Buffers and inverters add no level, so that a buffered copy of a signal counts as early
            level = 0 if re.match(r"sg13g2_(buf|inv|dlygate)", master) else 1
            self.depth[current] = level + max((self.depth.get(pins[p], 0) for p, entry in cell["pins"].items()
                                               if entry["direction"] == "input" and p in pins), default=0)
            stack.pop()


def sink_pins(design):
    """Every input of a register or block, and every output port, keyed alike in both netlists"""
    sinks = {}
    for name, (master, pins) in design.netlist.insts.items():
        cell = design.kind(master)
        if not (cell["sequential"] or cell["macro"]):
            continue
        for pin, net in pins.items():
            if design.cells.direction(master, pin) == "input":
                sinks[(name, pin)] = net
    for bit, kind in design.netlist.port_bits.items():
        if kind == "output":
            sinks[("port", bit)] = bit
    return sinks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist of the routed layout")
    parser.add_argument("--old-def", required=True, help="DEF of the routed layout, for places")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--lib", action="append", required=True, help="Liberty of the standard cells")
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of the SRAM and the tile")
    parser.add_argument("--chains", required=True, help="scan chains of the routed layout")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--ignore-port", action="append", default=[], help="output ports that scan rewires")
    parser.add_argument("--hold-low", action="append", default=[], help="inputs held at 0 in mission mode")
    parser.add_argument("--out-tcl", required=True)
    parser.add_argument("--out-chains", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--out-frozen", required=True, help="sign-off's exceptions to the frozen start")
    args = parser.parse_args()

    print(f"eco_patch: reading {len(args.lib)} libraries")
    cells = Cells(args.lib, args.macro_lef)
    print(f"eco_patch: reading {args.old} and {args.new}")
    old_netlist = Netlist(args.old)
    new_netlist = Netlist(args.new)
    layout = read_def(args.old_def, with_nets=False)
    old = Design(old_netlist, cells, args.hold_low)
    new = Design(new_netlist, cells, args.hold_low)
    print(f"eco_patch: {len(old_netlist.insts)} cells in the layout, {len(new_netlist.insts)} in the new netlist")
    old.signatures()
    new.signatures()

    report = []

    def note(line):
        print(f"eco_patch: {line}")
        report.append(line)

    # Registers and blocks of the new netlist that the layout lacks or whose inputs differ
    old_sinks = sink_pins(old)
    new_sinks = sink_pins(new)
    for key in list(new_sinks):
        if key[0] == "port" and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in args.ignore_port):
            del new_sinks[key]

    # A net is tainted where its cone reaches a register that the layout lacks. A sink with such a
    # cone changes even where the random words do not tell the two functions apart.
    tainted_memo = {}

    def tainted(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in tainted_memo:
                stack.pop()
                continue
            if current.startswith("1'b") or current not in new.driver:
                tainted_memo[current] = False
                stack.pop()
                continue
            name, pin = new.driver[current]
            if name == "port":
                tainted_memo[current] = False
                stack.pop()
                continue
            master, pins = new_netlist.insts[name]
            cell = new.kind(master)
            if cell["sequential"] or cell["macro"]:
                tainted_memo[current] = name not in old_netlist.insts
                stack.pop()
                continue
            inputs = [n for p, n in pins.items() if cells.direction(master, p) != "output"]
            waiting = [n for n in inputs if n not in tainted_memo]
            if waiting:
                stack.extend(waiting)
                continue
            tainted_memo[current] = any(tainted_memo[n] for n in inputs)
            stack.pop()
        return tainted_memo[net]
    new_cells = []
    changed = []
    for (name, pin), net in sorted(new_sinks.items()):
        if name != "port" and name not in old_netlist.insts:
            if name not in new_cells:
                new_cells.append(name)
            continue
        if (name, pin) not in old_sinks:
            raise PatchError(f"{name}/{pin} is an input in the new netlist only")
        if new.signature[net] != old.signature[old_sinks[(name, pin)]] or tainted(net):
            changed.append((name, pin))
    missing = [name for name, (master, _) in old_netlist.insts.items()
               if (old.kind(master)["sequential"] and not name.startswith("scan_lockup") and
                   name not in new_netlist.insts)]
    if missing:
        raise PatchError(f"{len(missing)} registers of the layout are not in the new netlist: {missing[:5]}")
    note(f"{len(new_cells)} new registers, {len(changed)} changed register or block inputs")
    for name, pin in changed:
        note(f"changed input {name}/{pin}")
    for name, pin in changed:
        if name == "port":
            raise PatchError(f"output port {pin} changes, which the ECO keeps as it is")

    # Places of the layout's cells
    units = layout["units"]
    place = {}
    for name, entry in layout["components"].items():
        if entry["location"]:
            place[name] = entry["location"]

    def where(name):
        plain = name.replace("\\", "")
        return place.get(plain)

    # Old nets by signature, with their fanout
    by_signature = defaultdict(list)
    for net, signature in old.signature.items():
        if net.startswith("1'b") or signature in (0, MASK) or net not in old.driver:
            continue
        by_signature[signature].append(net)
    fanout = {net: len(loads) for net, loads in old.loads.items()}
    clock_sinks = set()
    for name, (master, pins) in old_netlist.insts.items():
        for pin in pins:
            if pin in ("CLK", "GATE", "GATE_N", "A_CLK"):
                clock_sinks.add((name, pin))

    def net_place(net):
        name, pin = old.driver.get(net, ("port", net))
        spots = [where(load) for load, _ in old.loads.get(net, []) if load != "port" and where(load)]
        if name != "port" and where(name):
            spots.append(where(name))
        if not spots:
            return None
        return (sum(x for x, _ in spots) / len(spots), sum(y for _, y in spots) / len(spots))

    net_spot = {}

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    # Build the patch
    operations = []
    added = []
    added_nets = []
    touched = set()
    counter = [0]
    copy_of = {}
    origin = {}
    deep_copies = [0]
    over_fanout = [0]
    load_spots = defaultdict(list)

    def new_name(prefix):
        counter[0] += 1
        return f"{prefix}_{counter[0]}"

    def choose(candidates, spot, clock, room=True):
        usable = [net for net in candidates if fanout.get(net, 0) < MAX_FANOUT or not room]
        if clock:
            usable = [net for net in usable
                      if old.loads.get(net) and all(load in clock_sinks for load in old.loads[net])]
        if not usable:
            return None
        if spot is None:
            return min(usable, key=lambda net: (old.depth.get(net, 0), fanout.get(net, 0)))
        for net in usable:
            if net not in net_spot:
                net_spot[net] = net_place(net)

        # Weigh a logic level like 100 um of wire, so that an early copy of a signal wins over a near one
        def cost(net):
            wire = distance(net_spot[net], spot) if net_spot[net] else 1e18
            return wire + LEVEL_DBU * old.depth.get(net, 0)

        return min(usable, key=cost)

    def connect(inst, pin, old_net):
        operations.append(("connect", inst, pin, old_net))
        fanout[old_net] = fanout.get(old_net, 0) + 1
        touched.add(old_net)

    def source(new_net, spot, clock=False):
        """An old or added net with the function of new_net"""
        if new_net in copy_of:
            return copy_of[new_net]
        signature = new.signature[new_net]
        if new_net.startswith("1'b") or (new_net in new.driver and new.driver[new_net][0] != "port" and
                                         new_netlist.insts[new.driver[new_net][0]][0].startswith("sg13g2_tie")):
            high = signature == MASK
            inst = new_name("eco_tie")
            net = new_name("eco_net")
            master = "sg13g2_tiehi" if high else "sg13g2_tielo"
            operations.append(("net", net))
            operations.append(("inst", inst, master))
            operations.append(("connect", inst, "L_HI" if high else "L_LO", net))
            added.append((inst, master, []))
            added_nets.append(net)
            fanout[net] = 0
            return net
        if signature in by_signature and not tainted(new_net):
            chosen = choose(by_signature[signature], spot, clock)
            # A copy that the layout makes far later than the new netlist does is built anew.
            later = (chosen and not clock and new_net in new.depth and
                     old.depth.get(chosen, 0) > new.depth[new_net] + DEPTH_SLACK)
            if chosen and not later:
                return chosen
            if later:
                deep_copies[0] += 1
            if clock:
                raise PatchError(f"no clock net with room near {spot} for {new_net}")
            # With every copy at its fanout limit, or made too late, the new netlist's gate is copied.
            # A register's or a port's signal has no gate to copy: its nearest copy takes one load
            # more, and the repair after the route buffers it.
            name, pin = new.driver[new_net]
            if name == "port" or new.kind(new_netlist.insts[name][0])["sequential"] or \
                    new.kind(new_netlist.insts[name][0])["macro"]:
                if name == "port" or name in old_netlist.insts:
                    over_fanout[0] += 1
                    return choose(by_signature[signature], spot, clock, room=False)
        name, pin = new.driver[new_net]
        if name == "port":
            raise PatchError(f"port {pin} has no net with room in the layout")
        master, pins = new_netlist.insts[name]
        cell = new.kind(master)
        if cell["sequential"] or cell["macro"]:
            if name not in created:
                raise PatchError(f"{name} drives {new_net} but is neither in the layout nor new")
            net = created[name][pin]
            return net
        inst = new_name("eco")
        net = new_name("eco_net")
        copy_of[new_net] = net
        origin[inst] = name
        operations.append(("net", net))
        operations.append(("inst", inst, master))
        links = []
        for p, n in sorted(pins.items()):
            if cells.direction(master, p) == "output":
                if p != pin:
                    raise PatchError(f"{master} has more than one output")
                operations.append(("connect", inst, p, net))
            else:
                links.append((p, n))
        fanout[net] = 0
        added.append((inst, master, []))
        added_nets.append(net)
        for p, n in links:
            connect(inst, p, source(n, spot))
        return net

    # Create the new registers first, so that their outputs exist
    created = {}
    chains = json.loads(Path(args.chains).read_text())
    for name in new_cells:
        master, pins = new_netlist.insts[name]
        if not new.kind(master)["sequential"]:
            raise PatchError(f"new cell {name} ({master}) is not a register")
        scan_master = re.sub(r"^sg13g2_df", "sg13g2_sdf", master)
        if scan_master == master or scan_master not in cells.cells:
            raise PatchError(f"register {name} ({master}) has no scan twin")
        inst = db_name(name, new_netlist.escaped.get(name, False))
        created[name] = {}
        operations.append(("inst", inst, scan_master))
        added.append((inst, scan_master, []))
        for pin, net in pins.items():
            if cells.direction(master, pin) == "output":
                out = new_name("eco_net")
                operations.append(("net", out))
                operations.append(("connect", inst, pin, out))
                created[name][pin] = out
                fanout[out] = 0
                added_nets.append(out)

    # Spot of the changed logic: the registers whose inputs change
    spots = [where(old_netlist.db_inst(name)) or where(name) for name, _ in changed if name != "port"]
    spots = [spot for spot in spots if spot]
    if not spots:
        raise PatchError("no placed register among the changed ones")
    centre = (sum(x for x, _ in spots) / len(spots), sum(y for _, y in spots) / len(spots))

    # Drive the changed inputs from the new cones
    # Where the layout's gate before a changed input has the new gate's function and drives that input
    # alone, it stays and only its own changed inputs are driven anew, down to the nets that fan out.
    old_pin_net = {}

    def rewire(name, pin, driver_net):
        old_net = old_netlist.insts[name][1][pin]
        old_pin_net[(name, pin)] = old_net
        operations.append(("disconnect", old_netlist.db_inst(name), pin))
        connect(old_netlist.db_inst(name), pin, driver_net)
        fanout[old_net] -= 1
        touched.add(old_net)

    def family(master):
        return re.sub(r"_\d+$", "", master)

    def live_loads(net):
        return [load for load, _ in old.loads.get(net, [])
                if load == "port" or not old.kind(old_netlist.insts[load][0])["physical"]]

    kept_gates = set()

    def rectify(old_net, new_net):
        if not tainted(new_net) and new.signature.get(new_net) == old.signature.get(old_net):
            return True
        if old_net not in old.driver or new_net not in new.driver:
            return False
        old_name, old_pin = old.driver[old_net]
        new_name_, new_pin = new.driver[new_net]
        if old_name == "port" or new_name_ == "port" or old_name in kept_gates:
            return False
        old_master, old_pins = old_netlist.insts[old_name]
        new_master, new_pins = new_netlist.insts[new_name_]
        if old.kind(old_master)["sequential"] or old.kind(old_master)["macro"]:
            return False
        if new.kind(new_master)["sequential"] or new.kind(new_master)["macro"]:
            return False
        if family(old_master) != family(new_master) or old_pin != new_pin or len(live_loads(old_net)) != 1:
            return False
        kept_gates.add(old_name)
        for pin, net in sorted(new_pins.items()):
            if cells.direction(new_master, pin) == "output":
                continue
            if pin in old_pins and rectify(old_pins[pin], net):
                continue
            rewire(old_name, pin, source(net, where(old_name) or centre))
        return True

    rectified = 0
    for name, pin in changed:
        old_net = old_netlist.insts[name][1][pin]
        if rectify(old_net, new_sinks[(name, pin)]):
            rectified += 1
            continue
        spot = where(name) or centre
        rewire(name, pin, source(new_sinks[(name, pin)], spot, clock=(name, pin) in clock_sinks))
    note(f"{rectified} changed inputs kept their gates, {len(kept_gates)} gates kept in all")

    # Connect the new registers, their scan enable and clock included
    enable_signature = old.signature.get(args.scan_enable)
    for name in new_cells:
        master, pins = new_netlist.insts[name]
        inst = db_name(name, new_netlist.escaped.get(name, False))
        for pin, net in sorted(pins.items()):
            if cells.direction(master, pin) == "output":
                continue
            driver_net = source(net, centre, clock=pin == "CLK")
            connect(inst, pin, driver_net)
        enable = choose(by_signature[enable_signature], centre, False)
        if not enable:
            raise PatchError("no scan enable net with room")
        connect(inst, "SCE", enable)

    # Sweep the cells that drive nothing any more
    loads = {net: list(items) for net, items in old.loads.items()}
    for (name, pin), net in old_pin_net.items():
        loads[net] = [item for item in loads[net] if item != (name, pin)]

    def live(net):
        return any(load == "port" or not old.kind(old_netlist.insts[load][0])["physical"]
                   for load, _ in loads.get(net, []))

    removed = []
    work = [old_pin_net[key] for key in old_pin_net]
    while work:
        net = work.pop()
        if live(net):
            continue
        if net not in old.driver:
            continue
        name, pin = old.driver[net]
        if name == "port" or name in removed:
            continue
        master, pins = old_netlist.insts[name]
        cell = old.kind(master)
        if cell["sequential"] or cell["macro"]:
            continue
        outputs = [n for p, n in pins.items() if cells.direction(master, p) == "output"]
        if any(live(n) for n in outputs):
            continue
        if any(net_in_use(n, operations) for n in outputs):
            continue
        removed.append(name)
        for p, n in pins.items():
            if cells.direction(master, p) == "output":
                continue
            loads[n] = [item for item in loads.get(n, []) if item != (name, p)]
            touched.add(n)
            work.append(n)
    # Diodes on swept nets go with them
    swept_nets = set()
    for name in removed:
        master, pins = old_netlist.insts[name]
        for p, n in pins.items():
            if cells.direction(master, p) == "output":
                swept_nets.add(n)
    for net in sorted(swept_nets):
        for load, p in loads.get(net, []):
            if load != "port" and old.kind(old_netlist.insts[load][0])["physical"]:
                removed.append(load)
    for name in removed:
        operations.append(("remove", old_netlist.db_inst(name)))
    note(f"{len(added)} cells added, {len(removed)} removed; {deep_copies[0]} signals built anew, "
         f"since the layout makes them more than {DEPTH_SLACK} levels later; {over_fanout[0]} loads on copies "
         f"at their fanout limit")

    # Put the new registers into the nearest scan chain, after its nearest flop
    new_flops = [db_name(name, new_netlist.escaped.get(name, False)) for name in new_cells]
    if new_flops:
        best = None
        for chain in chains["chains"]:
            if chain.get("clock") != "clk":
                continue
            for position, flop in enumerate(chain["flops"][:-1]):
                spot = where(flop)
                if spot and (best is None or distance(spot, centre) < best[0]):
                    best = (distance(spot, centre), chain, position)
        if best is None:
            raise PatchError("no chain of clk with a placed flop")
        _, chain, position = best
        before = chain["flops"][position]
        after = chain["flops"][position + 1]
        after_plain = after.replace("\\", "")
        after_verilog = next((n for n in old_netlist.insts if n.replace("\\", "") == after_plain), None)
        if after_verilog is None:
            raise PatchError(f"scan flop {after} is not in the layout's netlist")
        shift_net = old_netlist.insts[after_verilog][1]["SCD"]
        before_plain = before.replace("\\", "")
        before_verilog = next(n for n in old_netlist.insts if n.replace("\\", "") == before_plain)
        if old.signature[shift_net] != random_word(old.source_key(before_verilog, "Q")):
            raise PatchError(f"{after}/SCD is not fed by {before}/Q")
        operations.append(("disconnect", old_netlist.db_inst(after_verilog), "SCD"))
        previous = shift_net
        for flop, name in zip(new_flops, new_cells):
            operations.append(("connect", flop, "SCD", previous))
            touched.add(previous)
            previous = created[name]["Q"]
        operations.append(("connect", old_netlist.db_inst(after_verilog), "SCD", previous))
        chain["flops"][position + 1:position + 1] = new_flops
        chain["length"] = len(chain["flops"])
        note(f"{len(new_flops)} new flops joined chain {chain['index']} after {before}")
        Path(args.out_chains).write_text(json.dumps(chains, indent=1) + "\n")

    # Spots of the added cells, from the cells that they connect to
    spot_of = {}
    neighbours = defaultdict(list)
    for operation in operations:
        if operation[0] == "connect":
            _, inst, pin, net = operation
            neighbours[inst].append(net)
    added_names = {inst for inst, _, _ in added}
    net_users = defaultdict(list)
    for inst, nets in neighbours.items():
        for net in nets:
            net_users[net].append(inst)
    for _ in range(20):
        for inst in added_names:
            points = []
            for net in neighbours[inst]:
                if net in old.signature and net in old.driver:
                    if net not in net_spot:
                        net_spot[net] = net_place(net)
                    if net_spot[net]:
                        points.append(net_spot[net])
                for other in net_users[net]:
                    if other != inst and other in spot_of:
                        points.append(spot_of[other])
                    elif other != inst and other not in added_names and where(other):
                        points.append(where(other))
            spot_of[inst] = ((sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
                             if points else centre)

    # Write the patch
    def quote(text):
        return "{" + text + "}"

    lines = ["# Functional ECO patch, generated by scripts/eco_patch.py",
             f"# from {args.old} and {args.new}"]
    for operation in operations:
        kind = operation[0]
        if kind == "net":
            lines.append(f"eco_net {quote(operation[1])}")
        elif kind == "inst":
            x, y = spot_of.get(operation[1], centre)
            lines.append(f"eco_inst {quote(operation[1])} {operation[2]} {int(x)} {int(y)}")
        elif kind == "connect":
            lines.append(f"eco_connect {quote(operation[1])} {operation[2]} {quote(old_netlist.db_net(operation[3]) if operation[3] in old.signature else operation[3])}")
        elif kind == "disconnect":
            lines.append(f"eco_disconnect {quote(operation[1])} {operation[2]}")
        elif kind == "remove":
            lines.append(f"eco_remove {quote(operation[1])}")
    for net in sorted(touched):
        if net in old.signature:
            lines.append(f"eco_touch {quote(old_netlist.db_net(net))}")
    Path(args.out_tcl).write_text("\n".join(lines) + "\n")

    masters = defaultdict(int)
    for _, master, _ in added:
        masters[master] += 1
    note("added by master: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
    note(f"{len(touched)} existing nets touched, {len(added_nets)} nets added")
    Path(args.report).write_text("\n".join(report) + "\n"
                                 + "removed: " + " ".join(old_netlist.db_inst(name) for name in removed) + "\n"
                                 + "".join(f"copy {inst} of {name}\n" for inst, name in origin.items()))
    # Exceptions to the frozen start, by the names that sign-off prints
    def plain(name):
        return name.replace("\\", "")

    excepted = sorted(plain(old_netlist.db_inst(name)) for name in removed) + sorted(plain(flop) for flop in new_flops)
    lines = ["# Exceptions of the release 1.1 ECO to its frozen start",
             "# Generated by scripts/eco_patch.py from the patch of the routed top; make eco-frozen copies it here.",
             "# The patch removes the gates that drive nothing once the changed registers take their new cones,",
             "# and the new registers join the clock tree.",
             "[frozen]",
             "except = ["]
    lines += [f'  "{name}",' for name in excepted]
    lines.append("]")
    Path(args.out_frozen).write_text("\n".join(lines) + "\n")
    print(f"eco_patch: wrote {args.out_tcl} and {len(excepted)} exceptions to {args.out_frozen}")


def net_in_use(net, operations):
    return any(operation[0] == "connect" and operation[3] == net for operation in operations)


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print(f"eco_patch: error: {error}", file=sys.stderr)
        sys.exit(1)
