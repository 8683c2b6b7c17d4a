# FIR schedule for Kieserite-CGRA

import argparse
import sys
from dataclasses import dataclass
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import encoding as enc  # noqa: E402
from kieserite_model import TILES, Machine  # noqa: E402

TAPS = 12
II = 12
MUL_LATENCY = 2
LOAD_TO_USE = 5
RHO = 12
GUARD = 2 * II

# U-shaped sample chain, position k -> (row, column)
CHAIN = [(0, column) for column in range(TILES)] + [(1, column) for column in reversed(range(TILES))]
POSITION = {pe: k for k, pe in enumerate(CHAIN)}

# Halfword of output n inside its block of 12 is OUTPUT_LAYOUT[n % 12]. The order keeps the five
# partner stores of entry 0 and the sample load on distinct banks and lets tile 1 use a 2 x 2 nest.
OUTPUT_LAYOUT = (1, 5, 7, 11, 3, 8, 0, 2, 4, 6, 10, 9)

# stores of each tile: (entry, chain position, store source)
PARTNER_ENTRY = 0
STORES = {
    1: [(0, POSITION[(1, 1)], enc.SRC_V),
        (1, POSITION[(0, 0)], enc.SRC_DW),
        (2, POSITION[(1, 0)], enc.SRC_DW),
        (3, POSITION[(0, 1)], enc.SRC_RF[0])],
    **{column: [(0, POSITION[(1, column)], enc.SRC_V),
                (2 + column, POSITION[(0, column)], enc.SRC_RF[0])] for column in range(2, TILES)},
}
# (1, 0) moves its own output from RF0 to the route register after (0, 0)'s output has been stored
ROUTE_SWAP_ENTRY = 1

SAMPLE_BASE = 0
SAMPLES = 960
OUTPUT_BASE = (1024, 1536)


def make_taps():
    """Asymmetric taps, so a reversed tap order shows up."""
    return [3100, -1900, 5200, 7400, -2600, 4100, 6900, 1500, -3300, 2400, -800, 1200]


def make_samples(count, seed=0x1D872B41):
    samples = []
    state = seed
    for _ in range(count):
        state = (1103515245 * state + 12345) & 0x7FFFFFFF
        samples.append(((state >> 8) % 16001) - 8000)
    return samples


def direct_fir(samples, taps, n):
    """Output n with zero history, summed in schedule order (tap 11 first)."""
    total = 0
    for j in reversed(range(TAPS)):
        sample = samples[n - j] if 0 <= n - j < len(samples) else 0
        product = min(32767, max(-32768, (sample * taps[j] + 0x4000) >> 15))
        total = min(32767, max(-32768, total + product))
    return total


def tap_for_entry(entry):
    return TAPS - 1 - (entry + MUL_LATENCY) % II


def output_index(window, k):
    """Output finished by chain position k in accumulation window `window` (cycles 12q to 12q + 11)."""
    return II * window + (II - 1) - MUL_LATENCY - LOAD_TO_USE - k


def output_address(output_base, n):
    return output_base + II * (n // II) + OUTPUT_LAYOUT[n % II]


def fit_pattern(window_addresses):
    """Fit one window's store addresses, repeated every II halfwords, to a nested pattern."""
    first, count = window_addresses[0], len(window_addresses)
    steps = [b - a for a, b in zip(window_addresses, window_addresses[1:])]
    wrap = first + II - window_addresses[-1]
    if count == 2:
        return first, (steps[0], wrap, 0), (1, 4095, 0)
    if count == 4 and steps[0] == steps[2]:
        return first, (steps[0], steps[1], wrap), (1, 1, 4095)
    raise ValueError(f"store addresses {window_addresses} do not fit a nest")


@dataclass
class FirSchedule:
    contexts: list
    params: list
    output_base: int
    region_start: int


def fir_schedule(taps, output_base, sample_base=SAMPLE_BASE, samples=SAMPLES, corrupt_tap=None):
    """Build the contexts and tile parameters of the 12-tap FIR, output-stationary at II = 12.

    Samples run along the U-shaped chain (0,0) ... (0,5), (1,5) ... (1,0), one step per cycle through
    the route registers. PE (0,0) loads sample x[t] in cycle t from halfword sample_base + t, so chain
    position k multiplies x[t - 5 - k] by the tap of the context immediate in cycle t. Every PE runs
    racc (alpha 0, rho 12) on its own multiply register in all 12 entries. The loop-nest counter starts
    at 0 in every PE, so every window covers cycles 12q to 12q + 11 and position k ends output
    n = 12q + 4 - k there. The stores are staggered instead: entry 0 stores the five south outputs
    over the V link, the north outputs wait in RF0, and tile 1 takes (0,0)'s and (1,0)'s outputs from
    the route register of (1,0) over the diagonal in entries 1 and 2.

    Output n goes to halfword output_address(output_base, n). The stores of period p (cycles 12p to
    12p + 11) write the outputs of window p - 1. Period 0 therefore writes window -1, which ends before
    the kernel starts, and window 0 gives seven outputs n = -7 to -1. These outputs n < 0 (n = -19 to
    -1) land in a guard area of 24 halfwords just before output_base and hold 0, because every
    register starts at 0. Outputs 0 to 10 are exact with that zero history.
    """
    coefficients = list(taps)
    if corrupt_tap is not None:
        coefficients[corrupt_tap] = (coefficients[corrupt_tap] + 1000) & 0xFFFF
    store_source = {}
    for column, plan in STORES.items():
        for entry, k, source in plan:
            store_source[(column, entry)] = source

    contexts = []
    for pe_number in range(2 * TILES):
        column, row = pe_number // 2, pe_number % 2
        k = POSITION[(row, column)]
        if k == 0:
            sample = enc.SRC_LOAD
        elif row == 0:
            sample = enc.SRC_W
        elif column == TILES - 1:
            sample = enc.SRC_V
        else:
            sample = enc.SRC_E
        entries = []
        for entry in range(II):
            fields = dict(
                alu_op=enc.ALU_CODE["racc"], alu_a=enc.SRC_MUL, alu_b=enc.SRC_ALU,
                mul_op=enc.MUL_Q15, mul_a=sample, mul_b=enc.SRC_IMM,
                imm=coefficients[tap_for_entry(entry)] & 0xFFFF,
                rf_src=enc.RF_NONE, route_src=sample,
                out_w=enc.OUT_ZERO, out_e=enc.OUT_ZERO, out_v=enc.OUT_ZERO,
                out_dw=enc.OUT_ZERO, out_de=enc.OUT_ZERO,
            )

            # sample chain
            if row == 0 and column < TILES - 1:
                fields["out_e"] = enc.OUT_ROUTE
            elif row == 0:
                fields["out_v"] = enc.OUT_ROUTE
            elif column > 0:
                fields["out_w"] = enc.OUT_ROUTE

            # outputs: south PEs show theirs on V, north PEs keep theirs in RF0
            if row == 1 and column > 0:
                fields["out_v"] = enc.OUT_ALU
            if (row == 0 and column > 0) or (row == 1 and column == 0):
                if entry == PARTNER_ENTRY:
                    fields.update(rf_we=1, rf_idx=0, rf_src=enc.RF_ALU)
            if k == 0:
                fields.update(out_v=enc.OUT_ALU, ld_en=1)
            if row == 1 and column == 0:
                fields["out_de"] = enc.OUT_ROUTE
                if entry == PARTNER_ENTRY:
                    fields["route_src"] = enc.SRC_V
                elif entry == ROUTE_SWAP_ENTRY:
                    fields["route_src"] = enc.SRC_RF[0]
                else:
                    fields["route_src"] = enc.SRC_KEEP
            if row == 0 and (column, entry) in store_source:
                fields.update(st_en=1, st_src=store_source[(column, entry)])
            entries.append(enc.encode_entry(**fields))
        contexts.append(entries)

    params = []
    for column in range(TILES):
        values = [0, RHO, 0, 0, RHO, 0] + [0] * 14
        if column == 0:
            values[6:13] = [sample_base, 1, 0, 0, samples - 1, 0, 0]
        else:
            window = [output_address(output_base, output_index(-1, k)) for _, k, _ in STORES[column]]
            base, strides, counts = fit_pattern(window)
            values[13:20] = [base] + [stride & 0xFFF for stride in strides] + list(counts)
        params.append(values)
    return FirSchedule(contexts, params, output_base, output_base - GUARD)


def stored_outputs(run_length):
    """Outputs n >= 0 whose store is issued within the run."""
    outputs = set()
    for column, plan in STORES.items():
        for entry, k, _ in plan:
            period = 1
            while II * period + entry < run_length:
                n = output_index(period - 1, k)
                if n >= 0:
                    outputs.add(n)
                period += 1
    return outputs


def region_halfwords(run_length):
    return GUARD + II * (max(stored_outputs(run_length)) // II + 1)


def kernel_stream(schedule, slot, run_length):
    stream = enc.ctx_write(slot, 0, enc.context_words(schedule.contexts)[:2 * TILES * enc.PE_WORDS])
    for column in range(TILES):
        stream += enc.param_write(slot, column, 0, schedule.params[column])
    stream += enc.kernel_setup(slot, II, run_length)
    return stream


def readback_stream(schedule, run_length):
    words = region_halfwords(run_length) // 2
    return enc.feed_out(schedule.region_start // 2, (1, 0, 0), (words - 1, 0, 0))


@dataclass
class FirCase:
    name: str
    slot: int
    run_length: int
    schedule: FirSchedule
    stream: list
    readback: list
    status: list = None
    packet: list = None
    run: object = None
    outputs: int = 0
    mapping: list = None


def build_cases(taps, samples, run_lengths=(240, 960), corrupt_tap=None):
    cases = []
    for slot, (name, run_length) in enumerate(zip("ab", run_lengths)):
        schedule = fir_schedule(taps, OUTPUT_BASE[slot], corrupt_tap=corrupt_tap)
        stream = kernel_stream(schedule, slot, run_length)
        cases.append(FirCase(name, slot, run_length, schedule, stream, readback_stream(schedule, run_length)))

    # clear both output regions and write the samples, once, in kernel A's stream
    end = max(case.schedule.region_start + region_halfwords(case.run_length) for case in cases)
    first_region = min(case.schedule.region_start for case in cases)
    if first_region < SAMPLE_BASE + len(samples):
        raise ValueError("output regions overlap the samples")
    image = list(samples) + [0] * (end - len(samples))
    words = enc.halfwords_to_words(image)
    feed = enc.feed_in(SAMPLE_BASE // 2, (1, 0, 0), (len(words) - 1, 0, 0)) + enc.data_packet(words)
    cases[0].stream = feed + cases[0].stream
    for case in cases:
        case.stream += enc.start(case.slot)
    return cases


def run_cases(cases, log):
    machine = Machine(log=log)
    for case in cases:
        log(f"kernel {case.name.upper()}: slot {case.slot}, run length {case.run_length}, "
            f"{len(case.stream)} stream words")
        machine.send(case.stream)
        machine.run_until_idle()
        packets = machine.take_packets()
        case.status = [word[0] for packet in packets for word in packet if word[1]]
        case.run = machine.runs[-1]
        log(f"  status {' '.join(f'{word:08x}' for word in case.status)}")
        machine.send(case.readback)
        machine.run_until_idle()
        packets = machine.take_packets()
        case.packet = [word[0] for packet in packets for word in packet if not word[1]]
        log(f"  read back {len(case.packet)} words")
    return machine


def check_case(case, taps, samples, log):
    """Check one kernel run; return the list of failures."""
    failures = []
    run = case.run
    schedule = case.schedule
    region_end = schedule.region_start + region_halfwords(case.run_length)

    # conflicts and request slots
    fields = enc.status_fields(case.status[:3]) if len(case.status) >= 3 else None
    if fields is None:
        failures.append("no status packet")
    else:
        for name in ("conflict", "framing", "bad_command", "slot_busy", "feeder_busy", "not_loaded"):
            if fields[name]:
                failures.append(f"status flag {name} is set")
    if run.drops:
        failures.append(f"{len(run.drops)} dropped tile requests, first {run.drops[0]}")
    if run.slot_reuse:
        failures.append(f"request slot used twice in {len(run.slot_reuse)} cycles, first {run.slot_reuse[0]}")
    log(f"  conflicts {len(run.drops)}, request slots used twice {len(run.slot_reuse)}")

    # every store lands in the output array or its guard area
    outside = [store for store in run.stores if not schedule.region_start <= store[2] < region_end]
    if outside:
        failures.append(f"{len(outside)} stores outside {schedule.region_start}..{region_end - 1}, first {outside[0]}")
    bad_loads = [load for load in run.loads if not SAMPLE_BASE <= load[2] < SAMPLE_BASE + len(samples)]
    if bad_loads:
        failures.append(f"{len(bad_loads)} loads outside the samples")
    log(f"  stores {len(run.stores)} in halfwords {schedule.region_start}..{region_end - 1}, "
        f"loads {len(run.loads)}")

    # throughput in the steady state
    steady = slice(2 * II, case.run_length)
    mul_rates = set(run.mul_ops[steady])
    alu_rates = set(run.alu_ops[steady])
    log(f"  multiplies per cycle {sorted(mul_rates)}, ALU operations per cycle {sorted(alu_rates)} "
        f"(cycles {2 * II} to {case.run_length - 1})")
    if mul_rates != {12} or alu_rates != {12}:
        failures.append(f"steady state {sorted(mul_rates)} multiplies, {sorted(alu_rates)} ALU operations per cycle")

    # outputs against the direct FIR, and every other halfword of the region
    stored = sorted(run_outputs(case))
    expected_set = stored_outputs(case.run_length)
    if set(stored) != expected_set:
        failures.append(f"stored outputs differ from the schedule: {len(stored)} against {len(expected_set)}")
    count = 0
    while count in expected_set:
        count += 1
    case.outputs = count
    case.mapping = [output_address(schedule.output_base, n) - schedule.region_start for n in range(count)]
    halves = []
    for word in case.packet:
        halves += [word & 0xFFFF, word >> 16]
    if len(halves) != region_halfwords(case.run_length):
        failures.append(f"read-back packet has {len(halves)} halfwords")
        return failures
    image = [0] * len(halves)
    for n, index in enumerate(case.mapping):
        image[index] = direct_fir(samples, taps, n) & 0xFFFF
    mismatches = [index for index in range(len(halves)) if halves[index] != image[index]]
    if mismatches:
        inverse = {index: n for n, index in enumerate(case.mapping)}
        for index in mismatches[:5]:
            label = f"y[{inverse[index]}]" if index in inverse else "guard or unused"
            log(f"  MISMATCH halfword {index} ({label}): read {halves[index]:04x}, expected {image[index]:04x}")
        failures.append(f"{len(mismatches)} read-back halfwords differ from the direct FIR")
    log(f"  outputs y[0..{count - 1}] checked against the direct FIR: K = {count}, "
        f"{len(mismatches)} mismatching halfwords of {len(halves)}")
    return failures


def run_outputs(case):
    inverse = {output_address(case.schedule.output_base, n): n for n in range(-2 * II, case.run_length)}
    return {inverse[store[2]] for store in case.run.stores if store[2] in inverse and inverse[store[2]] >= 0}


def check_no_saturation(taps, samples):
    bound = sum(abs(tap) for tap in taps) * max(abs(sample) for sample in samples) / 32768 + TAPS
    if bound >= 32767:
        raise ValueError(f"sums can saturate (bound {bound:.0f})")
    return bound


def run_fir(corrupt_tap=None, log=print):
    taps = make_taps()
    samples = make_samples(SAMPLES)
    bound = check_no_saturation(taps, samples)
    log(f"taps {taps}")
    log(f"{len(samples)} samples in [{min(samples)}, {max(samples)}], |sum| below {bound:.0f}, so no sum saturates")
    if corrupt_tap is not None:
        log(f"corrupting tap h[{corrupt_tap}] in the contexts only")
    cases = build_cases(taps, samples, corrupt_tap=corrupt_tap)
    run_cases(cases, log)
    failures = []
    for case in cases:
        log(f"check kernel {case.name.upper()}")
        failures += [f"kernel {case.name.upper()}: {text}" for text in check_case(case, taps, samples, log)]
    first, second = cases
    rate = II * (second.outputs - first.outputs) / (second.run_length - first.run_length)
    log(f"K1 = {first.outputs} for N1 = {first.run_length}, K2 = {second.outputs} for N2 = {second.run_length}")
    log(f"12 * (K2 - K1) / (N2 - N1) = {rate:.3f} multiplies per cycle")
    if rate < 12:
        failures.append(f"throughput {rate:.3f} below 12 multiplies per cycle")
    return cases, taps, samples, failures


PINGPONG_BLOCKS = 4
PINGPONG_LENGTH = 960
PINGPONG_OUTPUT_BASE = OUTPUT_BASE[1]


@dataclass
class PingPong:
    setup: list
    readback: list
    samples: list
    packets: list
    outputs: int
    mapping: list
    cycles: int
    status: list


def block_samples(block):
    return make_samples(PINGPONG_LENGTH, seed=0x1D872B41 + 0x9E37 * (block + 1))


def paged(packet, page):
    """Set the page bit of a FEED_IN, FEED_OUT or START header."""
    data, tuser, tlast = packet[0]
    return [(data | (page << 16), tuser, tlast)] + packet[1:]


def start_pages(slot, page):
    data, tuser, tlast = enc.start(slot)[0]
    return [(data | (page << 17) | (page << 16), tuser, tlast)]


def run_pingpong(taps, blocks=PINGPONG_BLOCKS, log=print):
    """Double-buffered FIR: block j runs in slot j % 2 on page j % 2 while the other page is drained and refilled."""
    schedule = fir_schedule(taps, PINGPONG_OUTPUT_BASE, samples=PINGPONG_LENGTH)
    readback = readback_stream(schedule, PINGPONG_LENGTH)
    region_words = region_halfwords(PINGPONG_LENGTH) // 2
    clear = [(enc.CMD_FEED_IN << 28 | readback[0][0] & 0x7FF, 1, 0)] + readback[1:] + enc.data_packet([0] * region_words)
    setup = kernel_stream(schedule, 0, PINGPONG_LENGTH) + kernel_stream(schedule, 1, PINGPONG_LENGTH)
    samples = [block_samples(block) for block in range(blocks)]

    def feed(block):
        words = enc.halfwords_to_words(samples[block])
        return paged(enc.feed_in(SAMPLE_BASE // 2, (1, 0, 0), (len(words) - 1, 0, 0)), block % 2) + enc.data_packet(words)

    machine = Machine(log=log, pages=2)
    machine.send(setup + clear + paged(clear, 1) + feed(0))
    machine.run_until_idle()
    first_start = machine.cycle
    machine.send(start_pages(0, 0) + feed(1) + start_pages(1, 1))
    packets, status = [], []
    for block in range(blocks):
        while len(machine.runs) <= block:
            machine.step()
        last_completion = machine.cycle
        page = block % 2
        machine.send(paged(readback, page))
        if block + 2 < blocks:
            machine.send(feed(block + 2) + start_pages(page, page))
    machine.run_until_idle()
    for packet in machine.take_packets():
        words = [word[0] for word in packet]
        (status if packet[0][1] else packets).append(words)
    cycles = last_completion - first_start

    count = 0
    while count in stored_outputs(PINGPONG_LENGTH):
        count += 1
    mapping = [output_address(schedule.output_base, n) - schedule.region_start for n in range(count)]
    return PingPong(setup, readback, samples, packets, count, mapping, cycles, status)


def check_pingpong(result, taps, log):
    failures = []
    if len(result.packets) != len(result.samples):
        return [f"{len(result.packets)} read-back packets for {len(result.samples)} blocks"]
    for block, (packet, samples) in enumerate(zip(result.packets, result.samples)):
        halves = []
        for word in packet:
            halves += [word & 0xFFFF, word >> 16]
        image = [0] * len(halves)
        for n, index in enumerate(result.mapping):
            image[index] = direct_fir(samples, taps, n) & 0xFFFF
        wrong = sum(1 for seen, expected in zip(halves, image) if seen != expected)
        if wrong:
            failures.append(f"block {block}: {wrong} read-back halfwords differ from the direct FIR")
        word0 = result.status[block][0]
        pages = (word0 >> 25) & 3
        if (word0 >> 24) & 1 != block % 2 or pages != 3 * (block % 2):
            failures.append(f"block {block}: status word 0 {word0:08x} has the wrong slot or pages")
    rate = TAPS * result.outputs * len(result.samples) / result.cycles
    log(f"ping-pong: {len(result.samples)} blocks of {PINGPONG_LENGTH} samples, {result.outputs} outputs each, "
        f"{result.cycles} core cycles from the first START to the last completion, {rate:.3f} multiplies per cycle")
    return failures


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run the FIR schedule on the cycle model.")
    parser.add_argument("--corrupt-tap", type=int, metavar="J", help="put a wrong h[J] into the contexts")
    args = parser.parse_args(argv)
    _, taps, _, failures = run_fir(args.corrupt_tap)
    failures += check_pingpong(run_pingpong(taps, log=lambda text: None), taps, print)
    if failures:
        for text in failures:
            print(f"FAIL {text}")
        return 1
    print("PASS FIR schedule")
    return 0


if __name__ == "__main__":
    sys.exit(main())
