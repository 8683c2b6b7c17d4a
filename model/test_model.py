# Kieserite-CGRA model checks

import sys
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import encoding as enc  # noqa: E402
import fir  # noqa: E402
from kieserite_model import AddressPattern, Machine, PE, PEParams, q15_product  # noqa: E402

REPOSITORY = Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases" / "fir"
IDLE = dict(rf_src=enc.RF_NONE, route_src=enc.SRC_KEEP)


def context(**fields):
    return enc.decode_entry(enc.encode_entry(**{**IDLE, **fields}))


def alu_once(op, a, b, links=None):
    pe = PE(0, 0)
    pe.execute(context(alu_op=enc.ALU_CODE[op], alu_a=enc.SRC_W, alu_b=enc.SRC_E), links or [(a, 1), (b, 1)] + [(0, 0)] * 3)
    return pe.alu


def test_q15():
    assert q15_product(-32768, -32768) == 0x7FFF
    assert q15_product(16384, 1) == 1
    assert q15_product(-16384, 1) == 0
    assert q15_product(-16385, 1) == -1
    assert q15_product(32767, 32767) == 32766
    assert q15_product(-32768, 32767) == -32767
    assert q15_product(16384, 16384) == 8192


def test_multiplier_latency():
    pe = PE(0, 0)
    issue = context(mul_op=enc.MUL_Q15, mul_a=enc.SRC_IMM, mul_b=enc.SRC_IMM, imm=0x8000)
    idle = context()
    seen = []
    for ctx in (issue, idle, idle):
        seen.append(pe.mul)
        pe.execute(ctx, [(0, 0)] * 5)
    # operand in cycle t + 2 only
    assert seen == [(0, 0), (0, 0), (0x7FFF, 1)], seen
    pe = PE(0, 0)
    pe.execute(context(mul_op=enc.MUL_LOW, mul_a=enc.SRC_W, mul_b=enc.SRC_E), [(300, 1), (-300, 1)] + [(0, 0)] * 3)
    pe.execute(idle, [(0, 0)] * 5)
    assert pe.mul == (-24464, 1), pe.mul


def test_saturation():
    assert alu_once("add", 32767, 1) == (32767, 1)
    assert alu_once("add", -32768, -1) == (-32768, 1)
    assert alu_once("sub", -32768, 1) == (-32768, 1)
    assert alu_once("sub", 32767, -1) == (32767, 1)
    assert alu_once("sub", 5, 5) == (0, 0)
    assert alu_once("sra", -32768, 15) == (-1, 1)
    assert alu_once("shr", -32768, 15) == (1, 1)
    assert alu_once("shl", 1, 0x11) == (2, 1)
    assert alu_once("cltu", -1, 1) == (0, 0)
    assert alu_once("clt", -1, 1) == (1, 1)


def loop_sequence(op, alpha, rho, omega, a, count, predicates=None):
    pe = PE(0, 0)
    pe.params = PEParams(alpha, rho, omega)
    results = []
    for index in range(count):
        predicate = 1 if predicates is None else predicates[index]
        ctx = context(alu_op=enc.ALU_CODE[op], alu_a=enc.SRC_IMM, alu_b=enc.SRC_ALU, imm=a & 0xFFFF,
                      alu_psrc=1)
        pe.execute(ctx, [(0, predicate)] + [(0, 0)] * 4)
        results.append(pe.alu[0])
    return results


def test_loop_nest():
    assert loop_sequence("iter", 2, 3, 6, 2, 12) == [2, 2, 2, 4, 4, 4, 6, 6, 6, 2, 2, 2]
    assert loop_sequence("racc", 10, 3, 0, 1, 7) == [11, 12, 13, 11, 12, 13, 11]
    assert loop_sequence("leap", 100, 3, 0, 1, 7) == [100, 101, 102, 202, 203, 204, 304]
    assert loop_sequence("racc", 0, 2, 0, 5, 6, [1, 0, 1, 1, 0, 1]) == [5, 5, 10, 5, 5, 10]
    assert loop_sequence("racc", 32000, 4, 0, 1000, 2) == [32767, 32767]
    assert loop_sequence("racc", 0, 0, 0, 1, 3) == [1, 2, 3]


def test_address_patterns():
    pattern = AddressPattern(100, (1, 5, -20), (2, 1, 1))
    assert pattern.sequence(13) == [100, 101, 102, 107, 108, 109, 89, 90, 91, 96, 97, 98, 100]
    assert AddressPattern(4094, (1, 0, 0), (3, 0, 0)).sequence(5) == [4094, 4095, 0, 1, 4094]
    assert AddressPattern(2046, (3, 0, 0), (2, 0, 0), bits=11).sequence(3) == [2046, 1, 4]
    assert AddressPattern(0, (0, 0, 0), (4, 2, 1)).length() == 30
    words = enc.pattern_words((1, -2, 3), (4, 5, 6))
    assert words == [1 | (0x7FE << 11), 3 | (4 << 11), 5 | (6 << 11)]
    assert enc.unpack_pattern(words) == ((1, 0x7FE, 3), (4, 5, 6))


def test_context_layout():
    entries = [[(pe << 8) | entry for entry in range(16)] for pe in range(12)]
    entries[3][6] = (1 << 77) - 1
    words = enc.context_words(entries)
    assert len(words) == 512 and words[480:] == [0] * 32
    # entry e in bits 79:0 and entry e + 1 in bits 159:80 of five words from 40n + 5(e / 2)
    assert words[40 * 5 + 5 * 3] == (5 << 8) | 6
    assert words[40 * 5 + 5 * 3 + 2] == ((5 << 8) | 7) << 16
    assert words[40 * 3 + 15:40 * 3 + 20] == [0xFFFFFFFF, 0xFFFFFFFF, 0x1FFF | (0x307 << 16), 0, 0]
    assert words[40 * 11 + 35 + 2] == ((11 << 8) | 15) << 16
    for pe in range(12):
        for entry in range(16):
            assert enc.entry_from_words(words, pe, entry) == entries[pe][entry]
    field = enc.encode_entry(imm=0xBEEF, st_pneg=1)
    assert field == (0xBEEF << 51) | (1 << 76)
    assert enc.decode_entry(field)["imm"] == 0xBEEF


def kernel_stream(pe_entries, tile_params, run_length, memory=(), ii=None):
    """Packets of a small kernel in slot 0; pe_entries[(row, column)] is a list of field dicts."""
    ii = ii or max(len(entries) for entries in pe_entries.values())
    entries = [[0] * 16 for _ in range(12)]
    for (row, column), fields in pe_entries.items():
        entries[2 * column + row] = [enc.encode_entry(**{**IDLE, **item}) for item in fields]
    stream = []
    if memory:
        words = enc.halfwords_to_words(memory)
        stream += enc.feed_in(0, (1, 0, 0), (len(words) - 1, 0, 0)) + enc.data_packet(words)
    stream += enc.ctx_write(0, 0, enc.context_words(entries)[:480])
    for column, values in tile_params.items():
        stream += enc.param_write(0, column, 0, values)
    stream += enc.kernel_setup(0, ii, run_length) + enc.start(0)
    return stream


def kernel_machine(pe_entries, tile_params, run_length, memory=(), ii=None, finish=True):
    machine = Machine()
    machine.send(kernel_stream(pe_entries, tile_params, run_length, memory, ii))
    if finish:
        machine.run_until_idle()
    return machine


def lsu_params(load_base=0, store_base=0, load_stride=1, store_stride=1):
    return [0] * 6 + [load_base, load_stride, 0, 0, 4095, 0, 0, store_base, store_stride, 0, 0, 4095, 0, 0]


def test_load_timing():
    # load in cycle 0; the data is an operand from cycle 5 on
    memory = [0x1111 * (index + 1) for index in range(8)]
    entries = [dict(ld_en=1), dict(), dict(), dict(), dict(route_src=enc.SRC_LOAD),
               dict(alu_op=enc.ALU_CODE["mov"], alu_a=enc.SRC_LOAD), dict()]
    machine = kernel_machine({(0, 0): entries}, {0: lsu_params(2)}, 7, memory)
    run = machine.runs[-1]
    assert [(load[0] - run.cycle, load[2]) for load in run.loads] == [(1, 2)], run.loads
    pe = machine.array.tiles[0].pes[0]
    assert pe.route == (0, 0) and pe.alu == (0x3333, 1), (pe.route, pe.alu)


def test_tile_conflict():
    # tile 1 stores in cycle 0 and tile 0 loads the same bank in cycle 1: tile 0 wins
    store = dict(st_en=1, st_src=enc.SRC_IMM, imm=0x1234)
    machine = kernel_machine({(0, 0): [dict(), dict(ld_en=1), dict(), dict()],
                              (0, 1): [store, dict(), dict(), dict()]},
                             {0: lsu_params(8, load_stride=0), 1: lsu_params(0, 8)}, 4, [0x4444] * 16)
    run = machine.runs[-1]
    assert run.drops == [(run.cycle + 2, 1, 4, True, 8)], run.drops
    assert machine.array.conflict == 1
    assert machine.array.conflict_bank == 4 and machine.array.conflict_requester == 1
    assert machine.array.memory[8] == 0x4444
    status = enc.status_fields([word[0] for word in machine.take_packets()[-1]])
    assert status["conflict"] == 1 and status["conflict_bank"] == 4 and status["conflict_requester"] == 1


def test_store_then_load():
    # tile 1 stores in cycle 0, tile 0 loads the address in cycle 2 and sees the new value
    store = dict(st_en=1, st_src=enc.SRC_IMM, imm=0x0ABC)
    machine = kernel_machine({(0, 0): [dict(), dict(), dict(ld_en=1)] + [dict()] * 4 + [dict(route_src=enc.SRC_LOAD)],
                              (0, 1): [store] + [dict()] * 7},
                             {0: lsu_params(8, load_stride=0), 1: lsu_params(0, 8)}, 8, [0x4444] * 16)
    assert machine.runs[-1].drops == []
    assert machine.array.tiles[0].pes[0].route == (0x0ABC, 1)


def test_store_over_load():
    # the load of cycle 2 meets the store of cycle 1 in the request register and returns zero
    store = dict(st_en=1, st_src=enc.SRC_IMM, imm=0x5678)
    entries = [dict(ld_en=1), store, dict(ld_en=1), dict(), dict(),
               dict(route_src=enc.SRC_LOAD), dict(), dict(alu_op=enc.ALU_CODE["mov"], alu_a=enc.SRC_LOAD)]
    machine = kernel_machine({(0, 0): entries}, {0: lsu_params(40, 41, 0, 0)}, 8, [0x7777] * 64)
    run = machine.runs[-1]
    assert run.slot_reuse == [(1, 0)] and run.drops == [] and machine.array.conflict == 0
    assert [load[0] - run.cycle for load in run.loads] == [1]
    assert machine.array.memory[41] == 0x5678
    pe = machine.array.tiles[0].pes[0]
    assert pe.route == (0x7777, 1) and pe.alu == (0, 0), (pe.route, pe.alu)


def test_store_load_clash():
    # tiles 2 and 4 store in cycle 1 and load in cycle 2, tile 4 with a false predicate; tile 1 clashes later
    store = dict(st_en=1, st_src=enc.SRC_IMM, imm=0x2468)
    false_store = dict(st_en=1, st_src=enc.SRC_IMM, imm=0x1357, st_pneg=1)
    keep = dict(route_src=enc.SRC_LOAD)
    machine = kernel_machine({(0, 1): [dict()] * 4 + [store, dict(ld_en=1)] + [dict()] * 6,
                              (0, 2): [dict(), store, dict(ld_en=1)] + [dict()] * 5 + [keep] + [dict()] * 3,
                              (0, 4): [dict(), false_store, dict(ld_en=1)] + [dict()] * 9},
                             {1: lsu_params(70, 72), 2: lsu_params(60, 50), 4: lsu_params(62, 52)},
                             12, [0x7777] * 80, finish=False)
    while machine.phase != "run":
        machine.step()
    start = machine.current.cycle
    while machine.cycle < start + 3:
        machine.step()
    assert machine.array.clash == 0, "clash flag set before the end of cycle t + 2"
    machine.step()
    assert machine.array.clash == 1 and machine.array.clash_tile == 2
    machine.run_until_idle()

    run = machine.runs[-1]
    assert run.slot_reuse == [(1, 2), (1, 4), (4, 1)], run.slot_reuse
    assert run.drops == [] and run.loads == [] and machine.array.conflict == 0
    assert machine.array.memory[50] == 0x2468 and machine.array.memory[72] == 0x2468
    assert machine.array.memory[52] == 0x7777
    assert machine.array.tiles[2].pes[0].route == (0, 0)
    words = [word[0] for word in machine.take_packets()[-1]]
    assert words[1] == (3 << 24) | (1 << 13) | (2 << 16), hex(words[1])

    # CLEAR takes both back to zero
    machine.send(enc.clear() + enc.status_req())
    machine.run_until_idle()
    assert [word[0] for word in machine.take_packets()[-1]][1] == 0
    assert machine.array.clash == 0 and machine.array.clash_tile == 0


def test_feeder_wait():
    # an egress read of bank 0 waits while tile 0 loads bank 0 every cycle, with no flag
    machine = kernel_machine({(0, 0): [dict(ld_en=1)]}, {0: lsu_params(0, load_stride=0)}, 200, [5] * 16,
                             finish=False)
    while machine.phase != "run":
        machine.step()
    machine.send(enc.feed_out(0, (1, 0, 0), (0, 0, 0)))
    machine.run_until_idle()
    packets = machine.take_packets()
    data = [packet for packet in packets if not packet[0][1]]
    status = [packet for packet in packets if packet[0][1]]
    assert [word[0] for word in data[0]] == [0x00050005]
    assert 150 < machine.feeder_wait < 200 and machine.array.conflict == 0, machine.feeder_wait
    assert enc.status_fields([word[0] for word in status[0]])["feeder_wait"] == machine.feeder_wait


def dropped_count(packet):
    return packet[1][0] >> 24


def status_of(packet):
    return enc.status_fields([word[0] for word in packet])


def drop_steps(machine):
    """Run to idle and return the requests counted in each core cycle that counted any."""
    added = {}
    while machine.busy():
        before = machine.array.dropped
        cycle = machine.cycle
        machine.step()
        if machine.array.dropped != before:
            added[cycle] = machine.array.dropped - before
    return added


def steady_conflict_machine(tiles, run_length):
    """Tiles 0 to tiles - 1 load bank 0 in every cycle, so tiles - 1 requests are dropped per cycle."""
    return kernel_machine({(0, column): [dict(ld_en=1)] for column in range(tiles)},
                          {column: lsu_params(16 * column, load_stride=0) for column in range(tiles)},
                          run_length, [0x1111] * 64, finish=False)


def all_tiles_clash_entries():
    """Every tile stores to bank 0 and loads right after, on alternate cycles."""
    store = dict(st_en=1, st_src=enc.SRC_IMM, imm=0x6543)
    pe_entries = {(0, column): [store, dict(ld_en=1)] for column in range(6)}
    tile_params = {column: lsu_params(32 * column + 2, 16 * column) for column in range(6)}
    return pe_entries, tile_params


CONFLICT_KERNEL = (
    {(0, column): [dict(ld_en=1), dict(), dict(), dict()] for column in range(6)},
    {column: lsu_params(base) for column, base in enumerate([0, 16, 33, 1, 4, 21])},
)


def test_dropped_conflicts():
    # tiles 0 to 3 load bank 0 and tiles 4 and 5 bank 2 in cycle 0, so four lose in one crossbar cycle
    machine = kernel_machine(*CONFLICT_KERNEL, 4, [0x1111] * 64, finish=False)
    added = drop_steps(machine)
    run = machine.runs[-1]
    assert sorted(drop[1] for drop in run.drops) == [1, 2, 3, 5], run.drops
    assert added == {run.cycle + 2: 4}, added
    assert machine.array.clash == 0
    packet = machine.take_packets()[-1]
    fields = status_of(packet)
    assert dropped_count(packet) == 4, hex(packet[1][0])
    assert fields["conflict"] == 1 and fields["conflict_bank"] == 0 and fields["conflict_requester"] == 1


def test_dropped_clashes():
    # tiles 1, 3 and 5 store in cycle 0 and load in cycle 1, tile 3 with a false predicate; tile 0 only loads
    store = dict(st_en=1, st_src=enc.SRC_IMM, imm=0x2222)
    false_store = dict(store, st_pneg=1)
    pe_entries = {(0, 0): [dict(), dict(ld_en=1), dict(), dict()],
                  (0, 1): [store, dict(ld_en=1), dict(), dict()],
                  (0, 3): [false_store, dict(ld_en=1), dict(), dict()],
                  (0, 5): [store, dict(ld_en=1), dict(), dict()]}
    tile_params = {0: lsu_params(14), 1: lsu_params(18, 2), 3: lsu_params(22, 6), 5: lsu_params(26, 10)}
    machine = kernel_machine(pe_entries, tile_params, 4, [0x3333] * 32, finish=False)
    added = drop_steps(machine)
    run = machine.runs[-1]
    assert run.drops == [] and machine.array.conflict == 0, run.drops
    assert run.slot_reuse == [(0, 1), (0, 3), (0, 5)], run.slot_reuse
    assert [load[1] for load in run.loads] == [0], run.loads

    # counted one edge after the flag, at the end of cycle t + 3
    assert added == {run.cycle + 3: 3}, added
    assert machine.array.memory[2] == 0x2222 and machine.array.memory[6] == 0x3333
    packet = machine.take_packets()[-1]
    assert dropped_count(packet) == 3 and status_of(packet)["clash_tile"] == 1, hex(packet[1][0])


def test_dropped_clash_and_conflict():
    # tile 1 stores bank 4 in cycle 0 with a clash bit and loses it to the load of tile 0
    store = dict(st_en=1, st_src=enc.SRC_IMM, imm=0x1234)
    machine = kernel_machine({(0, 0): [dict(), dict(ld_en=1), dict(), dict()],
                              (0, 1): [store, dict(ld_en=1), dict(), dict()]},
                             {0: lsu_params(8, load_stride=0), 1: lsu_params(40, 8)}, 4, [0x4444] * 48,
                             finish=False)
    added = drop_steps(machine)
    run = machine.runs[-1]
    assert run.drops == [(run.cycle + 2, 1, 4, True, 8)] and run.slot_reuse == [(0, 1)], (run.drops, run.slot_reuse)
    assert added == {run.cycle + 3: 2}, added
    assert machine.array.memory[8] == 0x4444
    packet = machine.take_packets()[-1]
    fields = status_of(packet)
    assert dropped_count(packet) == 2 and fields["conflict"] == 1 and fields["clash"] == 1, hex(packet[1][0])


def test_dropped_eleven():
    # six clashed stores on bank 0: tile 0 is served, five lose, and six loads are dropped
    machine = kernel_machine(*all_tiles_clash_entries(), 2, [0x0101] * 96, finish=False)
    added = drop_steps(machine)
    run = machine.runs[-1]
    assert [drop[1] for drop in run.drops] == [1, 2, 3, 4, 5], run.drops
    assert added == {run.cycle + 3: 11}, added
    assert machine.array.memory[0] == 0x6543 and machine.array.memory[16] == 0x0101
    assert dropped_count(machine.take_packets()[-1]) == 11


def test_dropped_saturation():
    # 30 cycles of 11 drops stop the count at 255, and a second run adds nothing
    machine = kernel_machine(*all_tiles_clash_entries(), 60, [0x0101] * 96, finish=False)
    added = drop_steps(machine)
    assert list(added.values()) == [11] * 23 + [2], added
    assert len(machine.runs[-1].drops) == 5 * 30 and machine.array.dropped == 255
    packet = machine.take_packets()[-1]
    assert packet[1][0] == (255 << 24) | (1 << 13) | 1 | (1 << 4), hex(packet[1][0])

    machine.send(enc.start(0))
    assert drop_steps(machine) == {} and len(machine.runs) == 2
    assert len(machine.runs[-1].drops) == 5 * 30
    assert dropped_count(machine.take_packets()[-1]) == 255


def test_dropped_clear():
    # CLEAR after a run takes the count to zero
    machine = kernel_machine(*CONFLICT_KERNEL, 4, [0x1111] * 64)
    assert dropped_count(machine.take_packets()[-1]) == 4
    machine.send(enc.clear() + enc.status_req())
    machine.run_until_idle()
    packet = machine.take_packets()[-1]
    assert packet[0][0] >> 8 & 1 and packet[1][0] == 0, hex(packet[1][0])

    # CLEAR during a run restarts the count, one cycle later, from the two drops of its own cycle
    machine = steady_conflict_machine(3, 100)
    while machine.phase != "run":
        machine.step()
    for _ in range(40):
        machine.step()
    assert machine.array.dropped > 2 * 30, machine.array.dropped
    machine.send(enc.clear())
    while machine.input or machine.pending is not None:
        machine.step()
    clear_cycle = machine.cycle - 1
    run = machine.current
    assert [drop[1] for drop in run.drops if drop[0] == clear_cycle] == [1, 2], run.drops[-4:]
    assert machine.array.conflict == 1
    machine.step()
    assert machine.array.dropped == 2, machine.array.dropped
    machine.step()
    assert machine.array.dropped == 4, machine.array.dropped

    machine.run_until_idle()
    machine.send(enc.status_req())
    machine.run_until_idle()
    after_clear = sum(1 for drop in machine.runs[-1].drops if drop[0] >= clear_cycle)
    counts = [dropped_count(packet) for packet in machine.take_packets()]
    assert after_clear == 2 * (run.cycle + 101 - clear_cycle) and counts == [after_clear] * 2, (after_clear, counts)


def test_dropped_core_reset():
    # core reset clears the count, and a reloaded kernel counts from zero
    machine = kernel_machine(*CONFLICT_KERNEL, 4, [0x1111] * 64)
    assert dropped_count(machine.take_packets()[-1]) == 4
    machine.core_reset()
    assert machine.array.dropped == 0 and not machine.slots[0].loaded
    machine.send(enc.status_req())
    machine.run_until_idle()
    assert [word[0] for word in machine.take_packets()[-1]] == [0xA0000100, 0, 0]

    machine.send(kernel_stream(*CONFLICT_KERNEL, 4))
    machine.run_until_idle()
    packet = machine.take_packets()[-1]
    assert packet[0][0] == 0xA0010000 and dropped_count(packet) == 4, hex(packet[1][0])


def test_dropped_feeder_waits():
    # both feeders wait on bank 0 behind tile 0, which loads it in every cycle
    machine = steady_conflict_machine(1, 200)
    while machine.phase != "run":
        machine.step()
    machine.send(enc.feed_out(0, (1, 0, 0), (0, 0, 0)) + enc.feed_in(8, (1, 0, 0), (0, 0, 0))
                 + enc.data_packet([0x00090009]))
    machine.run_until_idle()
    assert machine.feeder_wait > 150 and machine.array.dropped == 0, (machine.feeder_wait, machine.array.dropped)
    assert machine.runs[-1].drops == [] and machine.array.memory[16] == 9
    packet = [packet for packet in machine.take_packets() if packet[0][1]][-1]
    fields = status_of(packet)
    assert dropped_count(packet) == 0 and fields["feeder_wait"] == machine.feeder_wait and not fields["conflict"]


def test_dropped_count_on_entry():
    # a STATUS_REQ held behind an open egress packet reports the count when it enters the output
    machine = steady_conflict_machine(2, 100)
    while machine.phase != "run":
        machine.step()
    machine.send(enc.feed_out(1, (-1, 0, 0), (1, 0, 0)) + enc.status_req())
    while not machine.status_queue:
        machine.step()
    at_request = machine.array.dropped
    assert machine.egress_open and 0 < at_request < 20, at_request
    machine.run_until_idle()
    packets = machine.take_packets()
    assert [packet[0][1] for packet in packets] == [0, 1, 1], packets
    answer, completion = packets[1], packets[2]
    assert answer[0][0] >> 8 & 1 and not completion[0][0] >> 8 & 1
    assert dropped_count(answer) == dropped_count(completion) == len(machine.runs[-1].drops) == 100, \
        (at_request, dropped_count(answer))


def test_packets():
    machine = Machine()
    machine.send(enc.status_req())
    machine.run_until_idle()
    status = machine.take_packets()
    assert [word[0] for word in status[0]] == [0xA0000100, 0, 0], status
    assert [word[1:] for word in status[0]] == [(1, 0), (1, 0), (1, 1)]

    # early tlast, bad command, data with no pattern, START of an unloaded slot
    cut = enc.feed_in(0, (1, 0, 0), (3, 0, 0))[:2]
    cut[-1] = (cut[-1][0], 0, 1)
    machine.send(cut + enc.config_packet(0xB0000000, [1, 2]) + enc.data_packet([1, 2, 3]) + enc.start(1))
    machine.send(enc.status_req())
    machine.run_until_idle()
    fields = enc.status_fields([word[0] for word in machine.take_packets()[-1]])
    assert fields["framing"] and fields["bad_command"] and fields["not_loaded"] and fields["discard"] == 3
    assert not fields["slot_busy"] and not fields["feeder_busy"]
    machine.send(enc.clear() + enc.status_req())
    machine.run_until_idle()
    assert [word[0] for word in machine.take_packets()[-1]][1:] == [0, 0]


def test_irq_and_completion():
    machine = kernel_machine({(0, 0): [dict()]}, {}, 3)
    assert machine.completion == 1 and machine.irq_done
    machine.send(enc.start(0))
    machine.run_until_idle()
    machine.send(enc.irq_ack(1))
    machine.run_until_idle()
    assert machine.irq_done
    machine.send(enc.irq_ack(2))
    machine.run_until_idle()
    assert not machine.irq_done
    status = [packet for packet in machine.take_packets() if packet[0][1]]
    assert [packet[0][0] for packet in status] == [0xA0010000, 0xA0020000]
    assert machine.runs[-1].run_length == 3 and len(machine.runs[-1].alu_ops) == 3


ERRORS = ("framing", "bad_command", "slot_busy", "feeder_busy", "not_loaded")


def error_stream(name):
    """Packets that set one command error and nothing else."""
    if name == "framing":
        cut = enc.kernel_setup(0, 1, 5)[:1]
        return [(cut[0][0], 1, 1)]
    if name == "bad_command":
        return enc.config_packet(0xB0000000)
    if name == "slot_busy":
        return enc.start(0)
    if name == "feeder_busy":
        return enc.feed_in(64, (1, 0, 0), (3, 0, 0)) + enc.feed_in(80, (1, 0, 0), (3, 0, 0))
    return enc.start(1)


def error_machine(name):
    """Machine whose slot 0 runs a long kernel for slot-busy, otherwise an idle one."""
    if name != "slot_busy":
        return Machine()
    machine = kernel_machine({(0, 0): [dict()]}, {}, 600, finish=False)
    while not machine.slots[0].busy:
        machine.step()
    return machine


def step_until(machine, condition, limit=10000):
    for _ in range(limit):
        if condition():
            return machine.cycle
        machine.step()
    raise AssertionError("condition not reached")


def command(machine, words):
    """Send packets and step until the parser has executed all of them."""
    machine.send(words)
    step_until(machine, lambda: not machine.input and machine.pending is None)


def test_irq_on_errors():
    for name in ERRORS:
        machine = error_machine(name)
        assert not machine.irq_done and machine.irq_level == 0, name

        # The flag raises the level at the next edge, with no completion
        machine.send(error_stream(name))
        step_until(machine, lambda: machine.errors[name])
        assert machine.irq_done and machine.irq_level == 0 and machine.completion == 0, name
        machine.step()
        assert machine.irq_level == 1, name
        assert [key for key, value in machine.errors.items() if value] == [name], (name, machine.errors)
        if name == "feeder_busy":
            machine.send(enc.data_packet([1, 2, 3, 4]))
        machine.run_until_idle()
        completions = [status_of(packet)["completion"] for packet in machine.take_packets() if packet[0][1]]
        assert completions == ([1] if name == "slot_busy" else []), (name, completions)

        # STATUS_REQ reports the flag, IRQ_ACK of the latest number leaves the interrupt up
        command(machine, enc.status_req() + enc.irq_ack(machine.completion))
        machine.run_until_idle()
        status = status_of(machine.take_packets()[-1])
        assert status["request"] and status[name] and status["completion"] == machine.completion, (name, status)
        assert machine.irq_done and machine.errors[name], name
        machine.step()
        assert machine.irq_level == 1, name

        # CLEAR lowers the level one edge after the flag falls
        machine.send(enc.clear())
        step_until(machine, lambda: not machine.errors[name])
        assert not machine.irq_done and machine.irq_level == 1, name
        machine.step()
        assert machine.irq_level == 0, name


def test_irq_error_and_completion():
    for clear_first in (True, False):
        machine = kernel_machine({(0, 0): [dict()]}, {}, 3)
        command(machine, error_stream("bad_command"))
        assert machine.completion == 1 and machine.irq_done
        first, second = (enc.clear(), enc.irq_ack(1)) if clear_first else (enc.irq_ack(1), enc.clear())
        command(machine, first)
        machine.step()
        assert machine.irq_done and machine.irq_level == 1, clear_first
        assert machine.errors["bad_command"] != clear_first and machine.acknowledged != clear_first
        command(machine, second)
        machine.step()
        assert not machine.irq_done and machine.irq_level == 0, clear_first


def test_irq_core_reset():
    machine = kernel_machine({(0, 0): [dict()]}, {}, 3)
    command(machine, error_stream("not_loaded") + error_stream("bad_command"))
    machine.step()
    assert machine.irq_level == 1 and machine.completion == 1
    machine.core_reset()
    assert not machine.irq_done and machine.irq_level == 0
    assert machine.completion == machine.acknowledged == 0 and not any(machine.errors.values())


def test_irq_conflict_and_clash():
    # conflict alone after the acknowledge
    machine = kernel_machine(*CONFLICT_KERNEL, 4, [0x1111] * 64)
    command(machine, enc.irq_ack(1))
    machine.step()
    assert machine.array.conflict == 1 and not machine.irq_done and machine.irq_level == 0

    # clash alone after the acknowledge, tile 0 loading right after its store
    store = dict(st_en=1, st_src=enc.SRC_IMM, imm=0x2468)
    machine = kernel_machine({(0, 0): [store, dict(ld_en=1), dict(), dict()]}, {0: lsu_params(60, 50)}, 4,
                             [0x2222] * 80)
    assert machine.array.clash == 1 and machine.array.conflict == 0 and machine.irq_done
    command(machine, enc.irq_ack(1) + enc.status_req())
    machine.run_until_idle()
    status = status_of(machine.take_packets()[-1])
    assert status["clash"] and not status["conflict"] and status["request"], status
    assert not machine.irq_done and machine.irq_level == 0


def paged(packets, page):
    data, tuser, tlast = packets[0]
    return [(data | (page << 16), tuser, tlast)] + packets[1:]


def start_pages(slot, load_page, store_page):
    data, tuser, tlast = enc.start(slot)[0]
    return [(data | (store_page << 17) | (load_page << 16), tuser, tlast)]


def page_kernel(load_page, store_page, pages=2, memory=(), finish=True):
    """Tile 0 copies halfwords 0 to 7 to 40 to 47, tile 3 stores a marker at halfword 1000."""
    copy = [dict(ld_en=1)] + [dict()] * 4 + [dict(st_en=1, st_src=enc.SRC_LOAD)] + [dict()] * 2
    marker = [dict(st_en=1, st_src=enc.SRC_IMM, imm=0x0DD0)] + [dict()] * 7
    stream = kernel_stream({(0, 0): copy, (0, 3): marker}, {0: lsu_params(0, 40), 3: lsu_params(0, 1000, 0, 0)}, 64)
    stream = stream[:-1] + start_pages(0, load_page, store_page)
    machine = Machine(pages=pages)
    for page, halfwords in enumerate(memory):
        words = enc.halfwords_to_words(halfwords)
        machine.send(paged(enc.feed_in(0, (1, 0, 0), (len(words) - 1, 0, 0)), page) + enc.data_packet(words))
    machine.send(stream)
    if finish:
        machine.run_until_idle()
    return machine


def test_pages_ignored_in_one_page():
    machine = page_kernel(1, 1, pages=1, memory=[[0x1000 + index for index in range(64)]])
    assert len(machine.array.memory) == 4096
    assert machine.array.memory[40:48] == [0x1000 + index for index in range(8)]
    assert machine.take_packets()[-1][0][0] == 0xA0010000


def test_load_and_store_pages():
    page0 = [0x1000 + index for index in range(64)]
    page1 = [0x2000 + index for index in range(64)]
    machine = page_kernel(0, 1, memory=[page0, page1])
    memory = machine.array.memory
    assert memory[:64] == page0, "stores into page 1 changed page 0"
    assert memory[4096 + 40:4096 + 48] == page0[:8] and memory[4096 + 1000] == 0x0DD0
    assert memory[1000] == 0
    assert {store[4] for store in machine.runs[-1].stores} == {1}
    assert {load[3] for load in machine.runs[-1].loads} == {0}
    word0 = machine.take_packets()[-1][0][0]
    assert word0 == 0xA0010000 | (1 << 26), hex(word0)

    machine = page_kernel(1, 0, memory=[page0, page1])
    assert machine.array.memory[40:48] == page1[:8]
    assert machine.array.memory[4096:4096 + 64] == page1
    assert machine.take_packets()[-1][0][0] == 0xA0010000 | (1 << 25)

    # a STATUS_REQ after it reports no page
    machine.send(enc.status_req())
    machine.run_until_idle()
    assert machine.take_packets()[-1][0][0] == 0xA0010100


def test_feeder_pages_and_wrap():
    machine = Machine(pages=2)
    machine.send(paged(enc.feed_in(2046, (1, 0, 0), (3, 0, 0)), 1) + enc.data_packet([11, 12, 13, 14]))
    machine.send(enc.feed_in(2046, (1, 0, 0), (3, 0, 0)) + enc.data_packet([21, 22, 23, 24]))
    machine.send(paged(enc.feed_out(2046, (1, 0, 0), (3, 0, 0)), 1) + enc.feed_out(0, (2046, 0, 0), (1, 0, 0)))
    machine.run_until_idle()
    data = [[word[0] for word in packet] for packet in machine.take_packets()]
    assert data == [[11, 12, 13, 14], [23, 21]], data
    assert machine.array.memory[4096 + 2 * 2046] == 11 and machine.array.memory[2 * 2046] == 21


def test_tile_wrap_within_page():
    # loads from halfword 4094 on wrap to halfwords 0 and 1 of page 1, and stores 5 apart from 4089 on to 3 and 8
    page1 = [0x3000 + index for index in range(4)]
    copy = [dict(ld_en=1)] + [dict()] * 4 + [dict(st_en=1, st_src=enc.SRC_LOAD)] + [dict()] * 2
    stream = kernel_stream({(0, 0): copy}, {0: lsu_params(4094, 4089, store_stride=5)}, 32)[:-1] + start_pages(0, 1, 1)
    machine = Machine(pages=2)
    tail = enc.halfwords_to_words([0x3ffe, 0x3fff])
    machine.send(paged(enc.feed_in(2047, (1, 0, 0), (0, 0, 0)), 1) + enc.data_packet(tail))
    machine.send(paged(enc.feed_in(0, (1, 0, 0), (1, 0, 0)), 1) + enc.data_packet(enc.halfwords_to_words(page1)))
    machine.send(stream)
    machine.run_until_idle()
    memory = machine.array.memory
    assert [load[2] for load in machine.runs[-1].loads] == [4094, 4095, 0, 1], machine.runs[-1].loads
    assert memory[8185] == 0x3ffe and memory[8190] == 0x3fff, memory[8185:]
    assert memory[4099] == 0x3000 and memory[4104] == 0x3001, memory[4096:4105]
    assert not any(memory[:4096])


def test_page_bank_conflict():
    # tile 0 loads bank 4 of page 0 while tile 1 stores bank 4 of page 1 in one crossbar cycle: tile 1 is dropped
    store = dict(st_en=1, st_src=enc.SRC_IMM, imm=0x1234)
    stream = kernel_stream({(0, 0): [dict(), dict(ld_en=1), dict(), dict()], (0, 1): [store, dict(), dict(), dict()]},
                           {0: lsu_params(8, load_stride=0), 1: lsu_params(0, 8)}, 4)[:-1] + start_pages(0, 0, 1)
    machine = Machine(pages=2)
    machine.send(stream)
    machine.run_until_idle()
    run = machine.runs[-1]
    assert run.drops == [(run.cycle + 2, 1, 4, True, 8)], run.drops
    assert machine.array.memory[4096 + 8] == 0
    status = status_of(machine.take_packets()[-1])
    assert status["conflict"] == 1 and status["conflict_bank"] == 4 and status["conflict_requester"] == 1


def test_egress_interlock():
    # a FEED_OUT of page 1 holds a queued kernel that stores into page 1, not one that stores into page 0
    for store_page in (1, 0):
        old = [0x4000 + index for index in range(64)]
        machine = page_kernel(0, store_page, memory=[[0x1000 + index for index in range(64)], old], finish=False)
        stream = machine.input
        machine.input = deque()
        machine.send(list(stream)[:-1])
        machine.run_until_idle()
        armed = machine.cycle
        machine.send(paged(enc.feed_out(0, (1, 0, 0), (2047, 0, 0)), 1) + list(stream)[-1:])
        machine.run_until_idle()
        data = [packet for packet in machine.take_packets() if not packet[0][1]][0]
        words = [word[0] for word in data]
        started = machine.runs[-1].cycle - armed
        if store_page == 1:
            assert words[20:24] == enc.halfwords_to_words(old[40:48]), "the kernel overwrote words not yet read"
            assert started > 2048, started
        else:
            assert started < 2048, started
            assert machine.array.memory[40:48] == [0x1000 + index for index in range(8)]


def marker_words(marker):
    """Context words of a kernel whose tile 0 stores the marker in every cycle."""
    entries = [[] for _ in range(enc.PE_COUNT)]
    entries[0] = [enc.encode_entry(**IDLE, st_en=1, st_src=enc.SRC_IMM, imm=marker)]
    return enc.context_words(entries)[:enc.PE_COUNT * enc.PE_WORDS]


def slot_stream(slot, words, store_base, run_length=None):
    stream = enc.ctx_write(slot, 0, words) + enc.param_write(slot, 0, 0, lsu_params(0, store_base))
    if run_length is not None:
        stream += enc.kernel_setup(slot, 1, run_length)
    return stream


def resident_machine(first, second, run_length=4):
    """16 KB design of release 1.7 with both slots written; slot 0 stores at halfword 100, slot 1 at 200."""
    machine = Machine(pages=2, reuse=True)
    machine.send(slot_stream(0, first, 100, run_length) + slot_stream(1, second, 200, run_length))
    machine.run_until_idle()
    return machine


def new_runs(machine, stream):
    count = len(machine.runs)
    machine.send(stream)
    machine.run_until_idle()
    return machine.runs[count:]


def stored(run):
    return {(store[2], store[3]) for store in run.stores}


def status_cycles(machine):
    """Run to idle; return the core cycle in which each completion's status packet entered the output."""
    cycles = []
    first_word = not machine.output or bool(machine.output[-1][2])
    while machine.busy():
        count = len(machine.output)
        cycle = machine.cycle
        machine.step()
        for data, tuser, tlast in machine.output[count:]:
            if first_word and tuser and not data >> 8 & 1:
                cycles.append(cycle)
            first_word = bool(tlast)
    return cycles


# START beat and status request after the controller takes the slot in cycle a, from the cycle table
TAKE_TO_BEAT = {"resident": 1, "pipelined": 580, "serial": 1249}
TAKE_TO_STATUS = {"resident": 18, "pipelined": 597, "serial": 1266}
LOADS = {"resident": 0, "pipelined": 579, "serial": 1248}


def check_timing(run, status_cycle, case):
    label = (case, run.slot, run.run_length)
    assert run.load_cycles == LOADS[case], (label, run.load_cycles)
    if run.run_length:
        assert run.start_beat == run.taken + TAKE_TO_BEAT[case], (label, run.start_beat - run.taken)
        assert run.cycle == run.start_beat + 10, (label, run.cycle - run.start_beat)
    else:
        assert run.start_beat is None and run.mul_ops == [] and run.stores == [], label
    assert status_cycle == run.status_request == run.taken + run.run_length + TAKE_TO_STATUS[case], \
        (label, status_cycle - run.taken)


def test_cycle_table():
    words = marker_words(0x1111)
    for pages, reuse, loaded in ((2, True, "pipelined"), (2, False, "serial"), (1, False, "serial")):
        again = "resident" if reuse else loaded

        # Run length 0 after core reset, then 40 and 30, with the next START queued behind each. The last
        # pair starts with slot 1 just rewritten with its own words, which clears its bit.
        machine = Machine(pages=pages, reuse=reuse)
        machine.send(slot_stream(0, words, 100) + slot_stream(1, words, 200))
        machine.run_until_idle()
        setup = enc.kernel_setup(0, 1, 40) + enc.kernel_setup(1, 1, 30)
        phases = (([], enc.start(0) + enc.start(1), (0, 0), (loaded, again)),
                  (setup, enc.start(0) + enc.start(1), (40, 30), (again, again)),
                  (enc.ctx_write(1, 0, words), enc.start(1) + enc.start(0), (30, 40), (loaded, again)))
        seen = []
        for prefix, stream, lengths, cases in phases:
            machine.send(prefix)
            machine.run_until_idle()
            count = len(machine.runs)
            machine.send(stream)
            cycles = status_cycles(machine)
            first, second = machine.runs[count:]
            check_timing(first, cycles[0], cases[0])
            check_timing(second, cycles[1], cases[1])
            assert second.taken == first.status_request + 1, (second.taken, first.status_request)
            if lengths[0]:
                gap = second.start_beat - first.start_beat
                assert gap == lengths[0] + 19 + LOADS[cases[1]], gap
                for run in (first, second):
                    base = 100 if run.slot == 0 else 200
                    assert stored(run) == {(base + index, 0x1111) for index in range(run.run_length)}, run.slot
            for case, run in zip(cases, (first, second)):
                beat = "none" if run.start_beat is None else f"a + {run.start_beat - run.taken}"
                seen.append(f"{case} R {run.run_length}: beat {beat}, status a + {run.status_request - run.taken}")
        print(f"    {pages} page(s), reuse {reuse}:")
        for index in range(0, len(seen), 2):
            print(f"      {'; '.join(seen[index:index + 2])}")


def test_resident_pingpong():
    # the same kernel in both slots: the first load makes both slots resident
    words = marker_words(0x1111)
    machine = resident_machine(words, words)
    runs = new_runs(machine, start_pages(0, 0, 0) + start_pages(1, 1, 1))
    runs += new_runs(machine, start_pages(0, 0, 0) + start_pages(1, 1, 1))
    assert [run.load_cycles for run in runs] == [579, 0, 0, 0], [run.load_cycles for run in runs]
    assert [run.slot for run in runs] == [0, 1, 0, 1]
    for run in runs:
        base = 100 if run.slot == 0 else 200
        assert stored(run) == {(base + index, 0x1111) for index in range(4)}, run.slot
        assert {store[4] for store in run.stores} == {run.store_page}
    assert machine.slots[0].resident and machine.slots[1].resident
    assert [runs[1].taken - runs[0].status_request, runs[3].taken - runs[2].status_request] == [1, 1]


def test_resident_other_slot_differs():
    first, second = marker_words(0x1111), marker_words(0x1112)
    changed = [index for index in range(len(first)) if first[index] != second[index]]
    assert len(changed) == 1, changed

    # one word differs: slot 1 is not resident, and each START loads its own contexts
    machine = resident_machine(first, second)
    assert new_runs(machine, enc.start(0))[0].load_cycles == 579
    assert machine.slots[0].resident and not machine.slots[1].resident
    run = new_runs(machine, enc.start(1))[0]
    assert run.load_cycles == 579 and {data for _, data in stored(run)} == {0x1112}
    assert machine.slots[1].resident and not machine.slots[0].resident
    run = new_runs(machine, enc.start(0))[0]
    assert run.load_cycles == 579 and {data for _, data in stored(run)} == {0x1111}
    print(f"    slot 1 differs in word {changed[0]}: every START loads")

    # a reserved bit of one entry counts, the 32 words that the loader never reads do not
    reserved = list(first)
    reserved[2] |= 1 << 15
    assert enc.entry_from_words(reserved, 0, 0) == enc.entry_from_words(first, 0, 0)
    for other, resident in ((reserved, False), (first + [0] * 31 + [0xFFFFFFFF], True)):
        machine = Machine(pages=2, reuse=True)
        machine.send(slot_stream(0, first, 100, 4) + enc.ctx_write(1, 0, other) + enc.start(0) + enc.start(1))
        machine.run_until_idle()
        assert [run.load_cycles for run in machine.runs] == [579, 0 if resident else 579], len(other)


def held_load(machine, remaining, packet):
    """Hold START 0 behind a FEED_OUT of its store page and send the packet when the feeder has `remaining`
    reads left; return the run of slot 0."""
    machine.send(enc.feed_out(0, (1, 0, 0), (63, 0, 0)) + enc.start(0))
    step_until(machine, lambda: machine.queue and machine.egress_remaining == remaining
               and not machine.input and machine.pending is None)
    machine.send(packet)
    machine.run_until_idle()
    return machine.runs[-1]


def test_resident_compare_yield():
    # A one-word CTX_WRITE of slot 1 with its own value lands around the load's first comparison reads.
    # With three reads left it is written before the load, with two it completes in the load's first cycle
    # and its write takes the bank from the read of word 0, and with one the slot is not loaded in that cycle
    # and the write also takes the bank from the read of word 1.
    words = marker_words(0x1111)
    for remaining, resident, yielded in ((3, True, []), (2, False, [(1, 0)]), (1, False, [(2, 1)])):
        machine = resident_machine(words, words)
        run = held_load(machine, remaining, enc.ctx_write(1, 0, words[:1]))
        assert run.load_cycles == 579 and machine.slots[1].loaded and machine.slots[1].words[:480] == words
        assert machine.slots[1].resident == resident, remaining
        yields = [(cycle - run.taken, address) for cycle, address in run.compare_yields]
        assert yields == yielded, (remaining, yields)
        assert new_runs(machine, enc.start(1))[0].load_cycles == (0 if resident else 579), remaining
        print(f"    {remaining} reads left: comparison reads that yielded {yields}, slot 1 resident {resident}")


def test_resident_rewrite_during_load():
    first, second = marker_words(0x1111), marker_words(0x1112)
    word = [index for index in range(len(first)) if first[index] != second[index]][0]

    # a header accepted in load cycle 400 changes a word that the comparison has already read
    machine = resident_machine(first, first)
    machine.send(enc.start(0))
    step_until(machine, lambda: machine.phase == "load" and machine.load_cycle == 400)
    machine.send(enc.ctx_write(1, word, second[word:word + 1]))
    machine.run_until_idle()
    run = machine.runs[-1]
    assert run.compare_yields == [] and machine.slots[1].loaded and not machine.slots[1].resident
    run = new_runs(machine, enc.start(1))[0]
    assert run.load_cycles == 579 and {data for _, data in stored(run)} == {0x1112}

    # a header accepted in the cycle of the last chain beat wins over the load's completion
    machine = resident_machine(first, first)
    machine.send(enc.start(0))
    step_until(machine, lambda: machine.phase == "load" and machine.load_cycle == 578)
    machine.send(enc.ctx_write(1, 0, first[:1]))
    machine.step()
    assert machine.phase == "start" and machine.slots[0].resident and not machine.slots[1].resident
    machine.run_until_idle()
    assert machine.runs[-1].compare_yields == [] and machine.slots[1].loaded and not machine.slots[1].resident

    # a CTX_WRITE of words 470 to 479 in progress when the load begins, with their own values
    machine = resident_machine(first, first)
    run = held_load(machine, 3, enc.ctx_write(1, 470, first[470:]))
    assert run.compare_yields == [] and machine.slots[1].loaded and not machine.slots[1].resident
    assert new_runs(machine, enc.start(1))[0].load_cycles == 579


def test_resident_cut_short():
    # slot 1 holds slot 0's words, but its last CTX_WRITE was cut short before the load of slot 0
    words = marker_words(0x1111)
    machine = resident_machine(words, words)
    cut = enc.ctx_write(1, 0, words[:8])[:5]
    cut[-1] = (cut[-1][0], 0, 1)
    machine.send(cut + enc.start(0))
    machine.run_until_idle()
    assert machine.errors["framing"] and machine.slots[1].words == machine.slots[0].words
    assert machine.slots[0].resident and not machine.slots[1].loaded and not machine.slots[1].resident
    assert new_runs(machine, enc.start(1)) == [] and machine.errors["not_loaded"]

    # a complete CTX_WRITE makes it startable, and its load makes both resident
    runs = new_runs(machine, enc.clear() + enc.ctx_write(1, 0, words) + enc.start(1) + enc.start(0))
    assert [run.load_cycles for run in runs] == [579, 0] and not any(machine.errors.values())


def test_resident_ctx_write():
    first, second = marker_words(0x1111), marker_words(0x1112)
    machine = resident_machine(first, first)
    new_runs(machine, enc.start(0))
    assert machine.slots[0].resident and machine.slots[1].resident

    # the same words still clear the slot's own bit, and its load sets both again
    machine.send(enc.ctx_write(1, 0, first))
    machine.run_until_idle()
    assert machine.slots[0].resident and not machine.slots[1].resident
    runs = new_runs(machine, enc.start(1) + enc.start(0))
    assert [run.load_cycles for run in runs] == [579, 0]

    # new contexts in slot 1 load and run, and slot 0 loads again after them
    runs = new_runs(machine, enc.ctx_write(1, 0, second) + enc.start(1) + enc.start(0))
    runs += new_runs(machine, enc.start(0))
    assert [run.load_cycles for run in runs] == [579, 579, 0], [run.load_cycles for run in runs]
    assert [{data for _, data in stored(run)} for run in runs] == [{0x1112}, {0x1111}, {0x1111}]
    assert machine.slots[0].resident and not machine.slots[1].resident


def test_resident_discarded_commands():
    first, second = marker_words(0x1111), marker_words(0x1112)
    machine = resident_machine(first, first, run_length=600)
    new_runs(machine, enc.start(0))

    # CTX_WRITE, PARAM_WRITE and KERNEL_SETUP of the running slot are discarded and leave both bits set
    machine.send(enc.start(0))
    step_until(machine, lambda: machine.phase == "run")
    command(machine, enc.ctx_write(0, 0, second) + enc.param_write(0, 0, 13, [300]) + enc.kernel_setup(0, 1, 5))
    assert machine.phase == "run" and machine.errors["slot_busy"]
    machine.run_until_idle()
    assert machine.slots[0].resident and machine.slots[1].resident and machine.slots[0].run_length == 600
    run = new_runs(machine, enc.clear() + enc.start(0))[0]
    assert run.load_cycles == 0 and {data for _, data in stored(run)} == {0x1111}

    # accepted PARAM_WRITE and KERNEL_SETUP keep the bit and take effect at the next resident START
    run = new_runs(machine, enc.param_write(0, 0, 13, [300]) + enc.kernel_setup(0, 1, 5) + enc.start(0))[0]
    assert run.load_cycles == 0 and stored(run) == {(300 + index, 0x1111) for index in range(5)}


def test_resident_core_reset():
    words = marker_words(0x1111)
    machine = resident_machine(words, words)
    new_runs(machine, enc.start(0))
    assert machine.slots[0].resident and machine.slots[1].resident
    machine.core_reset()
    assert not any(slot.resident or slot.loaded for slot in machine.slots)
    assert machine.slots[0].words[:480] == words and machine.reuse
    runs = new_runs(machine, enc.ctx_write(0, 0, words[:1]) + enc.start(0) + enc.start(1))
    assert [run.load_cycles for run in runs] == [579] and machine.errors["not_loaded"]
    assert machine.slots[0].resident and not machine.slots[1].resident


def pingpong_on(reuse):
    """Run fir.run_pingpong on the 16 KB design with or without resident kernels; return it and its machine."""
    machines = []

    def build(**arguments):
        machines.append(Machine(reuse=reuse, **arguments))
        return machines[-1]

    # run_pingpong builds its own machine, so the design is chosen by swapping the class it calls
    original = fir.Machine
    fir.Machine = build
    try:
        result = fir.run_pingpong(fir.make_taps(), log=lambda text: None)
    finally:
        fir.Machine = original
    return result, machines[0]


def test_pingpong():
    taps = fir.make_taps()

    # expected C and multiplies per cycle of "Double buffering", for release 1.7 and release 1.6
    for reuse, expected, rate_expected, loads in ((True, 4495, 10.05, [579, 0, 0, 0]),
                                                  (False, 8908, 5.07, [1248] * 4)):
        result, machine = pingpong_on(reuse)
        assert machine.pages == 2
        assert fir.check_pingpong(result, taps, lambda text: print(f"    {text}")) == []
        rate = fir.TAPS * result.outputs * len(result.samples) / result.cycles
        assert [run.load_cycles for run in machine.runs] == loads, [run.load_cycles for run in machine.runs]
        assert expected <= result.cycles <= 1.05 * expected, (reuse, result.cycles)
        assert abs(rate - rate_expected) < 0.05 * rate_expected and result.outputs == 941, (reuse, rate)
        assert [word[0] & 0x7000000 for word in result.status] == [0, 0x7000000, 0, 0x7000000]
        assert stream_from_hex("pingpong_setup.stream.hex") == result.setup
        assert read_hex("pingpong_expected.hex") == [word for packet in result.packets for word in packet]
        assert read_hex("pingpong_map.hex") == result.mapping


def read_hex(name):
    path = CASES / name
    lines = path.read_text().splitlines()
    assert lines[0].startswith("// Generated by model/make_fir_cases.py"), name
    return [int(line, 16) for line in lines[1:] if line.strip()]


def stream_from_hex(name):
    return [(value & 0xFFFFFFFF, (value >> 32) & 1, (value >> 33) & 1) for value in read_hex(name)]


def test_fir_vectors():
    """Replay the vector files on a fresh model, as the testbench will, and check them."""
    taps = [(tap ^ 0x8000) - 0x8000 for tap in read_hex("taps.hex")]
    samples = [(sample ^ 0x8000) - 0x8000 for sample in read_hex("samples.hex")]
    machine = Machine()
    counts = {}
    for name in "ab":
        machine.send(stream_from_hex(f"kernel_{name}.stream.hex"))
        machine.run_until_idle()
        machine.send(stream_from_hex(f"readback_{name}.stream.hex"))
        machine.run_until_idle()
        packets = machine.take_packets()
        status = [packet for packet in packets if packet[0][1]]
        data = [packet for packet in packets if not packet[0][1]]
        assert len(status) == 1 and status[0][1][0] == 0, status
        words = [word[0] for word in data[0]]
        assert words == read_hex(f"expected_{name}.hex"), name
        mapping = read_hex(f"map_{name}.hex")
        for n, index in enumerate(mapping):
            half = (words[index // 2] >> (16 * (index % 2))) & 0xFFFF
            assert half == fir.direct_fir(samples, taps, n) & 0xFFFF, (name, n)
        counts[name] = len(mapping)
        print(f"    kernel {name.upper()}: {len(mapping)} outputs match")
    assert 12 * (counts["b"] - counts["a"]) / (960 - 240) == 12


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    failed = []
    for name, function in tests:
        print(f"  {name}")
        try:
            function()
        except Exception as error:
            failed.append(name)
            print(f"FAIL {name}: {type(error).__name__} {error}")
    print(f"{len(tests) - len(failed)} of {len(tests)} model checks pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
