# Kieserite-CGRA model checks

import sys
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


def kernel_machine(pe_entries, tile_params, run_length, memory=(), ii=None, finish=True):
    """Load a small kernel through packets; pe_entries[(row, column)] is a list of field dicts."""
    ii = ii or max(len(entries) for entries in pe_entries.values())
    entries = [[0] * 16 for _ in range(12)]
    for (row, column), fields in pe_entries.items():
        entries[2 * column + row] = [enc.encode_entry(**{**IDLE, **item}) for item in fields]
    machine = Machine()
    stream = []
    if memory:
        words = enc.halfwords_to_words(memory)
        stream += enc.feed_in(0, (1, 0, 0), (len(words) - 1, 0, 0)) + enc.data_packet(words)
    stream += enc.ctx_write(0, 0, enc.context_words(entries)[:480])
    for column, values in tile_params.items():
        stream += enc.param_write(0, column, 0, values)
    stream += enc.kernel_setup(0, ii, run_length) + enc.start(0)
    machine.send(stream)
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
    assert words[1] == (1 << 13) | (2 << 16), hex(words[1])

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
