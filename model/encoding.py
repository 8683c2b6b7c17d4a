# Kieserite-CGRA field packing

CONTEXT_FIELDS = (
    ("alu_op", 0, 5),
    ("alu_a", 5, 4),
    ("alu_b", 9, 4),
    ("alu_psrc", 13, 3),
    ("alu_pneg", 16, 1),
    ("mul_op", 17, 2),
    ("mul_a", 19, 4),
    ("mul_b", 23, 4),
    ("mul_psrc", 27, 3),
    ("mul_pneg", 30, 1),
    ("rf_we", 31, 1),
    ("rf_idx", 32, 2),
    ("rf_src", 34, 2),
    ("rf_pred", 36, 1),
    ("route_src", 37, 4),
    ("out_w", 41, 2),
    ("out_e", 43, 2),
    ("out_v", 45, 2),
    ("out_dw", 47, 2),
    ("out_de", 49, 2),
    ("imm", 51, 16),
    ("ld_en", 67, 1),
    ("st_en", 68, 1),
    ("st_src", 69, 4),
    ("st_psrc", 73, 3),
    ("st_pneg", 76, 1),
)
CONTEXT_BITS = 77
ENTRIES = 16
PE_COUNT = 12
SLOT_WORDS = 512
PE_WORDS = 40

# operand sources
SRC_ZERO, SRC_W, SRC_E, SRC_V, SRC_DW, SRC_DE = 0, 1, 2, 3, 4, 5
SRC_RF = (6, 7, 8, 9)
SRC_IMM, SRC_ALU, SRC_MUL, SRC_ROUTE, SRC_LOAD, SRC_KEEP = 10, 11, 12, 13, 14, 15

# predicate sources
PRED_ONE, PRED_ALU, PRED_ROUTE = 0, 6, 7

# link output and register file selects
OUT_ALU, OUT_MUL, OUT_ROUTE, OUT_ZERO = 0, 1, 2, 3
RF_ALU, RF_MUL, RF_ROUTE, RF_NONE = 0, 1, 2, 3

# multiply operations
MUL_NONE, MUL_Q15, MUL_LOW = 0, 1, 2

ALU_OPS = (
    "nop", "add", "sub", "and", "or", "xor", "shl", "shr", "sra", "min", "max",
    "mov", "sel", "ceq", "cne", "clt", "cle", "cltu", "cleu", "iter", "racc", "leap",
)
ALU_CODE = {name: code for code, name in enumerate(ALU_OPS)}

# configuration commands
CMD_CTX_WRITE = 0x1
CMD_PARAM_WRITE = 0x2
CMD_KERNEL_SETUP = 0x3
CMD_START = 0x4
CMD_IRQ_ACK = 0x5
CMD_FEED_IN = 0x6
CMD_FEED_OUT = 0x7
CMD_STATUS_REQ = 0x8
CMD_CLEAR = 0x9
STATUS_CODE = 0xA


def encode_entry(**fields):
    value = 0
    for name, low, width in CONTEXT_FIELDS:
        field = fields.pop(name, 0)
        if not 0 <= field < (1 << width):
            raise ValueError(f"{name} = {field} does not fit {width} bits")
        value |= field << low
    if fields:
        raise ValueError(f"unknown context fields {sorted(fields)}")
    return value


def decode_entry(value):
    return {name: (value >> low) & ((1 << width) - 1) for name, low, width in CONTEXT_FIELDS}


def context_words(entries):
    """Pack entries[pe][e] (pe = 2 * tile + row) into the 512 words of one slot."""
    words = [0] * SLOT_WORDS
    for pe in range(PE_COUNT):
        pe_entries = list(entries[pe]) + [0] * (ENTRIES - len(entries[pe]))
        for pair in range(ENTRIES // 2):
            value = pe_entries[2 * pair] | (pe_entries[2 * pair + 1] << 80)
            for index in range(5):
                words[PE_WORDS * pe + 5 * pair + index] = (value >> (32 * index)) & 0xFFFFFFFF
    return words


def entry_from_words(words, pe, entry):
    first = PE_WORDS * pe + 5 * (entry // 2)
    value = 0
    for index in range(5):
        value |= words[first + index] << (32 * index)
    if entry % 2:
        value >>= 80
    return value & ((1 << CONTEXT_BITS) - 1)


def pattern_words(strides, counts, bits=11):
    mask = (1 << bits) - 1
    stride0, stride1, stride2 = (stride & mask for stride in strides)
    count0, count1, count2 = counts
    for count in counts:
        if not 0 <= count <= mask:
            raise ValueError(f"count {count} does not fit {bits} bits")
    return [
        stride0 | (stride1 << 11),
        stride2 | (count0 << 11),
        count1 | (count2 << 11),
    ]


def unpack_pattern(words):
    stride0, stride1 = words[0] & 0x7FF, (words[0] >> 11) & 0x7FF
    stride2, count0 = words[1] & 0x7FF, (words[1] >> 11) & 0x7FF
    count1, count2 = words[2] & 0x7FF, (words[2] >> 11) & 0x7FF
    return (stride0, stride1, stride2), (count0, count1, count2)


# stream words are (data, tuser, tlast)

def config_packet(header, payload=()):
    words = [header] + list(payload)
    return [(word, 1 if index == 0 else 0, 1 if index == len(words) - 1 else 0)
            for index, word in enumerate(words)]


def data_packet(payload):
    payload = list(payload)
    return [(word, 0, 1 if index == len(payload) - 1 else 0) for index, word in enumerate(payload)]


def ctx_write(slot, first, words):
    if not 1 <= len(words) <= 512 or not 0 <= first < 512:
        raise ValueError("CTX_WRITE covers 1 to 512 words")
    header = (CMD_CTX_WRITE << 28) | (slot << 24) | ((len(words) - 1) << 12) | first
    return config_packet(header, words)


def param_write(slot, tile, first, values):
    if not 1 <= len(values) <= 32 or not 0 <= first < 64:
        raise ValueError("PARAM_WRITE covers 1 to 32 values")
    header = (CMD_PARAM_WRITE << 28) | (slot << 24) | (tile << 16) | ((len(values) - 1) << 8) | first
    return config_packet(header, [value & 0xFFFF for value in values])


def kernel_setup(slot, ii, run_length):
    if not 1 <= ii <= 16 or not 1 <= run_length < (1 << 20):
        raise ValueError("II is 1 to 16, run length 1 to 2^20 - 1")
    return config_packet((CMD_KERNEL_SETUP << 28) | (slot << 24) | ((ii - 1) << 16), [run_length])


def start(slot):
    return config_packet((CMD_START << 28) | (slot << 24))


def irq_ack(number):
    return config_packet((CMD_IRQ_ACK << 28) | (number & 0xFF))


def feed_in(base, strides, counts):
    return config_packet((CMD_FEED_IN << 28) | (base & 0x7FF), pattern_words(strides, counts))


def feed_out(base, strides, counts):
    return config_packet((CMD_FEED_OUT << 28) | (base & 0x7FF), pattern_words(strides, counts))


def status_req():
    return config_packet(CMD_STATUS_REQ << 28)


def clear():
    return config_packet(CMD_CLEAR << 28)


def halfwords_to_words(halfwords):
    halfwords = list(halfwords)
    if len(halfwords) % 2:
        halfwords.append(0)
    return [(halfwords[index] & 0xFFFF) | ((halfwords[index + 1] & 0xFFFF) << 16)
            for index in range(0, len(halfwords), 2)]


def stream_hex(word):
    data, tuser, tlast = word
    return f"{(tlast << 33) | (tuser << 32) | data:09x}"


def status_fields(words):
    word0, word1, word2 = words
    return {
        "code": word0 >> 28,
        "slot": (word0 >> 24) & 1,
        "completion": (word0 >> 16) & 0xFF,
        "request": (word0 >> 8) & 1,
        "conflict": word1 & 1,
        "conflict_bank": (word1 >> 1) & 7,
        "conflict_requester": (word1 >> 4) & 7,
        "framing": (word1 >> 8) & 1,
        "bad_command": (word1 >> 9) & 1,
        "slot_busy": (word1 >> 10) & 1,
        "feeder_busy": (word1 >> 11) & 1,
        "not_loaded": (word1 >> 12) & 1,
        "clash": (word1 >> 13) & 1,
        "clash_tile": (word1 >> 16) & 7,
        "feeder_wait": word2 & 0xFFFF,
        "discard": word2 >> 16,
    }
