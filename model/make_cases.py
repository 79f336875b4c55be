#!/usr/bin/env python3
# ----------------------------------------------------------------------
# make_cases.py   writes the testbench cases in tests/cases
# ----------------------------------------------------------------------

import pathlib
import random
import sys
import time

from dataclasses import replace

from venc_model import (FALLBACK_PASS, FULL_PASS, K, MAX_CREDIT, PACKET_WORDS, TYPE_CONFIG, TYPE_FILL, TYPE_FRAME,
                        ZIGZAG, Config, Encoder, clamp, encode, next_step, packet_words, parse_packet, stat_values,
                        transform_block, write_hex)

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
LANES = 1
SOF_WORD = (1 << 31) | (TYPE_FRAME << 24)
FILL_TAG = 1 << 31 | TYPE_FILL << 24
PACKET_TAG = 1 << 31 | TYPE_CONFIG << 24
FILL_NEIGHBOURS = tuple(TYPE_FILL ^ 1 << bit for bit in range(2, 7))


# ----------------------------------------------------------------------
# Content
# ----------------------------------------------------------------------

def clip(value):
    return max(0, min(1023, int(round(value))))


def triangle(phase):
    phase %= 1.0
    return 4 * phase - 1 if phase < 0.5 else 3 - 4 * phase


def natural_plane(width, height, rng, scale, noise):
    base = rng.uniform(380, 640)
    slope_x = rng.uniform(-2.5, 2.5) * scale
    slope_y = rng.uniform(-2.5, 2.5) * scale
    edges = [(rng.uniform(-1, 1), rng.uniform(-1, 1), rng.uniform(-0.3, 0.3) * width, rng.uniform(-180, 180) * scale)
             for _ in range(3)]
    wave = (rng.uniform(0.01, 0.08), rng.uniform(0.01, 0.08), rng.uniform(10, 50) * scale)

    plane = []
    for y in range(height):
        row = []
        for x in range(width):
            value = base + slope_x * (x - width / 2) + slope_y * (y - height / 2)
            value += wave[2] * triangle(wave[0] * x + wave[1] * y)
            for normal_x, normal_y, offset, step in edges:
                if normal_x * (x - width / 2) + normal_y * (y - height / 2) > offset:
                    value += step
            value += rng.randint(-noise, noise) + rng.randint(-noise, noise)
            row.append(clip(value))
        plane.append(row)
    return plane


def natural_frame(width_mb, height_mb, rng, noise=3):
    luma = natural_plane(16 * width_mb, 16 * height_mb, rng, 1.0, noise)
    blue = natural_plane(8 * width_mb, 16 * height_mb, rng, 0.4, noise)
    red = natural_plane(8 * width_mb, 16 * height_mb, rng, 0.4, noise)

    macroblocks = []
    for mb_y in range(height_mb):
        for mb_x in range(width_mb):
            samples = []
            for b in range(4):
                left, top = 16 * mb_x + 8 * (b & 1), 16 * mb_y + 8 * (b >> 1)
                samples += [luma[top + r][left + c] for r in range(8) for c in range(8)]
            for plane in (blue, red):
                for half in range(2):
                    left, top = 8 * mb_x, 16 * mb_y + 8 * half
                    samples += [plane[top + r][left + c] for r in range(8) for c in range(8)]
            macroblocks.append(samples)
    return macroblocks


def flat_macroblock(rng):
    level = rng.randint(480, 544)
    return [level] * 512


def textured_macroblock(rng):
    return [rng.randrange(1024) for _ in range(512)]


def dense_macroblock(rng, blocks, amplitude):
    samples = []
    for b in range(8):
        if b in blocks:
            samples += [512 + rng.choice((-amplitude, amplitude - 1)) for _ in range(64)]
        else:
            samples += [512] * 64
    return samples


# Long codes need every AC coefficient of a block at 257 or more, so that each level at weight 255 and
# step 0 reaches 1,024 and takes a 23-bit code, and one pair at 514 or more, so that both its levels clip
# at 2,047. The block is found by alternating projections between those bounds and the sample range. Only
# exactly rounded float operations are used, so the result is the same on every machine.
BASIS = [[K[u][n] / 4096 for n in range(8)] for u in range(8)]
TRANSPOSED = [[BASIS[u][n] for u in range(8)] for n in range(8)]
CLIPPED_PAIR = (40, 41)


def separable(table, first, second):
    rows = [[sum(first[a][m] * table[m][n] for m in range(8)) for n in range(8)] for a in range(8)]
    return [[sum(second[b][n] * rows[a][n] for n in range(8)) for b in range(8)] for a in range(8)]


def dense_block(rng, dc):
    floors = [275] * 64
    for z in CLIPPED_PAIR:
        floors[ZIGZAG[z]] = 530

    spectrum = [[rng.choice((-1, 1)) * floors[8 * v + u] for u in range(8)] for v in range(8)]
    for _ in range(300):
        spectrum[0][0] = dc
        shifted = separable(spectrum, TRANSPOSED, TRANSPOSED)
        shifted = [[max(-511.0, min(510.0, value)) for value in row] for row in shifted]
        spectrum = separable(shifted, BASIS, BASIS)
        for position in range(1, 64):
            v, u = divmod(position, 8)
            value = spectrum[v][u]
            spectrum[v][u] = max(abs(value), floors[position] + 12) * (1 if value >= 0 else -1)
    spectrum[0][0] = dc
    shifted = separable(spectrum, TRANSPOSED, TRANSPOSED)
    return [clip(value + 512) for row in shifted for value in row]


def long_code_blocks(rng, count):
    blocks = []
    while len(blocks) < count:
        samples = dense_block(rng, 620)
        coefficients = transform_block(samples)
        clipped = all(abs(coefficients[ZIGZAG[z]]) >= 514 for z in CLIPPED_PAIR)
        if coefficients[0] >= 514 and min(abs(c) for c in coefficients[1:]) >= 257 and clipped:
            blocks.append(samples)
    return blocks


def long_code_macroblock(dense, dense_positions):
    # DC alternates high and low in every component, so each DC difference is the largest one.
    samples = []
    for b in range(8):
        high = b % 2 == 0
        if b in dense_positions:
            samples += dense[b]
        else:
            samples += [590 if high else 434] * 64
    return samples


# ----------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------

def beats(macroblocks):
    words = []
    for samples in macroblocks:
        for i in range(256):
            words.append(samples[2 * i] | samples[2 * i + 1] << 16)
    return words


def frame(macroblocks):
    return [SOF_WORD] + beats(macroblocks)


def matrix(rng, low, high):
    return tuple(rng.randint(low, high) - (z * (high - low)) // 128 for z in range(64))


def search(name, build, check, tries=200):
    for seed in range(tries):
        words = build(random.Random(seed))
        encoder = encode(words, LANES)
        if check(encoder, words):
            return seed, words, encoder
    sys.exit(f"make_cases: {name}: no seed below {tries} shows the condition")


def macroblock_records(encoder):
    return [mb for record in encoder.slices for mb in record["macroblocks"]]


def accumulator_peak(encoder):
    peak = 0
    for record in encoder.slices:
        accumulator = 0
        for mb in record["macroblocks"]:
            for length in mb["code_lengths"]:
                peak = max(peak, accumulator + length)
                accumulator = (accumulator + length) & 31
    return peak


def misses(encoder):
    return [mb for mb in macroblock_records(encoder) if mb["reencode"]]


def fallback_sums(records, cfg):
    # q + stride of each fallback that a full pass follows
    sums = []
    waiting = None
    for record in records:
        if record["first"]:
            q = clamp(cfg.q_start, cfg.q_min, cfg.q_max)
            waiting = None
        for mb in record["macroblocks"]:
            if mb["mode"] == 1:
                waiting = q + cfg.stride
                q = min(waiting, cfg.q_max)
                continue
            if waiting is not None:
                sums.append(waiting)
                waiting = None
            q = next_step(mb["step"], mb["length"], record["budget"], cfg)
    return sums


# ----------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------

def workload():
    def build(rng):
        cfg = Config(width_mb=16, height_mb=2, budget_words=256, q_min=2, q_max=31, q_start=4, stride=2,
                     luma=matrix(rng, 60, 68), chroma=matrix(rng, 52, 60))
        words = packet_words(cfg)
        for _ in range(4):
            words += frame(natural_frame(16, 2, rng))
        return words

    def check(encoder, words):
        stats = encoder.stats
        return stats["full_reencode"] == 0 and stats["fallback_passes"] == 0 and stats["frame_done"] == 4

    return search("workload", build, check), "every pass full, committed on lane 0"


def config_midframe():
    sizes = ((8, 1, 121), (4, 2, 65), (12, 1, 199), (8, 2, 90))
    strides = (2, 3, 1, 2)
    made = {}

    def assemble(configs, pictures):
        words = packet_words(configs[0])
        words += [SOF_WORD] + beats(pictures[0][:5]) + packet_words(configs[1]) + beats(pictures[0][5:])
        words += [SOF_WORD] + packet_words(configs[2]) + beats(pictures[1])
        words += frame(pictures[2])
        words += packet_words(configs[3])
        words += frame(pictures[3])
        return words

    def build(rng):
        configs = [Config(width_mb=w, height_mb=h, budget_words=b, q_min=0, q_max=31, q_start=rng.randint(2, 8),
                          stride=stride, luma=matrix(rng, 40, 255), chroma=matrix(rng, 40, 120))
                   for (w, h, b), stride in zip(sizes, strides)]
        pictures = [natural_frame(w, h, rng) for w, h, _ in sizes]
        made.update(configs=configs, pictures=pictures)
        return assemble(configs, pictures)

    def coded(encoder, first, count):
        return [[(mb["mode"], mb["step"], mb["levels"]) for mb in record["macroblocks"]]
                for record in encoder.slices[first:first + count]]

    # A frame's last slice can be coded after the next start of frame has arrived, and it keeps its own
    # stride. The next frame's stride must alter macroblock 2 or 3 of that slice and nothing coded before.
    def stride_shown(encoder, frame_index):
        configs = made["configs"]
        changed = list(configs)
        changed[frame_index] = replace(configs[frame_index], stride=configs[frame_index + 1].stride)
        other = encode(assemble(changed, made["pictures"]), LANES)
        counts = [w * h // 4 for w, h, _ in sizes]
        first = sum(counts[:frame_index])
        mine = coded(encoder, first, counts[frame_index])
        theirs = coded(other, first, counts[frame_index])
        return mine[:-1] == theirs[:-1] and mine[-1][:2] == theirs[-1][:2] and mine[-1][2:] != theirs[-1][2:]

    def check(encoder, words):
        expected = [b for w, h, b in sizes for _ in range(w * h // 4)]
        return ([record["budget"] for record in encoder.slices] == expected and encoder.stats["overflow"] == 0
                and any(stride_shown(encoder, index) for index in range(3)))

    return search("config_midframe", build, check), "packet inside a frame, right after a start of frame, between frames"


def min_budget():
    later = Config(width_mb=16, height_mb=1, budget_words=57, q_min=8, q_max=12, q_start=16)

    def build(rng):
        words = packet_words(Config(width_mb=16, height_mb=1, budget_words=12, q_start=8))
        words += frame([textured_macroblock(rng) for _ in range(16)])
        mixed = [textured_macroblock(rng) if i % 4 == 0 else flat_macroblock(rng) for i in range(16)]
        words += [SOF_WORD] + beats(mixed[:4]) + packet_words(later) + beats(mixed[4:])
        words += frame([textured_macroblock(rng) if i % 4 == 0 else flat_macroblock(rng) for i in range(16)])
        return words

    # Flat macroblocks step down to q_min, and fallbacks add the stride to end just below q_max.
    def check(encoder, words):
        records = macroblock_records(encoder)
        start = all(mb["first"] == "fallback" for mb in records[:32])
        kinds = [mb["reencode"] for mb in records[32:]]
        fallen = sum(kind in ("fallback", "full_fallback") for kind in kinds)
        steps = [mb["step"] for mb in records[32:] if mb["mode"] == 0]
        sums = fallback_sums(encoder.slices[8:], later)
        below = [total for total in sums if later.q_max - 4 < total < later.q_max]
        return (start and fallen == 4 and kinds.count(None) == 12 and steps.count(later.q_min) >= 2
                and min(steps) == later.q_min and len(below) >= 2)

    return search("min_budget", build, check), "budget 12 all fallback from the start, budget 57 texture falls back"


def dense_backlog():
    def build(rng):
        cfg = Config(width_mb=16, height_mb=1, budget_words=256, q_min=0, q_max=31, q_start=0, stride=2,
                     credit=107520, luma=(192,) * 64, chroma=(128,) * 64)
        macroblocks = []
        for _ in range(4):
            if rng.randrange(2):
                macroblocks.append(dense_macroblock(rng, (0, 1, 2, 3), rng.choice((256, 384, 512))))
            else:
                macroblocks.append(dense_macroblock(rng, tuple(range(8)), rng.choice((128, 160, 192))))
            macroblocks += [flat_macroblock(rng) for _ in range(3)]
        return packet_words(cfg) + frame(macroblocks)

    def check(encoder, words):
        reasons = [mb["reason"] for mb in misses(encoder)]
        return (encoder.stats["fallback_passes"] == 0 and encoder.stats["full_reencode"] == 4
                and "backlog" in reasons and "length" in reasons)

    return search("dense_backlog", build, check), "full re-encodes caused by backlog and by length"


def long_codes():
    def build(rng):
        dense = long_code_blocks(rng, 6)
        cfg = Config(width_mb=8, height_mb=1, budget_words=256, q_min=0, q_max=0, q_start=0, stride=1,
                     luma=(255,) * 64, chroma=(255,) * 64)
        macroblocks = []
        for i in range(8):
            positions = ((0, 4), (0,), (), (0,))[i % 4]
            blocks = {0: dense[i % 6], 4: dense[(i + 3) % 6]}
            macroblocks.append(long_code_macroblock(blocks, positions))
        return packet_words(cfg) + frame(macroblocks)

    def check(encoder, words):
        records = macroblock_records(encoder)
        lengths = [length for mb in records for length in mb["code_lengths"]]
        run = longest = 0
        for length in lengths:
            run = run + 1 if length >= 47 else 0
            longest = max(longest, run)
        peaks = [mb["peak"] for mb in records]
        levels = [block for mb in records for block in mb["levels"]]
        clipped = sum(abs(block[z]) == 2047 for block in levels for z in CLIPPED_PAIR)
        return (longest >= 32 and 54 in lengths and clipped >= 16 and encoder.stats["full_reencode"] == 0
                and encoder.stats["fallback_passes"] == 0 and max(peaks) <= 30)

    return search("long_codes", build, check, tries=20), "consecutive 47-bit pair codes, 54-bit first codes"


def reencode_backlog():
    def build(rng):
        cfg = Config(width_mb=8, height_mb=1, budget_words=256, q_min=0, q_max=31, q_start=0, stride=2,
                     credit=107520, luma=(192,) * 64, chroma=(192,) * 64)
        macroblocks = []
        for _ in range(2):
            macroblocks.append(dense_macroblock(rng, (6, 7), rng.choice((256, 384, 512))))
            macroblocks.append(dense_macroblock(rng, (0, 1, 2), rng.choice((256, 384, 512))))
            macroblocks += [flat_macroblock(rng), flat_macroblock(rng)]
        return packet_words(cfg) + frame(macroblocks)

    def check(encoder, words):
        for record in encoder.slices:
            mbs = record["macroblocks"]
            for j in range(3):
                if mbs[j]["committed_words"] > 0 and mbs[j + 1]["reencode"] == "full":
                    return True
        return False

    return search("reencode_backlog", build, check), "re-encode while committed words wait in staging"


def credit():
    def build(rng):
        cfg = Config(width_mb=16, height_mb=2, budget_words=256, q_min=0, q_max=31, q_start=0, stride=2,
                     credit=526, luma=(192,) * 64, chroma=(128,) * 64)
        macroblocks = []
        for _ in range(8):
            macroblocks.append(dense_macroblock(rng, (0, 1, 2, 3), rng.choice((384, 512))))
            macroblocks += [flat_macroblock(rng) for _ in range(3)]
        return packet_words(cfg) + frame(macroblocks)

    def check(encoder, words):
        kinds = [mb["reencode"] for mb in misses(encoder)]
        short = [mb["credit_short"] for mb in misses(encoder)]
        return kinds[:2] == ["full", "full"] and kinds[2] == "fallback" and short[2] and "full" in kinds[3:]

    return search("credit", build, check), "credit of 526 spent, later misses fall back"


def bad_packet():
    def build(rng):
        good = Config(width_mb=8, height_mb=1, budget_words=100, q_min=1, q_max=20, q_start=5, stride=2,
                      luma=matrix(rng, 50, 80), chroma=matrix(rng, 50, 80))
        other = dict(height_mb=1, q_min=0, q_max=31, q_start=9, stride=1, luma=(64,) * 64, chroma=(32,) * 64)
        pictures = [natural_frame(8, 1, rng) for _ in range(4)]
        stray = [rng.randrange(1 << 31) & 0x03FF03FF for _ in range(5)]

        words = stray[:3] + packet_words(good) + frame(pictures[0]) + stray[3:]
        words += packet_words(Config(width_mb=6, budget_words=50, **other))
        words += packet_words(Config(width_mb=8, budget_words=11, **other))
        words += packet_words(Config(width_mb=8, budget_words=50, **{**other, "stride": 0}))
        words += [(1 << 31) | (0x05 << 24) | 0x1234]
        words += [SOF_WORD] + beats(pictures[1][:3]) + [(1 << 31) | (0x7F << 24)] + beats(pictures[1][3:])
        words += frame(pictures[2][:6])[:-128]
        words += frame(pictures[3])
        return words

    def check(encoder, words):
        stats = encoder.stats
        return (stats["overflow"] == 6 and stats["frame_done"] == 3 and stats["slices"] == 7
                and all(record["budget"] == 100 for record in encoder.slices))

    return search("bad_packet", build, check), "illegal packets, unknown control words, dropped frame"


def spot_macroblocks(rng, slices, kinds):
    # one dense or textured macroblock a slice, at a random position, flat ones around it
    macroblocks = []
    for _ in range(slices):
        kind, slots = rng.choice(kinds)
        slot = rng.choice(slots)
        for j in range(4):
            if j != slot:
                macroblocks.append(flat_macroblock(rng))
            elif kind == "dense":
                macroblocks.append(dense_macroblock(rng, (0, 1, 2, 3), rng.choice((320, 384, 448))))
            else:
                macroblocks.append(textured_macroblock(rng))
    return macroblocks


def reencoded(record):
    return record["reencode"] in ("full", "full_fallback")


# The reset runs that hit a re-encode wait until the second frame's first slice has left, so the
# second frame needs re-encodes in its next slices.
def reencodes_follow(encoder, first_slice, count):
    return all(any(reencoded(mb) for mb in record["macroblocks"])
               for record in encoder.slices[first_slice + 1:first_slice + 1 + count])


def reencode_fit():
    def build(rng):
        cfg = Config(width_mb=16, height_mb=2, budget_words=rng.randint(156, 168), q_min=0, q_max=31, q_start=0,
                     stride=rng.choice((2, 3)), luma=matrix(rng, 60, 68), chroma=matrix(rng, 52, 60))
        words = packet_words(cfg)
        for _ in range(2):
            words += frame(spot_macroblocks(rng, 8, (("dense", (1, 2, 3)),)))
        return words

    def check(encoder, words):
        records = macroblock_records(encoder)
        committed = [index % 4 for index, mb in enumerate(records) if mb["reencode"] == "full"]
        return (len(committed) >= 10 and len(set(committed)) >= 3 and encoder.stats["fallback_passes"] == 0
                and reencodes_follow(encoder, 8, 4))

    return search("reencode_fit", build, check), "misses at lane 0 re-encoded once at the coarser step, which fits"


def reencode_miss():
    def build(rng):
        q_max = rng.randint(12, 20)
        cfg = Config(width_mb=16, height_mb=1, budget_words=rng.randint(100, 120), q_min=0, q_max=q_max,
                     q_start=q_max - 4, stride=3, luma=matrix(rng, 60, 68), chroma=matrix(rng, 52, 60))
        words = packet_words(cfg)
        for _ in range(2):
            macroblocks = []
            for _ in range(4):
                kinds = rng.choice(("tfff", "ftff", "ttff", "tftf", "fttf"))
                macroblocks += [textured_macroblock(rng) if kind == "t" else flat_macroblock(rng) for kind in kinds]
            words += frame(macroblocks)
        return words

    def check(encoder, words):
        cfg = parse_packet(words[1:36])
        records = macroblock_records(encoder)
        missed = [mb for mb in records if mb["reencode"] == "full_fallback"]
        at_limit = [mb for mb in records if mb["reencode"] == "fallback" and mb["steps"][0] == cfg.q_max
                    and mb["credit"] >= FULL_PASS]
        clamped = [mb for mb in missed if mb["steps"][0] + cfg.stride > cfg.q_max]
        return len(missed) >= 8 and at_limit and clamped and reencodes_follow(encoder, 4, 3)

    return search("reencode_miss", build, check), "re-encodes that miss again and fall back, misses at q_max"


def credit_out():
    # The credit is set so that the third miss of the frame finds exactly 263.
    def build(rng):
        stride = rng.choice((2, 3))
        budget = rng.randint(156, 168)
        macroblocks = spot_macroblocks(rng, 5, (("dense", (1, 2, 3)), ("texture", (0, 1))))
        cfg = Config(width_mb=20, height_mb=1, budget_words=budget, q_min=0, q_max=31, q_start=0, stride=stride,
                     credit=MAX_CREDIT, luma=matrix(rng, 60, 68), chroma=matrix(rng, 52, 60))
        trial = encode(packet_words(cfg) + frame(macroblocks), LANES)
        misses_seen = [mb for mb in macroblock_records(trial) if mb["reencode"]]
        if len(misses_seen) < 4:
            return packet_words(cfg) + frame(macroblocks)
        credit = FULL_PASS + cfg.credit - misses_seen[2]["credit"]
        return packet_words(replace(cfg, credit=credit)) + frame(macroblocks)

    def check(encoder, words):
        kinds = [mb["reencode"] for mb in misses(encoder)]
        credits = [mb["credit"] for mb in misses(encoder)]
        short = [mb["credit_short"] for mb in misses(encoder)]
        if len(kinds) < 4:
            return False
        later = list(zip(kinds[3:], short[3:]))
        return ("full" in kinds[:2] and "full_fallback" in kinds[:2] and credits[2] == FULL_PASS
                and reencoded(misses(encoder)[2]) and len(later) >= 2
                and all(kind == "fallback" and flag for kind, flag in later))

    return search("credit_out", build, check), "credit spent mid-frame, a re-encode at exactly 263, then fallbacks"


def reset_post():
    def build(rng):
        cfg = Config(width_mb=8, height_mb=1, budget_words=128, q_min=0, q_max=31, q_start=10, stride=2,
                     luma=matrix(rng, 56, 72), chroma=matrix(rng, 48, 64))
        second = Config(width_mb=8, height_mb=1, budget_words=96, q_min=0, q_max=31, q_start=12, stride=2,
                        luma=matrix(rng, 64, 80), chroma=matrix(rng, 56, 72))

        # The second packet follows the first start of frame at once, so after a mem_clk reset it stands
        # where a packet that waits for a dropped frame's configuration would hang the input.
        first_frame = frame(natural_frame(8, 1, rng))
        return (packet_words(cfg) + first_frame[:1] + packet_words(second) + first_frame[1:]
                + frame(natural_frame(8, 1, rng)))

    # The core keeps its staging backlog over a reset of another domain, so the output must not depend
    # on it. A pass leaves at most 23 committed words, because its last seven cycles drain, and a slice
    # close adds two.
    def check(encoder, words):
        same = all(encode(words, LANES, committed).output == encoder.output for committed in (8, 16, 24, 25))
        return same and encoder.stats["frame_done"] == 2

    return search("reset_post", build, check), "output independent of the backlog left before it"


# ----------------------------------------------------------------------
# Fill words
# ----------------------------------------------------------------------

def fill_word(rng):
    return FILL_TAG | rng.randrange(1 << 24)


def unknown_word(kind, rng):
    return 1 << 31 | kind << 24 | rng.randrange(1 << 24)


def with_fills(rng, words, every, longest):
    # runs of 1 to longest fill words, before one word in every on average but never the first
    stream = []
    for index, word in enumerate(words):
        if index and rng.randrange(every) == 0:
            stream += [fill_word(rng) for _ in range(rng.randint(1, longest))]
        stream.append(word)
    return stream


def without_fills(words):
    # the stream with every fill word outside a packet removed
    kept = []
    payload = 0
    for word in words:
        if payload:
            payload -= 1
        elif word >> 24 == FILL_TAG >> 24:
            continue
        elif word >> 24 == PACKET_TAG >> 24:
            payload = PACKET_WORDS - 1
        kept.append(word)
    return kept


def fill_packet(cfg):
    # Every payload word carries the fill word's top byte: budget 256 sets bit 24, bits 31:25 of words 1 to 3
    # are ignored and every fourth matrix weight is 0x83.
    words = packet_words(cfg)
    words[1:4] = [word | FILL_TAG for word in words[1:4]]
    assert all(word >> 24 == FILL_TAG >> 24 for word in words[1:])
    return words


def fills_dropped(encoder, words):
    other = encode(without_fills(words), LANES)
    return other.output == encoder.output and stat_values(other) == stat_values(encoder)


def fill_words():
    def build(rng):
        weights = [tuple(0x83 if z % 4 == 3 else weight for z, weight in enumerate(matrix(rng, low, high)))
                   for low, high in ((56, 72), (48, 64))]
        cfg = Config(width_mb=8, height_mb=1, budget_words=256, q_min=0, q_max=31, q_start=6, stride=2,
                     luma=weights[0], chroma=weights[1])
        later = Config(width_mb=8, height_mb=1, budget_words=160, q_min=0, q_max=31, q_start=9, stride=3,
                       luma=matrix(rng, 60, 68), chroma=matrix(rng, 52, 60))
        pictures = [beats(natural_frame(8, 1, rng)) for _ in range(3)]

        words = [fill_word(rng), unknown_word(0x00, rng), fill_word(rng)]
        words += fill_packet(cfg) + [fill_word(rng)]
        words += [SOF_WORD] + pictures[0]
        words += [fill_word(rng) for _ in range(5)] + [unknown_word(0x7F, rng)] + [fill_word(rng) for _ in range(3)]
        words += [SOF_WORD, fill_word(rng)] + with_fills(rng, pictures[1][:1000], 60, 3)
        words += [unknown_word(0x04, rng)] + with_fills(rng, pictures[1][1000:], 60, 3)
        words += [fill_word(rng)] + packet_words(later) + [fill_word(rng), fill_word(rng)]
        words += [SOF_WORD] + [fill_word(rng) for _ in range(4)]

        # Types one bit away from the fill type still pulse, a miswired bit of the type compare would not.
        for index, kind in enumerate(FILL_NEIGHBOURS):
            words += with_fills(rng, pictures[2][400 * index:400 * index + 400], 200, 1) + [unknown_word(kind, rng)]
        words += with_fills(rng, pictures[2][400 * len(FILL_NEIGHBOURS):], 200, 1) + [fill_word(rng)]
        return words

    def check(encoder, words):
        budgets = [record["budget"] for record in encoder.slices]
        return (encoder.stats["overflow"] == 3 + len(FILL_NEIGHBOURS) and encoder.stats["frame_done"] == 3
                and budgets == [256] * 4 + [160] * 2 and fills_dropped(encoder, words))

    return search("fill_words", build, check), "fill words outside packets, fill-tagged packet payload, unknown types"


def fill_full():
    def build(rng):
        cfg = Config(width_mb=16, height_mb=1, budget_words=256, q_min=0, q_max=31, q_start=6, stride=2,
                     luma=matrix(rng, 56, 72), chroma=matrix(rng, 48, 64))
        pictures = [beats(natural_frame(16, 1, rng)) for _ in range(2)]
        words = packet_words(cfg)
        words += [SOF_WORD] + pictures[0][:1536] + [fill_word(rng) for _ in range(3000)] + pictures[0][1536:]
        words += [SOF_WORD] + [fill_word(rng) for _ in range(1000)] + pictures[1]
        return words

    def check(encoder, words):
        return encoder.stats["overflow"] == 0 and encoder.stats["frame_done"] == 2 and fills_dropped(encoder, words)

    return search("fill_full", build, check), "runs of 3,000 and 1,000 fill words that fill the input FIFO"


def fill_post():
    def build(rng):
        cfg = Config(width_mb=8, height_mb=1, budget_words=128, q_min=0, q_max=31, q_start=10, stride=2,
                     luma=matrix(rng, 56, 72), chroma=matrix(rng, 48, 64))
        second = Config(width_mb=8, height_mb=1, budget_words=96, q_min=0, q_max=31, q_start=12, stride=2,
                        luma=matrix(rng, 64, 80), chroma=matrix(rng, 56, 72))
        pictures = [beats(natural_frame(8, 1, rng)) for _ in range(2)]

        words = [fill_word(rng), fill_word(rng)] + packet_words(cfg)
        words += [SOF_WORD, fill_word(rng)] + packet_words(second) + with_fills(rng, pictures[0], 300, 2)
        words += [fill_word(rng)] + [SOF_WORD] + with_fills(rng, pictures[1], 300, 2)
        return words

    def check(encoder, words):
        same = all(encode(words, LANES, committed).output == encoder.output for committed in (8, 16, 24, 25))
        return (same and words[0] >> 24 == FILL_TAG >> 24 and encoder.stats["frame_done"] == 2
                and encoder.stats["overflow"] == 0 and fills_dropped(encoder, words))

    return search("fill_post", build, check), "fill words first after each reset, then as in reset_post"


CASE_BUILDERS = (workload, config_midframe, min_budget, dense_backlog, long_codes, reencode_backlog, credit,
                 bad_packet, reencode_fit, reencode_miss, credit_out, reset_post, fill_words, fill_full, fill_post)


# ----------------------------------------------------------------------
# Pass list
# ----------------------------------------------------------------------

PASS_COMMIT        = 1 << 16
PASS_REENCODE      = 1 << 17
PASS_CLOSE         = 1 << 18
PASS_FRAME_DONE    = 1 << 19
PASS_WAITING_SHIFT = 24


# encoder that lists its passes
class PassEncoder(Encoder):
    def __init__(self, lanes):
        super().__init__(lanes)
        self.passes = []
        self.full_passes = 0

    def run_pass(self, chosen, commit):
        word = FULL_PASS if chosen.mode == 0 else FALLBACK_PASS
        if chosen.mode == 0:
            if self.full_passes == 1:
                word |= PASS_REENCODE
            self.full_passes += 1
        if commit:
            word |= PASS_COMMIT
            self.full_passes = 0
        self.passes.append(word)
        return super().run_pass(chosen, commit)

    # The header follows the words already waiting in staging, so the
    # close is listed with their count.
    def encode_slice(self, cfg, state, bank, number):
        super().encode_slice(cfg, state, bank, number)
        self.passes[-1] |= PASS_CLOSE | self.committed << PASS_WAITING_SHIFT

    def encode_frame(self, frame, complete):
        count = len(self.slices)
        super().encode_frame(frame, complete)
        if complete and len(self.slices) > count:
            self.passes[-1] |= PASS_FRAME_DONE


def pass_list(words, encoder):
    timed = PassEncoder(LANES).run(words).finish()
    assert timed.output == encoder.output and timed.cycles == encoder.cycles
    assert sum(word & 0xFFFF for word in timed.passes) == timed.cycles
    return timed.passes


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def describe(name, encoder):
    if name == "long_codes":
        print(f"  accumulator holds up to {accumulator_peak(encoder)} bits")
    if name not in ("dense_backlog", "reencode_backlog", "credit", "reencode_fit", "reencode_miss", "credit_out"):
        return
    waiting = 0
    for index, mb in enumerate(macroblock_records(encoder)):
        if mb["reencode"]:
            line = (f"  macroblock {index}: step {mb['steps'][0]} missed on {mb['reason']} (lengths {mb['lengths']},"
                    f" peaks {mb['peaks']}, {waiting} committed words waiting), credit {mb['credit']}")
            if reencoded(mb):
                outcome = "fits" if mb["reencode"] == "full" else f"missed on {mb['reencode_reason']}, fallback"
                line += (f", re-encode at step {mb['reencode_step']} ({mb['reencode_length']} bits,"
                         f" peak {mb['reencode_peak']}) {outcome}")
            else:
                line += ", fallback" + (", credit short" if mb["credit_short"] else ", step at q_max")
            print(line)
        waiting = mb["committed_words"]


def main(names):
    unknown = set(names) - {builder.__name__ for builder in CASE_BUILDERS}
    if unknown:
        sys.exit(f"make_cases: no case named {', '.join(sorted(unknown))}")
    started = time.time()
    CASES.mkdir(parents=True, exist_ok=True)
    total = 0
    for builder in CASE_BUILDERS:
        name = builder.__name__
        if names and name not in names:
            continue
        (seed, words, encoder), purpose = builder()
        write_hex(CASES / f"{name}.in.hex", words)
        write_hex(CASES / f"{name}.out.hex", encoder.output)
        write_hex(CASES / f"{name}.stat.hex", stat_values(encoder), counted=False)
        write_hex(CASES / f"{name}.passes.hex", pass_list(words, encoder))
        total += len(words)
        print(f"{name:18s} seed {seed:3d}  in {len(words):6d}  out {len(encoder.output):6d}"
              f"  stat {stat_values(encoder)}  {purpose}")
        describe(name, encoder)
    print(f"total input words {total}, {time.time() - started:.1f} s")


if __name__ == "__main__":
    main(sys.argv[1:])
