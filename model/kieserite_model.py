# Kieserite-CGRA cycle model

from collections import deque
from dataclasses import dataclass, field

from encoding import (
    ALU_CODE, CMD_CLEAR, CMD_CTX_WRITE, CMD_FEED_IN, CMD_FEED_OUT, CMD_IRQ_ACK,
    CMD_KERNEL_SETUP, CMD_PARAM_WRITE, CMD_START, CMD_STATUS_REQ, ENTRIES,
    MUL_LOW, MUL_Q15, OUT_ALU, OUT_MUL, OUT_ROUTE, PE_COUNT, RF_NONE, SLOT_WORDS,
    SRC_ALU, SRC_DE, SRC_IMM, SRC_KEEP, SRC_LOAD, SRC_MUL, SRC_ROUTE, SRC_W, STATUS_CODE,
    decode_entry, entry_from_words, unpack_pattern,
)

TILES = 6
BANKS = 8
BANK_ROWS = 256
HALFWORDS = 2 * BANKS * BANK_ROWS
DRAIN_CYCLES = 8
PARAMS = 20
INGRESS, EGRESS = 6, 7

# loader
PAIRS = ENTRIES * PE_COUNT // 2
CONTEXT_BANK_WORDS = 256
PAIR_READS = 5
READ_LATENCY = 2
PAIR_BEATS = 6
SERIAL_LOAD_CYCLES = PAIRS * (PAIR_READS + READ_LATENCY + PAIR_BEATS)
# The pipelined loader sends the first beat as soon as the first word has landed.
PIPELINED_LOAD_CYCLES = PAIRS * PAIR_BEATS + READ_LATENCY + 1

# Parameter beats ahead of the pipelined loader are not modelled. PARAM_WRITE takes effect when it
# executes and never delays a load, although each of its beats can delay the hardware's load by one cycle.

# Tile 0 registers the START beat and then counts down 8 cycles, so kernel cycle 0 is 10 cycles after
# the cycle in which the beat leaves the controller.
START_COUNTDOWN = 8

ZERO = (0, 0)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def saturate(value):
    return max(-32768, min(32767, value))


def q15_product(a, b):
    return saturate((a * b + (1 << 14)) >> 15)


def low_product(a, b):
    return signed16(a * b)


def flag(value):
    return 1 if value else 0


class AddressPattern:
    """Three-level nested address loop, shared by the feeders and the load-store units."""

    def __init__(self, base=0, strides=(0, 0, 0), counts=(0, 0, 0), bits=12):
        self.mask = (1 << bits) - 1
        self.base = base & self.mask
        self.strides = [stride & self.mask for stride in strides]
        self.counts = [count & self.mask for count in counts]
        self.reset()

    def reset(self):
        self.address = self.base
        self.index = [0, 0, 0]

    def length(self):
        return (self.counts[0] + 1) * (self.counts[1] + 1) * (self.counts[2] + 1)

    def step(self):
        """Advance after one access; return True when the pattern has completed."""
        for level in range(3):
            if self.index[level] < self.counts[level]:
                self.index[level] += 1
                for inner in range(level):
                    self.index[inner] = 0
                self.address = (self.address + self.strides[level]) & self.mask
                return False
        self.reset()
        return True

    def sequence(self, accesses):
        addresses = []
        for _ in range(accesses):
            addresses.append(self.address)
            self.step()
        return addresses


@dataclass
class Request:
    valid: bool
    write: bool
    address: int = 0
    data: int = 0
    returns: bool = False
    page: int = 0


@dataclass
class PEParams:
    alpha: int = 0
    rho: int = 0
    omega: int = 0


class PE:
    def __init__(self, row, column):
        self.row = row
        self.column = column
        self.contexts = [decode_entry(0)] * ENTRIES
        self.params = PEParams()
        self.clear()

    def clear(self):
        self.alu = ZERO
        self.mul = ZERO
        self.route = ZERO
        self.rf = [ZERO] * 4
        self.mul_pipe = None
        self.load_data = 0
        self.down = 0
        self.first = 1

    def link_output(self, select):
        if select == OUT_ALU:
            return self.alu
        if select == OUT_MUL:
            return self.mul
        if select == OUT_ROUTE:
            return self.route
        return ZERO

    def operand(self, code, links, imm):
        if SRC_W <= code <= SRC_DE:
            return links[code - SRC_W]
        if 6 <= code <= 9:
            return self.rf[code - 6]
        if code == SRC_IMM:
            return (signed16(imm), flag(imm))
        if code == SRC_ALU:
            return self.alu
        if code == SRC_MUL:
            return self.mul
        if code == SRC_ROUTE:
            return self.route
        if code == SRC_LOAD and self.row == 0:
            return (self.load_data, flag(self.load_data))
        return ZERO

    def predicate(self, source, negate, links):
        if source == 0:
            bit = 1
        elif source <= 5:
            bit = links[source - 1][1]
        elif source == 6:
            bit = self.alu[1]
        else:
            bit = self.route[1]
        return bit ^ negate

    def loop_nest(self, op, a, b):
        wrap = self.down == 0
        alpha = signed16(self.params.alpha)
        if op == ALU_CODE["iter"]:
            if self.first:
                result = alpha
            elif wrap:
                result = alpha if b == signed16(self.params.omega) else saturate(b + a)
            else:
                result = b
        elif op == ALU_CODE["racc"]:
            result = saturate((alpha if wrap else b) + a)
        else:
            result = saturate(b + (alpha if wrap else a))
        # rho of 0 reloads 0xFFFF, which acts as 65,536 executions
        self.down = ((self.params.rho - 1) & 0xFFFF) if wrap else self.down - 1
        self.first = 0
        return result

    def alu_result(self, ctx, a_operand, b_operand, p):
        """Return (word, predicate) for the ALU register, or None for no write."""
        op = ctx["alu_op"]
        a, b = a_operand[0], b_operand[0]
        name = ALU_OPS_BY_CODE.get(op)
        if name == "sel":
            return a_operand if p else b_operand
        if name is None or name == "nop" or not p:
            return None
        if name == "add":
            result = saturate(a + b)
        elif name == "sub":
            result = saturate(a - b)
        elif name == "and":
            result = signed16(a & b)
        elif name == "or":
            result = signed16(a | b)
        elif name == "xor":
            result = signed16(a ^ b)
        elif name == "shl":
            result = signed16((a & 0xFFFF) << (b & 15))
        elif name == "shr":
            result = signed16((a & 0xFFFF) >> (b & 15))
        elif name == "sra":
            result = a >> (b & 15)
        elif name == "min":
            result = min(a, b)
        elif name == "max":
            result = max(a, b)
        elif name == "mov":
            return a_operand
        elif name in COMPARES:
            bit = flag(COMPARES[name](a, b))
            return (bit, bit)
        else:
            result = self.loop_nest(op, a, b)
        return (result, flag(result))

    def execute(self, ctx, links):
        """Run one context entry; return (store data, store predicate) and the op counts."""
        imm = ctx["imm"]
        alu_a = self.operand(ctx["alu_a"], links, imm)
        alu_b = self.operand(ctx["alu_b"], links, imm)
        alu_p = self.predicate(ctx["alu_psrc"], ctx["alu_pneg"], links)
        mul_a = self.operand(ctx["mul_a"], links, imm)[0]
        mul_b = self.operand(ctx["mul_b"], links, imm)[0]
        mul_p = self.predicate(ctx["mul_psrc"], ctx["mul_pneg"], links)
        store_data = self.operand(ctx["st_src"], links, imm)[0]
        store_p = self.predicate(ctx["st_psrc"], ctx["st_pneg"], links)
        route_source = ctx["route_src"]
        route_value = self.operand(route_source, links, imm)
        registers = (self.alu, self.mul, self.route)

        # ALU
        alu_ops = 0
        result = self.alu_result(ctx, alu_a, alu_b, alu_p)
        if result is not None:
            alu_ops = 1
            self.alu = result

        # multiplier, two stages
        mul_ops = 0
        if self.mul_pipe is not None:
            self.mul = self.mul_pipe
        self.mul_pipe = None
        if ctx["mul_op"] in (MUL_Q15, MUL_LOW) and mul_p:
            mul_ops = 1
            product = q15_product(mul_a, mul_b) if ctx["mul_op"] == MUL_Q15 else low_product(mul_a, mul_b)
            self.mul_pipe = (product, flag(product))

        # register file takes the start-of-cycle register
        if ctx["rf_we"] and ctx["rf_src"] != RF_NONE and (alu_p or not ctx["rf_pred"]):
            self.rf[ctx["rf_idx"]] = registers[ctx["rf_src"]]

        # route register
        if route_source != SRC_KEEP:
            self.route = route_value

        return (store_data, store_p), mul_ops, alu_ops

    def drain(self):
        if self.mul_pipe is not None:
            self.mul = self.mul_pipe
        self.mul_pipe = None


ALU_OPS_BY_CODE = {code: name for name, code in ALU_CODE.items()}
COMPARES = {
    "ceq": lambda a, b: a == b,
    "cne": lambda a, b: a != b,
    "clt": lambda a, b: a < b,
    "cle": lambda a, b: a <= b,
    "cltu": lambda a, b: (a & 0xFFFF) < (b & 0xFFFF),
    "cleu": lambda a, b: (a & 0xFFFF) <= (b & 0xFFFF),
}


class Tile:
    def __init__(self, column):
        self.column = column
        self.pes = [PE(0, column), PE(1, column)]
        self.params = [[0] * PARAMS, [0] * PARAMS]
        self.load_pattern = AddressPattern()
        self.store_pattern = AddressPattern()
        self.request = None
        self.top_request = None
        self.returns = deque([None, None, None])
        self.returning = None

    def install(self, slot):
        values = self.params[slot]
        for row, pe in enumerate(self.pes):
            pe.params = PEParams(*values[3 * row:3 * row + 3])
            pe.clear()
        self.load_pattern = AddressPattern(values[6], values[7:10], values[10:13])
        self.store_pattern = AddressPattern(values[13], values[14:17], values[17:20])
        self.request = None
        self.top_request = None
        self.returns = deque([None, None, None])

    def load_request(self, page):
        address = self.load_pattern.address
        self.load_pattern.step()
        return Request(True, False, address, 0, True, page)

    def end_cycle(self, new_request):
        """Clock edge: request pipeline and load return."""
        self.top_request = self.request
        self.request = new_request
        arrived = self.returns.pop()
        self.returns.appendleft(self.returning)
        self.returning = None
        if arrived is not None:
            self.pes[0].load_data = arrived


@dataclass
class KernelRun:
    slot: int
    ii: int
    run_length: int
    load_page: int = 0
    store_page: int = 0
    mul_ops: list = field(default_factory=list)
    alu_ops: list = field(default_factory=list)
    stores: list = field(default_factory=list)
    loads: list = field(default_factory=list)
    drops: list = field(default_factory=list)
    slot_reuse: list = field(default_factory=list)
    cycle: int = 0
    taken: int = 0
    load_cycles: int = 0
    start_beat: int = None
    status_request: int = None
    compare_yields: list = field(default_factory=list)


class Array:
    """Six tiles, the crossbar and the eight data banks of every page."""

    def __init__(self, pages=1):
        self.tiles = [Tile(column) for column in range(TILES)]
        self.pages = pages
        self.memory = [0] * (HALFWORDS * pages)
        self.run = None
        self.conflict = 0
        self.conflict_bank = 0
        self.conflict_requester = 0
        self.clash = 0
        self.clash_tile = 0
        self.dropped = 0
        self.dropped_before = 0
        self.clear_before = False
        self.clear_now = False

    def pe(self, row, column):
        if 0 <= column < TILES:
            return self.tiles[column].pes[row]
        return None

    def links(self, row, column, entry):
        def output(pe, name):
            if pe is None:
                return ZERO
            return pe.link_output(pe.contexts[entry][name])

        return (
            output(self.pe(row, column - 1), "out_e"),
            output(self.pe(row, column + 1), "out_w"),
            output(self.pe(1 - row, column), "out_v"),
            output(self.pe(1 - row, column - 1), "out_de"),
            output(self.pe(1 - row, column + 1), "out_dw"),
        )

    def start(self, run):
        """Install the slot in every tile; return the requests for the start edge."""
        self.run = run
        requests = []
        for tile in self.tiles:
            tile.install(run.slot)
            first = tile.pes[0].contexts[0]
            # a load in kernel cycle 0 fills the request register at the start edge
            requests.append(tile.load_request(run.load_page) if run.run_length > 0 and first["ld_en"] else None)
        return requests

    def issue(self, cycle):
        """Execute kernel cycle `cycle` in every PE and form the next request of every tile."""
        run = self.run
        entry = cycle % run.ii
        next_entry = (cycle + 1) % run.ii
        links = {(row, tile.column): self.links(row, tile.column, entry)
                 for tile in self.tiles for row in (0, 1)}
        mul_total = alu_total = 0
        requests = []
        for tile in self.tiles:
            store = None
            for pe in tile.pes:
                (data, predicate), mul_ops, alu_ops = pe.execute(pe.contexts[entry], links[(pe.row, tile.column)])
                mul_total += mul_ops
                alu_total += alu_ops
                if pe.row == 0 and pe.contexts[entry]["st_en"]:
                    store = (data, predicate)
            load = None
            if cycle + 1 < run.run_length and tile.pes[0].contexts[next_entry]["ld_en"]:
                load = tile.load_request(run.load_page)
            if store is not None:
                address = tile.store_pattern.address
                tile.store_pattern.step()
                request = Request(bool(store[1]), True, address, store[0] & 0xFFFF, load is not None, run.store_page)
                if load is not None:
                    run.slot_reuse.append((cycle, tile.column))
            else:
                request = load
            requests.append(request)
        run.mul_ops.append(mul_total)
        run.alu_ops.append(alu_total)
        return requests

    def crossbar(self, cycle, feeder_requests):
        """Serve the top request registers and the feeder requests; return the feeders that won."""
        # add the drops of the cycle before, one edge after their flags, as the count register does
        base = 0 if self.clear_before else self.dropped
        self.dropped = min(base + self.dropped_before, 0xFF)
        self.clear_before = self.clear_now
        self.clear_now = False

        # record the first clash, also beside a store with a false predicate
        clashed = [tile.column for tile in self.tiles
                   if tile.top_request is not None and tile.top_request.write and tile.top_request.returns]
        if clashed:
            if not self.clash:
                self.clash_tile = clashed[0]
            self.clash = 1

        contenders = {}
        for tile in self.tiles:
            request = tile.top_request
            if request is None:
                continue
            if not request.valid or request.write:
                if request.returns:
                    tile.returning = 0
            if request.valid:
                contenders.setdefault((request.address >> 1) & 7, []).append((tile.column, request))
        for requester, request in feeder_requests.items():
            contenders.setdefault(request.address & 7, []).append((requester, request))

        served = []
        dropped = []
        for bank, group in contenders.items():
            group.sort(key=lambda item: item[0])
            served.append(group[0])
            dropped += [(loser, bank, lost) for loser, lost in group[1:] if loser < TILES]

        # tile losers are dropped; the lowest requester counts as the first of a cycle
        for loser, bank, lost in sorted(dropped, key=lambda item: item[0]):
            if lost.returns and not lost.write:
                self.tiles[loser].returning = 0
            if not self.conflict:
                self.conflict_bank = bank
                self.conflict_requester = loser
            self.conflict = 1
            if self.run is not None:
                self.run.drops.append((cycle, loser, bank, lost.write, lost.address))

        # count clashed loads and tile losers, added in the next cycle
        # A clashed store that also loses its bank is in both lists, so it counts twice.
        self.dropped_before = len(clashed) + len(dropped)

        # reads see the bank before this cycle's writes
        writes = []
        feeder_won = {}
        for requester, request in sorted(served, key=lambda item: item[0]):
            offset = HALFWORDS * (request.page % self.pages)
            if requester < TILES:
                tile = self.tiles[requester]
                if request.write:
                    writes.append((offset + request.address, request.data))
                    if self.run is not None:
                        self.run.stores.append((cycle, requester, request.address, request.data, request.page))
                else:
                    tile.returning = signed16(self.memory[offset + request.address])
                    if self.run is not None:
                        self.run.loads.append((cycle, requester, request.address, request.page))
            elif request.write:
                writes.append((offset + 2 * request.address, request.data & 0xFFFF))
                writes.append((offset + 2 * request.address + 1, request.data >> 16))
                feeder_won[requester] = None
            else:
                word = self.memory[offset + 2 * request.address] | (self.memory[offset + 2 * request.address + 1] << 16)
                feeder_won[requester] = word
        for address, data in writes:
            self.memory[address] = data
        return feeder_won

    def end_cycle(self, new_requests):
        for tile, request in zip(self.tiles, new_requests):
            tile.end_cycle(request)

    def drain(self):
        for tile in self.tiles:
            for pe in tile.pes:
                pe.drain()


@dataclass
class Slot:
    loaded: bool = False
    busy: bool = False
    resident: bool = False
    ii: int = 1
    run_length: int = 0
    words: list = field(default_factory=lambda: [0] * SLOT_WORDS)


COMMAND_LENGTH = {
    CMD_KERNEL_SETUP: 1, CMD_START: 0, CMD_IRQ_ACK: 0, CMD_FEED_IN: 3,
    CMD_FEED_OUT: 3, CMD_STATUS_REQ: 0, CMD_CLEAR: 0,
}


class Machine:
    """Top level: packet parser, kernel slots and controller, feeders, output stream.

    With reuse set, the controller keeps a resident bit for each slot and loads with the pipelined loader,
    as in the 16 KB design of release 1.7. Without it, every START loads with the serial loader.
    """

    def __init__(self, log=None, pages=1, reuse=False):
        self.pages = pages
        self.reuse = reuse
        self.load_cycles = PIPELINED_LOAD_CYCLES if reuse else SERIAL_LOAD_CYCLES
        self.array = Array(pages)
        self.slots = [Slot(), Slot()]
        self.cycle = 0
        self.log = log or (lambda message: None)

        # stream side
        self.input = deque()
        self.marked = True
        self.parse_state = "idle"
        self.packet = []
        self.packet_length = 0
        self.pending = None
        self.output = []
        self.status_queue = deque()
        self.egress_words = deque()
        self.egress_open = False

        # context bank write register
        self.context_write = None
        self.context_writing = None

        # feeders
        self.ingress_pattern = None
        self.ingress_queue = deque()
        self.ingress_page = 0
        self.egress_pattern = None
        self.egress_page = 0
        self.egress_remaining = 0

        # status
        self.errors = {"framing": 0, "bad_command": 0, "slot_busy": 0, "feeder_busy": 0, "not_loaded": 0}
        self.feeder_wait = 0
        self.discard = 0
        self.completion = 0
        self.acknowledged = 0
        self.irq_level = 0

        # kernel controller
        self.queue = deque()
        self.phase = "idle"
        self.phase_count = 0
        self.kernel_cycle = 0
        self.load_cycle = 0
        self.other_matches = False
        self.current = None
        self.runs = []

    # stream input

    def send(self, words):
        self.input.extend(words)

    @property
    def irq_done(self):
        """Interrupt as it settles: an unacknowledged completion or any sticky command error."""
        return self.completion != self.acknowledged or any(self.errors.values())

    def parse(self, word):
        data, tuser, tlast = word
        marked = self.marked
        self.marked = bool(tlast)

        if marked and self.parse_state in ("config", "skip"):
            if self.parse_state == "config":
                self.errors["framing"] = 1
            self.parse_state = "idle"

        if self.parse_state == "skip":
            if tlast:
                self.parse_state = "idle"
            return
        if self.parse_state == "data":
            self.ingress_word(data, tlast)
            if tlast:
                self.parse_state = "idle"
            return
        if self.parse_state == "config":
            self.packet.append(data)
            self.context_word(data)
            complete = len(self.packet) == self.packet_length + 1
            if complete and tlast:
                self.pending = self.packet
                self.parse_state = "idle"
            elif complete:
                self.errors["framing"] = 1
                self.parse_state = "skip"
            elif tlast:
                self.errors["framing"] = 1
                self.parse_state = "idle"
            return

        # waiting for a header
        if not marked:
            self.errors["framing"] = 1
            return
        if not tuser:
            self.ingress_word(data, tlast)
            if not tlast:
                self.parse_state = "data"
            return
        self.header(data, tlast)

    def header(self, data, tlast):
        command = data >> 28
        if command == CMD_CTX_WRITE:
            length = ((data >> 12) & 0x1FF) + 1
            slot = self.slots[(data >> 24) & 1]
            if not slot.busy:
                slot.loaded = False
                slot.resident = False
        elif command == CMD_PARAM_WRITE:
            length = ((data >> 8) & 0x1F) + 1
        elif command in COMMAND_LENGTH:
            length = COMMAND_LENGTH[command]
        else:
            self.errors["bad_command"] = 1
            self.parse_state = "idle" if tlast else "skip"
            return
        self.packet = [data]
        self.packet_length = length
        if length == 0 and tlast:
            self.pending = self.packet
        elif length == 0:
            self.errors["framing"] = 1
            self.parse_state = "skip"
        elif tlast:
            self.errors["framing"] = 1
        else:
            self.parse_state = "config"

    def context_word(self, data):
        # register each CTX_WRITE word as it arrives, for the bank write in the next cycle
        header = self.packet[0]
        if header >> 28 != CMD_CTX_WRITE:
            return
        slot_index = (header >> 24) & 1
        if self.slots[slot_index].busy:
            return
        offset = len(self.packet) - 2
        self.context_write = (slot_index, ((header & 0x1FF) + offset) % SLOT_WORDS, data)

    def ingress_word(self, data, tlast):
        if self.ingress_pattern is None:
            self.discard = min(self.discard + 1, 0xFFFF)
            return
        self.ingress_queue.append((self.ingress_pattern.address, data, self.ingress_page))
        if self.ingress_pattern.step() or tlast:
            self.ingress_pattern = None

    def execute(self, packet):
        header = packet[0]
        command = header >> 28
        slot_index = (header >> 24) & 1
        slot = self.slots[slot_index]
        if command in (CMD_CTX_WRITE, CMD_PARAM_WRITE, CMD_KERNEL_SETUP, CMD_START) and slot.busy:
            self.errors["slot_busy"] = 1
            return
        if command == CMD_CTX_WRITE:
            slot.loaded = True
        elif command == CMD_PARAM_WRITE:
            tile = (header >> 16) & 7
            first = header & 0x3F
            for offset, value in enumerate(packet[1:]):
                index = first + offset
                if tile < TILES and index < PARAMS:
                    self.array.tiles[tile].params[slot_index][index] = value & 0xFFFF
        elif command == CMD_KERNEL_SETUP:
            slot.ii = ((header >> 16) & 15) + 1
            slot.run_length = packet[1] & 0xFFFFF
        elif command == CMD_START:
            if not slot.loaded:
                self.errors["not_loaded"] = 1
                return
            slot.busy = True
            load_page, store_page = self.page_bit(header, 16), self.page_bit(header, 17)
            self.queue.append((slot_index, load_page, store_page))
            self.log(f"  START slot {slot_index} queued, II {slot.ii}, run length {slot.run_length}, "
                     f"load page {load_page}, store page {store_page}")
        elif command == CMD_IRQ_ACK:
            self.acknowledged = header & 0xFF
        elif command == CMD_FEED_IN:
            if self.ingress_pattern is not None or self.ingress_queue:
                self.errors["feeder_busy"] = 1
                return
            strides, counts = unpack_pattern(packet[1:4])
            self.ingress_pattern = AddressPattern(header & 0x7FF, strides, counts, bits=11)
            self.ingress_page = self.page_bit(header, 16)
        elif command == CMD_FEED_OUT:
            if self.egress_pattern is not None or self.egress_words:
                self.errors["feeder_busy"] = 1
                return
            strides, counts = unpack_pattern(packet[1:4])
            self.egress_pattern = AddressPattern(header & 0x7FF, strides, counts, bits=11)
            self.egress_page = self.page_bit(header, 16)
            self.egress_remaining = self.egress_pattern.length()
        elif command == CMD_STATUS_REQ:
            self.queue_status((0, 0, 0), request=True)
        elif command == CMD_CLEAR:
            # The crossbar of this step runs after CLEAR, so drops of the clearing cycle are flagged and
            # counted. The count itself is cleared one cycle later, together with those drops.
            for name in self.errors:
                self.errors[name] = 0
            self.array.conflict = 0
            self.array.conflict_bank = 0
            self.array.conflict_requester = 0
            self.array.clash = 0
            self.array.clash_tile = 0
            self.array.clear_now = True
            self.feeder_wait = 0
            self.discard = 0

    def page_bit(self, header, bit):
        # a one-page design ignores the page bits
        return (header >> bit) & 1 if self.pages > 1 else 0

    def status_words(self, kernel, request, completion):
        array = self.array
        slot, load_page, store_page = kernel
        word0 = ((STATUS_CODE << 28) | (store_page << 26) | (load_page << 25) | (slot << 24) | (completion << 16)
                 | (int(request) << 8))
        word1 = (array.conflict | (array.conflict_bank << 1) | (array.conflict_requester << 4)
                 | (self.errors["framing"] << 8) | (self.errors["bad_command"] << 9)
                 | (self.errors["slot_busy"] << 10) | (self.errors["feeder_busy"] << 11)
                 | (self.errors["not_loaded"] << 12) | (array.clash << 13) | (array.clash_tile << 16)
                 | (array.dropped << 24))
        word2 = (self.feeder_wait & 0xFFFF) | (self.discard << 16)
        return [word0, word1, word2]

    def queue_status(self, kernel, request=False):
        self.status_queue.append((kernel, request, self.completion))

    # kernel controller

    def egress_holds(self, store_page):
        """A queued kernel waits while the egress feeder still has reads to issue on its store page."""
        return self.pages > 1 and self.egress_pattern is not None and self.egress_page == store_page

    def controller(self):
        if self.phase == "idle" and self.queue and not self.egress_holds(self.queue[0][2]):
            self.take(*self.queue.popleft())
            return None
        if self.phase == "load":
            if self.reuse:
                self.compare(self.load_cycle)
            self.load_cycle += 1
            if self.load_cycle == self.load_cycles:
                self.complete_load()
            return None
        if self.phase == "start":
            # a kernel with a run length of 0 sends no START beat but keeps its timing
            if self.current.run_length > 0:
                self.current.start_beat = self.cycle
            self.phase = "countdown"
            self.phase_count = START_COUNTDOWN + 1
            return None
        if self.phase == "countdown":
            self.phase_count -= 1
            if self.phase_count == 0:
                return self.install()
            return None
        if self.phase == "run":
            requests = self.array.issue(self.kernel_cycle)
            self.kernel_cycle += 1
            if self.kernel_cycle == self.current.run_length:
                self.phase = "drain"
                self.phase_count = DRAIN_CYCLES
            return requests
        if self.phase == "drain":
            self.array.drain()
            self.phase_count -= 1
            if self.phase_count == 0:
                self.finish()
        return None

    def take(self, slot_index, load_page, store_page):
        slot = self.slots[slot_index]
        self.current = KernelRun(slot_index, slot.ii, slot.run_length, load_page, store_page, taken=self.cycle)
        if slot.resident:
            self.phase = "start"
            self.log(f"  slot {slot_index} taken at core cycle {self.cycle}, resident")
            return

        # the load overwrites the tiles' contexts, so neither slot stays resident
        for each in self.slots:
            each.resident = False
        self.current.load_cycles = self.load_cycles
        self.phase = "load"
        self.load_cycle = 0
        self.other_matches = True
        self.log(f"  slot {slot_index} taken at core cycle {self.cycle}, load of {self.load_cycles} cycles")

    def compare(self, load_cycle):
        """Compare the other slot with the loaded one. Word 5p + j of both is read in load cycle 6p + j."""
        source = self.slots[self.current.slot]
        other_index = 1 - self.current.slot
        other = self.slots[other_index]
        if not other.loaded:
            self.other_matches = False
        pair, read = divmod(load_cycle, PAIR_BEATS)
        if read >= PAIR_READS or pair >= PAIRS:
            return
        address = PAIR_READS * pair + read

        # The context bank is single-port, so a CTX_WRITE write to it goes first and the comparison read
        # that yields counts as a mismatch.
        if self.context_writing == (other_index, address // CONTEXT_BANK_WORDS):
            self.other_matches = False
            self.current.compare_yields.append((self.cycle, address))
        elif other.words[address] != source.words[address]:
            self.other_matches = False

    def complete_load(self):
        # The load completes in the cycle of its last chain beat. A CTX_WRITE header of the other slot
        # accepted in that cycle has already failed the comparison, so its clear wins.
        run = self.current
        slot = self.slots[run.slot]
        for pe_number in range(PE_COUNT):
            pe = self.array.tiles[pe_number // 2].pes[pe_number % 2]
            pe.contexts = [decode_entry(entry_from_words(slot.words, pe_number, entry)) for entry in range(ENTRIES)]
        if self.reuse:
            slot.resident = True
            if self.other_matches:
                self.slots[1 - run.slot].resident = True
        self.phase = "start"

    def install(self):
        """Start edge: select the slot's parameters and II in every tile; return the requests for the edge."""
        run = self.current
        run.cycle = self.cycle + 1
        self.kernel_cycle = 0
        self.phase_count = DRAIN_CYCLES
        if run.run_length == 0:
            self.phase = "drain"
            self.log(f"  kernel slot {run.slot} has a run length of 0 and drains from core cycle {run.cycle}")
            return None
        self.phase = "run"
        self.log(f"  kernel slot {run.slot} starts at core cycle {run.cycle}, "
                 f"pages {run.load_page} and {run.store_page}")
        return self.array.start(run)

    def finish(self):
        run = self.current
        run.status_request = self.cycle
        self.array.run = None
        self.completion = (self.completion + 1) & 0xFF
        self.queue_status((run.slot, run.load_page, run.store_page))
        self.slots[run.slot].busy = False
        self.runs.append(run)
        self.phase = "idle"
        self.log(f"  kernel slot {run.slot} completes at core cycle {self.cycle}, completion {self.completion}")

    # one core cycle

    def step(self):
        # The level register takes the numbers and flags of the edge before, so it follows them one edge late.
        irq_cause = self.irq_done

        # context bank write of the word registered in the cycle before
        self.context_writing = None
        if self.context_write is not None:
            slot_index, address, data = self.context_write
            self.slots[slot_index].words[address] = data
            self.context_writing = (slot_index, address // CONTEXT_BANK_WORDS)
            self.context_write = None

        # stream side: one word per cycle, a complete packet waits for the ingress feeder
        if self.pending is not None:
            if not self.ingress_queue:
                packet, self.pending = self.pending, None
                self.execute(packet)
        elif self.input:
            self.parse(self.input.popleft())

        feeder_requests = {}
        if self.ingress_queue:
            address, data, page = self.ingress_queue[0]
            feeder_requests[INGRESS] = Request(True, True, address, data, page=page)
        if self.egress_pattern is not None:
            feeder_requests[EGRESS] = Request(True, False, self.egress_pattern.address, page=self.egress_page)

        won = self.array.crossbar(self.cycle, feeder_requests)
        if len(won) < len(feeder_requests):
            self.feeder_wait = min(self.feeder_wait + 1, 0xFFFF)
        if INGRESS in won:
            self.ingress_queue.popleft()
        if EGRESS in won:
            self.egress_remaining -= 1
            last = self.egress_remaining == 0
            self.egress_words.append((won[EGRESS], 0, int(last)))
            self.egress_pattern.step()
            if last:
                self.egress_pattern = None

        requests = self.controller()
        self.array.end_cycle(requests or [None] * TILES)
        self.output_arbiter()
        self.irq_level = int(irq_cause)
        self.cycle += 1

    def output_arbiter(self):
        # status words take the flags and counters of the cycle in which they enter the output
        if not self.egress_open and self.status_queue:
            words = self.status_words(*self.status_queue.popleft())
            self.output.extend((word, 1, int(index == 2)) for index, word in enumerate(words))
        if not self.egress_open and self.egress_words:
            self.egress_open = True
        while self.egress_open and self.egress_words:
            word = self.egress_words.popleft()
            self.output.append(word)
            if word[2]:
                self.egress_open = False

    def core_reset(self):
        """Core reset alone, between output packets; the context banks, data banks and stream side keep their state."""
        if self.output and not self.output[-1][2]:
            raise RuntimeError("core reset inside an output packet is not modelled")
        kept = (self.input, self.marked, self.output, [slot.words for slot in self.slots], self.array.memory)
        self.__init__(self.log, self.pages, self.reuse)
        self.input, self.marked, self.output, words, self.array.memory = kept
        for slot, slot_words in zip(self.slots, words):
            slot.words = slot_words

    def busy(self):
        return bool(self.input or self.pending is not None or self.context_write is not None or self.ingress_queue
                    or self.egress_pattern is not None or self.egress_words or self.status_queue
                    or self.queue or self.phase != "idle")

    def run_until_idle(self, limit=1 << 22):
        for _ in range(limit):
            if not self.busy():
                return
            self.step()
        raise RuntimeError(f"machine still busy after {limit} cycles")

    def take_packets(self):
        """Split the output words into packets and clear the output."""
        packets, current = [], []
        for word in self.output:
            current.append(word)
            if word[2]:
                packets.append(current)
                current = []
        self.output = current
        return packets
