# ----------------------------------------------------------------------
# venc_model.py   bit-exact reference model of venc
# ----------------------------------------------------------------------

from dataclasses import dataclass

# ----------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------

K = (
    (1448, 1448, 1448, 1448, 1448, 1448, 1448, 1448),
    (2009, 1703, 1138, 400, -400, -1138, -1703, -2009),
    (1892, 784, -784, -1892, -1892, -784, 784, 1892),
    (1703, -400, -2009, -1138, 1138, 2009, 400, -1703),
    (1448, -1448, -1448, 1448, 1448, -1448, -1448, 1448),
    (1138, -2009, 400, 1703, -1703, -400, 2009, -1138),
    (784, -1892, 1892, -784, -784, 1892, -1892, 784),
    (400, -1138, 1703, -2009, 2009, -1703, 1138, -400),
)

ZIGZAG = (
    0, 1, 8, 16, 9, 2, 3, 10, 17, 24, 32, 25, 18, 11, 4, 5,
    12, 19, 26, 33, 40, 48, 41, 34, 27, 20, 13, 6, 7, 14, 21, 28,
    35, 42, 49, 56, 57, 50, 43, 36, 29, 22, 15, 23, 30, 37, 44, 51,
    58, 59, 52, 45, 38, 31, 39, 46, 53, 60, 61, 54, 47, 55, 62, 63,
)

RECIPROCAL = tuple(65536 // (q + 1) for q in range(32))

# block to DC predictor: Y, Cb, Cr
COMPONENT = (0, 0, 0, 0, 1, 1, 2, 2)

TYPE_FRAME = 0x01
TYPE_CONFIG = 0x02
TYPE_FILL = 0x03
PACKET_WORDS = 36

MIN_BUDGET = 12
MAX_BUDGET = 256
MAX_CREDIT = 107520

LEVEL_LIMIT = 2047
HEADER_BITS = 6
FALLBACK_BITS = 86
MIN_FULL_BITS = 270
LOOP_CYCLES = 7
FULL_WORDS = 256
FALLBACK_WORDS = 8
FULL_PASS = FULL_WORDS + LOOP_CYCLES
FALLBACK_PASS = FALLBACK_WORDS + LOOP_CYCLES
FALLBACK_EARN = 15
CREDIT_LIMIT = 262143
BACKLOG_LIMIT = 30
SLICE_NUMBER_MASK = 0x1FFF


# ----------------------------------------------------------------------
# Configuration packet
# ----------------------------------------------------------------------

@dataclass(frozen=True)
class Config:
    width_mb: int = 120
    height_mb: int = 68
    budget_words: int = 256
    q_min: int = 0
    q_max: int = 31
    q_start: int = 8
    stride: int = 2
    credit: int = 105200
    luma: tuple = (64,) * 64
    chroma: tuple = (64,) * 64


def config_legal(cfg):
    return (4 <= cfg.width_mb <= 252 and cfg.width_mb % 4 == 0
            and 1 <= cfg.height_mb <= 255
            and MIN_BUDGET <= cfg.budget_words <= MAX_BUDGET
            and cfg.q_min <= cfg.q_max
            and 1 <= cfg.stride <= 3
            and cfg.credit <= MAX_CREDIT)


def packet_words(cfg):
    words = [(1 << 31) | (TYPE_CONFIG << 24)]
    words.append((cfg.width_mb & 0xFF) | (cfg.height_mb & 0xFF) << 8 | (cfg.budget_words & 0x1FF) << 16)
    words.append((cfg.q_min & 31) | (cfg.q_max & 31) << 5 | (cfg.q_start & 31) << 10 | (cfg.stride & 3) << 15)
    words.append(cfg.credit & 0x3FFFF)
    for matrix in (cfg.luma, cfg.chroma):
        for w in range(16):
            words.append(sum((matrix[4 * w + k] & 0xFF) << (8 * k) for k in range(4)))
    return words


def parse_packet(payload):
    first, second, third = payload[0], payload[1], payload[2]
    cfg = Config(
        width_mb=first & 0xFF,
        height_mb=(first >> 8) & 0xFF,
        budget_words=(first >> 16) & 0x1FF,
        q_min=second & 31,
        q_max=(second >> 5) & 31,
        q_start=(second >> 10) & 31,
        stride=(second >> 15) & 3,
        credit=third & 0x3FFFF,
        luma=tuple((payload[3 + i // 4] >> (8 * (i % 4))) & 0xFF for i in range(64)),
        chroma=tuple((payload[19 + i // 4] >> (8 * (i % 4))) & 0xFF for i in range(64)),
    )
    return cfg if config_legal(cfg) else None


# ----------------------------------------------------------------------
# Transform and slice buffer
# ----------------------------------------------------------------------

def transform_block(samples):
    shifted = [x - 512 for x in samples]
    rows = []
    for m in range(8):
        line = shifted[8 * m:8 * m + 8]
        rows.append([(sum(s * k for s, k in zip(line, K[u])) + 512) >> 10 for u in range(8)])

    coefficients = [0] * 64
    for v in range(8):
        basis = K[v]
        for u in range(8):
            total = sum(rows[m][u] * basis[m] for m in range(8))
            coefficients[8 * v + u] = (total + 8192) >> 14
    return coefficients


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def write_macroblock(bank, j, samples):
    for b in range(8):
        coefficients = transform_block(samples[64 * b:64 * b + 64])
        zigzag = [coefficients[ZIGZAG[i]] for i in range(64)]
        for p in range(32):
            word = (zigzag[2 * p] & 0xFFFF) | (zigzag[2 * p + 1] & 0xFFFF) << 16
            bank[j & 1][256 * (j >> 1) + 32 * b + p] = word


def read_macroblock(bank, j):
    macro = bank[j & 1]
    base = 256 * (j >> 1)
    return [(signed16(word & 0xFFFF), signed16(word >> 16)) for word in macro[base:base + FULL_WORDS]]


# ----------------------------------------------------------------------
# Quantizer and codes
# ----------------------------------------------------------------------

def quantize(coefficient, weight, q):
    magnitude = min((abs(coefficient) * weight * RECIPROCAL[q] + (1 << 21)) >> 22, LEVEL_LIMIT)
    return -magnitude if coefficient < 0 else magnitude


def se_code(x):
    k = 2 * x - 1 if x > 0 else -2 * x
    zeros = (k + 1).bit_length() - 1
    return k + 1, 2 * zeros + 1


def join(*codes):
    value = length = 0
    for code_value, code_length in codes:
        value = value << code_length | code_value
        length += code_length
    return value, length


@dataclass
class Pass:
    mode: int
    step: int
    codes: list
    levels: list
    predictors: tuple
    length: int
    peak: int = 0


def code_full(pairs, q, cfg, predictors):
    predictors = list(predictors)
    codes = []
    levels = []
    for b in range(8):
        matrix = cfg.luma if b < 4 else cfg.chroma
        block = []
        for p in range(32):
            c0, c1 = pairs[32 * b + p]
            first = quantize(c0, matrix[2 * p], q)
            second = quantize(c1, matrix[2 * p + 1], q)
            block += [first, second]

            if p == 0:
                component = COMPONENT[b]
                code = join(se_code(first - predictors[component]), se_code(second))
                predictors[component] = first
                if b == 0:
                    code = join((q, HEADER_BITS), code)
            elif first == 0 and second == 0:
                code = (0, 1)
            else:
                code = join((1, 1), se_code(first), se_code(second))
            codes.append(code)
        levels.append(block)
    length = sum(code[1] for code in codes)
    return Pass(0, q, codes, levels, tuple(predictors), length)


def fallback_dc(coefficient):
    return max(-512, min(511, (coefficient + 4) >> 3))


def code_fallback(pairs, predictors):
    codes = []
    levels = []
    for b in range(8):
        dc = fallback_dc(pairs[32 * b][0])
        code = (dc & 0x3FF, 10)
        if b == 0:
            code = join((1 << 5, HEADER_BITS), code)
        codes.append(code)
        levels.append(dc)
    return Pass(1, 0, codes, levels, predictors, FALLBACK_BITS)


# ----------------------------------------------------------------------
# Staging backlog
# ----------------------------------------------------------------------

def stage(accumulator, committed, codes):
    speculative = peak = 0
    lengths = [code[1] for code in codes] + [0] * LOOP_CYCLES
    for length in lengths:
        total = accumulator + length
        completed, accumulator = total >> 5, total & 31
        drained = 1 if committed + speculative > 0 else 0
        if committed > 0:
            committed -= drained
        else:
            speculative -= drained
        speculative += completed
        peak = max(peak, committed + speculative)
    return accumulator, committed, speculative, peak


# ----------------------------------------------------------------------
# Packer and slice header
# ----------------------------------------------------------------------

def pack_words(codes):
    value, length = join(*codes)
    words = (length + 31) // 32
    value <<= 32 * words - length
    return [(value >> (32 * (words - 1 - i))) & 0xFFFFFFFF for i in range(words)]


def slice_header(first, number, budget, code_words):
    return (first << 31) | (number & SLICE_NUMBER_MASK) << 18 | budget << 9 | code_words


# ----------------------------------------------------------------------
# Rate control
# ----------------------------------------------------------------------

def starts_in_fallback(room, coded, reserve):
    return room - coded - reserve < MIN_FULL_BITS


def lane_fits(room, coded, reserve, length, peak):
    return coded + length + reserve <= room and peak <= BACKLOG_LIMIT


def coarser_step(q, steps, fits, cfg):
    # One lane takes the next coarser step before it is priced, more lanes the lowest coarser lane that fits.
    if len(steps) == 1:
        return min(q + cfg.stride, cfg.q_max) if q < cfg.q_max else None
    return next((steps[k] for k in range(1, len(fits)) if fits[k]), None)


def reencode_step(q, steps, fits, credit, cfg):
    step = coarser_step(q, steps, fits, cfg)
    return step if credit >= FULL_PASS else None


def miss_reason(room, coded, reserve, trial):
    long = coded + trial.length + reserve > room
    deep = trial.peak > BACKLOG_LIMIT
    return "both" if long and deep else "length" if long else "backlog"


def earn(credit):
    return min(credit + FALLBACK_EARN, CREDIT_LIMIT)


def clamp(value, low, high):
    return max(low, min(high, value))


def next_step(q, length, budget, cfg):
    target = 8 * (budget - 1)
    band = 2 * (budget - 1)
    if length > target + band:
        q += 1
    elif length < target - band:
        q -= 1
    return clamp(q, cfg.q_min, cfg.q_max)


# ----------------------------------------------------------------------
# Encoder
# ----------------------------------------------------------------------

STAT_NAMES = ("frame_done", "overflow", "slices", "macroblocks", "full_first",
              "full_reencode", "fallback_passes", "fallback_start")


class Frame:
    def __init__(self, cfg):
        self.cfg = cfg
        self.samples = []
        self.macroblocks = []


class Encoder:
    def __init__(self, lanes=1, committed_words=0):
        assert 1 <= lanes <= 3
        self.lanes = lanes
        self.pending = Config()
        self.packet = None
        self.frame = None
        self.accumulator = 0
        self.committed = committed_words
        self.cycles = 0
        self.stats = dict.fromkeys(STAT_NAMES, 0)
        self.output = []
        self.slices = []

    # input stream
    def run(self, words):
        for word in words:
            self.take_word(word)
        return self

    def take_word(self, word):
        if self.packet is not None:
            self.packet.append(word)
            if len(self.packet) == PACKET_WORDS - 1:
                cfg = parse_packet(self.packet)
                if cfg is None:
                    self.stats["overflow"] += 1
                else:
                    self.pending = cfg
                self.packet = None
            return

        if word >> 31:
            kind = (word >> 24) & 0x7F
            if kind == TYPE_FRAME:
                self.start_frame()
            elif kind == TYPE_CONFIG:
                self.packet = []
            elif kind != TYPE_FILL:
                self.stats["overflow"] += 1
            return

        # Samples outside a frame are dropped without a status pulse.
        if self.frame is not None:
            self.take_beat(word)

    def start_frame(self):
        if self.frame is not None:
            self.stats["overflow"] += 1
            self.encode_frame(self.frame, complete=False)
        self.frame = Frame(self.pending)

    def take_beat(self, word):
        frame = self.frame
        frame.samples += [word & 0x3FF, (word >> 16) & 0x3FF]
        if len(frame.samples) == 512:
            frame.macroblocks.append(frame.samples)
            frame.samples = []
            if len(frame.macroblocks) == frame.cfg.width_mb * frame.cfg.height_mb:
                self.encode_frame(frame, complete=True)
                self.frame = None

    def finish(self):
        # Complete slices of an unfinished frame are still coded, as the hardware codes every full bank.
        if self.frame is not None:
            self.encode_frame(self.frame, complete=False)
            self.frame = None
        return self

    # back end
    def encode_frame(self, frame, complete):
        cfg = frame.cfg
        state = {"q": clamp(cfg.q_start, cfg.q_min, cfg.q_max), "credit": cfg.credit}
        count = len(frame.macroblocks) // 4
        for number in range(count):
            bank = [[0] * 512, [0] * 512]
            for j in range(4):
                write_macroblock(bank, j, frame.macroblocks[4 * number + j])
            self.encode_slice(cfg, state, bank, number)
        if complete:
            self.stats["frame_done"] += 1

    def price(self, pairs, q, cfg, predictors):
        trial = code_full(pairs, q, cfg, predictors)
        trial.peak = stage(self.accumulator, self.committed, trial.codes)[3]
        return trial

    def run_pass(self, chosen, commit):
        self.cycles += FULL_PASS if chosen.mode == 0 else FALLBACK_PASS
        accumulator, committed, speculative, peak = stage(self.accumulator, self.committed, chosen.codes)
        if commit:
            self.accumulator = accumulator
            self.committed = committed + speculative
        else:
            self.committed = committed
        return peak

    def encode_slice(self, cfg, state, bank, number):
        budget = cfg.budget_words
        room = 32 * (budget - 1)
        coded = 0
        predictors = (0, 0, 0)
        codes = []
        record = {"first": int(number == 0), "number": number & SLICE_NUMBER_MASK, "budget": budget,
                  "config": cfg, "macroblocks": []}

        for j in range(4):
            pairs = read_macroblock(bank, j)
            reserve = FALLBACK_BITS * (3 - j)
            q = state["q"]
            detail = {"first": "full", "reencode": None, "reason": None, "credit_short": False}

            # rate decision
            if starts_in_fallback(room, coded, reserve):
                detail["first"] = "fallback"
                chosen = code_fallback(pairs, predictors)
            else:
                steps = [min(q + k * cfg.stride, cfg.q_max) for k in range(self.lanes)]
                trials = [self.price(pairs, step, cfg, predictors) for step in steps]
                fits = [lane_fits(room, coded, reserve, t.length, t.peak) for t in trials]
                detail["steps"] = steps
                detail["lengths"] = [t.length for t in trials]
                detail["peaks"] = [t.peak for t in trials]
                detail["credit"] = state["credit"]
                chosen = trials[0]
                if not fits[0]:
                    detail["reason"] = miss_reason(room, coded, reserve, trials[0])
                    self.run_pass(trials[0], commit=False)
                    step = reencode_step(q, steps, fits, state["credit"], cfg)
                    if step is not None:
                        # Committed words drain during the rejected pass, so the re-encode is priced from
                        # what is left of them.
                        state["credit"] -= FULL_PASS
                        chosen = self.price(pairs, step, cfg, predictors)
                        detail["reencode"] = "full"
                        detail["reencode_step"] = step
                        detail["reencode_length"] = chosen.length
                        detail["reencode_peak"] = chosen.peak
                        if not lane_fits(room, coded, reserve, chosen.length, chosen.peak):
                            assert self.lanes == 1, "a re-encode at a lane that fitted must fit"
                            detail["reencode"] = "full_fallback"
                            detail["reencode_reason"] = miss_reason(room, coded, reserve, chosen)
                            self.run_pass(chosen, commit=False)
                            chosen = code_fallback(pairs, predictors)
                    else:
                        detail["credit_short"] = coarser_step(q, steps, fits, cfg) is not None
                        chosen = code_fallback(pairs, predictors)
                        detail["reencode"] = "fallback"

            # commit
            detail["peak"] = self.run_pass(chosen, commit=True)
            detail["committed_words"] = self.committed
            coded += chosen.length
            codes += chosen.codes
            predictors = chosen.predictors
            if chosen.mode == 0:
                state["credit"] = earn(state["credit"])
                state["q"] = next_step(chosen.step, chosen.length, budget, cfg)
            else:
                state["q"] = min(q + cfg.stride, cfg.q_max)
            detail["credit_after"] = state["credit"]

            self.count(detail)
            record["macroblocks"].append({"mode": chosen.mode, "step": chosen.step, "levels": chosen.levels,
                                          "length": chosen.length, "code_lengths": [c[1] for c in chosen.codes],
                                          **detail})

        # close: padded last word and header
        self.committed += (1 if self.accumulator else 0) + 1
        self.accumulator = 0
        words = pack_words(codes)
        self.output.append(slice_header(record["first"], number, budget, len(words)))
        self.output += words
        self.output += [0] * (budget - 1 - len(words))
        record["code_words"] = len(words)
        self.slices.append(record)
        self.stats["slices"] += 1

    def count(self, detail):
        self.stats["macroblocks"] += 1
        if detail["first"] == "fallback":
            self.stats["fallback_start"] += 1
            self.stats["fallback_passes"] += 1
            return
        self.stats["full_first"] += 1
        if detail["reencode"] in ("full", "full_fallback"):
            self.stats["full_reencode"] += 1
        if detail["reencode"] in ("full_fallback", "fallback"):
            self.stats["fallback_passes"] += 1


def encode(words, lanes=1, committed_words=0):
    return Encoder(lanes, committed_words).run(words).finish()


# ----------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------

def read_hex(path, counted=True):
    with open(path) as handle:
        values = [int(line, 16) for line in handle if line.strip()]
    if not counted:
        return values
    assert values[0] == len(values) - 1, f"{path}: count does not match"
    return values[1:]


def write_hex(path, values, counted=True):
    with open(path, "w") as handle:
        if counted:
            handle.write(f"{len(values):08x}\n")
        for value in values:
            handle.write(f"{value:08x}\n")


def stat_values(encoder):
    return [encoder.stats[name] for name in STAT_NAMES]


if __name__ == "__main__":
    import sys
    if len(sys.argv) != 2:
        sys.exit("usage: venc_model.py NAME.in.hex")
    result = encode(read_hex(sys.argv[1]))
    for word in result.output:
        print(f"{word:08x}")
    print(" ".join(f"{name}={result.stats[name]}" for name in STAT_NAMES), "cycles=%d" % result.cycles,
          file=sys.stderr)
