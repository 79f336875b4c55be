#!/usr/bin/env python3
# ----------------------------------------------------------------------
# test_model.py   self-test of the venc reference model
# ----------------------------------------------------------------------

import math
import pathlib
import random
import sys

from venc_decode import StreamError, decode_stream
from venc_model import (K, RECIPROCAL, STAT_NAMES, TYPE_FRAME, ZIGZAG, Config, code_full, encode, packet_words,
                        parse_packet, quantize, read_hex, read_macroblock, se_code, stage, stat_values,
                        transform_block, write_macroblock)
from make_cases import LANES, flat_macroblock, natural_frame, pass_list, textured_macroblock
from make_cases import beats as beat_words

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
failures = []

# figures of the rate control rules, typed in from the specification
REENCODE_COST = 263
FALLBACK_COST = 15
EARNED = 15
CREDIT_CAP = 262143
FALLBACK_LENGTH = 86
SHORTEST_FULL = 270
PEAK_LIMIT = 30


def expect(condition, message):
    if not condition:
        failures.append(message)


def stream_problems(encoder, words):
    try:
        decoded = decode_stream(words)
    except StreamError as error:
        return [f"decoder: {error}"]

    problems = []
    if len(decoded) != len(encoder.slices):
        problems.append(f"{len(decoded)} slices decoded, {len(encoder.slices)} encoded")
    if len(words) != sum(record["budget"] for record in encoder.slices):
        problems.append("stream length is not the sum of the slice budgets")
    for index, (got, sent) in enumerate(zip(decoded, encoder.slices)):
        for key in ("first", "number", "budget", "code_words"):
            if got[key] != sent[key]:
                problems.append(f"slice {index}: {key} {got[key]} against {sent[key]}")
        for j, (mb, record) in enumerate(zip(got["macroblocks"], sent["macroblocks"])):
            for key in ("mode", "step", "levels"):
                if mb[key] != record[key]:
                    problems.append(f"slice {index} macroblock {j}: {key} differs")
    return problems


def step_after(q, length, budget, cfg):
    target, band = 8 * (budget - 1), 2 * (budget - 1)
    q += 1 if length > target + band else -1 if length < target - band else 0
    return max(cfg.q_min, min(cfg.q_max, q))


# Walks every macroblock record with the one-lane rules and its own credit, step and cycle count.
def rule_problems(encoder):
    problems = []
    cycles = 0
    for index, record in enumerate(encoder.slices):
        cfg = record["config"]
        if record["first"]:
            credit = cfg.credit
            q = max(cfg.q_min, min(cfg.q_max, cfg.q_start))
        room = 32 * (record["budget"] - 1)
        coded = 0
        for j, mb in enumerate(record["macroblocks"]):
            where = f"slice {index} macroblock {j}"
            left = room - coded - FALLBACK_LENGTH * (3 - j)
            if left < SHORTEST_FULL:
                expected = ("fallback", None, 1)
                cycles += FALLBACK_COST
                q_next = min(q + cfg.stride, cfg.q_max)
            else:
                cycles += REENCODE_COST
                if mb["steps"][0] != q:
                    problems.append(f"{where}: first pass at step {mb['steps'][0]}, rules give {q}")
                if mb["lengths"][0] <= left and mb["peaks"][0] <= PEAK_LIMIT:
                    expected = ("full", None, 0)
                    length, step = mb["lengths"][0], q
                elif credit >= REENCODE_COST and q < cfg.q_max:
                    credit -= REENCODE_COST
                    cycles += REENCODE_COST
                    step = min(q + cfg.stride, cfg.q_max)
                    if mb.get("reencode_step") != step:
                        problems.append(f"{where}: re-encode at step {mb.get('reencode_step')}, rules give {step}")
                    length = mb.get("reencode_length", 0)
                    if length <= left and mb.get("reencode_peak", 0) <= PEAK_LIMIT:
                        expected = ("full", "full", 0)
                    else:
                        expected = ("full", "full_fallback", 1)
                        cycles += FALLBACK_COST
                else:
                    expected = ("full", "fallback", 1)
                    cycles += FALLBACK_COST
                if expected[2] == 0:
                    credit = min(credit + EARNED, CREDIT_CAP)
                    q_next = step_after(step, length, record["budget"], cfg)
                    if mb["length"] != length or mb["step"] != step:
                        problems.append(f"{where}: committed {mb['length']} bits at step {mb['step']},"
                                        f" rules give {length} at {step}")
                else:
                    q_next = min(q + cfg.stride, cfg.q_max)

            got = (mb["first"], mb["reencode"], mb["mode"])
            if got != expected:
                problems.append(f"{where}: outcome {got}, rules give {expected}")
            if mb["credit_after"] != credit:
                problems.append(f"{where}: credit {mb['credit_after']} after the macroblock, rules give {credit}")
            coded += FALLBACK_LENGTH if mb["mode"] else mb["length"]
            q = q_next
    if cycles != encoder.cycles:
        problems.append(f"{encoder.cycles} pipeline cycles, rules give {cycles}")
    return problems


# constants
for u in range(8):
    scale = 4096 * (1 / math.sqrt(2) if u == 0 else 1) / 2
    row = tuple(round(scale * math.cos((2 * n + 1) * u * math.pi / 16)) for n in range(8))
    expect(row == K[u], f"K row {u} differs from its formula")
expect(sorted(ZIGZAG) == list(range(64)), "zigzag order is not a permutation")
expect(RECIPROCAL[0] == 65536 and RECIPROCAL[31] == 2048, "reciprocal table")
expect([se_code(x) for x in (0, 1, -1, 2)] == [(1, 1), (2, 3), (3, 3), (4, 5)], "short Exp-Golomb codes")
expect(se_code(2047)[1] == 23 and se_code(-4094)[1] == 25, "longest Exp-Golomb codes")

# cases against their files
names = sorted(path.name[:-len(".in.hex")] for path in CASES.glob("*.in.hex"))
expect(len(names) == 15, f"{len(names)} cases found in {CASES}")
encoders = {}
for name in names:
    words = read_hex(CASES / f"{name}.in.hex")
    expected = read_hex(CASES / f"{name}.out.hex")
    encoder = encode(words, lanes=LANES)
    encoders[name] = encoder
    expect(encoder.output == expected, f"{name}: model output differs from {name}.out.hex")
    expect(stat_values(encoder) == read_hex(CASES / f"{name}.stat.hex", counted=False), f"{name}: status counts differ")
    expect(pass_list(words, encoder) == read_hex(CASES / f"{name}.passes.hex"), f"{name}: pass list differs")
    # the rule walk knows the one-lane rules only
    problems = stream_problems(encoder, expected) + (rule_problems(encoder) if LANES == 1 else [])
    for problem in problems:
        failures.append(f"{name}: {problem}")
    stats = " ".join(f"{key}={value}" for key, value in zip(STAT_NAMES, stat_values(encoder)))
    print(f"{name:18s} {len(words):6d} in  {len(expected):5d} out  {stats}")

# workload levels straight from the samples, without the slice buffer
if "workload" in encoders:
    words = read_hex(CASES / "workload.in.hex")
    cfg = parse_packet(words[1:36])
    beats = [word for word in words[36:] if not word >> 31]
    samples = [value for word in beats for value in (word & 0x3FF, (word >> 16) & 0x3FF)]
    decoded = [mb for record in decode_stream(read_hex(CASES / "workload.out.hex")) for mb in record["macroblocks"]]
    for index, mb in enumerate(decoded):
        for b in range(8):
            coefficients = transform_block(samples[512 * index + 64 * b:512 * index + 64 * b + 64])
            matrix = cfg.luma if b < 4 else cfg.chroma
            levels = [quantize(coefficients[ZIGZAG[z]], matrix[z], mb["step"]) for z in range(64)]
            expect(levels == mb["levels"][b], f"workload macroblock {index} block {b}: levels differ from samples")
    print(f"workload: levels of {len(decoded)} macroblocks match their samples")

# a corrupted stream must be caught
if "workload" in encoders:
    encoder = encoders["workload"]
    budget = encoder.slices[0]["budget"]
    for offset, what in ((3 * budget + 5, "code word"), (4 * budget - 1, "padding word")):
        corrupted = list(encoder.output)
        corrupted[offset] ^= 1 << 17
        caught = bool(stream_problems(encoder, corrupted))
        expect(caught, f"flipped bit in a {what} not detected")
        print(f"flipped bit in a {what}: {'detected' if caught else 'MISSED'}")

# one-lane rules on a single slice whose budget is set from the lengths of its first macroblock
def lengths_at(samples, cfg, steps):
    bank = [[0] * 512, [0] * 512]
    write_macroblock(bank, 0, samples)
    pairs = read_macroblock(bank, 0)
    figures = []
    for step in steps:
        trial = code_full(pairs, step, cfg, (0, 0, 0))
        figures.append((trial.length, stage(0, 0, trial.codes)[3]))
    return figures


def one_slice(cfg, first, rng):
    words = packet_words(cfg) + [1 << 31 | TYPE_FRAME << 24]
    return words + beat_words([first] + [flat_macroblock(rng) for _ in range(3)])


def scenario(name, q, credit, fit, q_max=31):
    rng = random.Random(11)
    samples = textured_macroblock(rng)
    stride = 2
    step = min(q + stride, q_max)
    base = Config(width_mb=4, height_mb=1, q_start=q, q_max=q_max, stride=stride, credit=credit)
    (first_length, first_peak), (second_length, second_peak) = lengths_at(samples, base, (q, step))
    expect(first_peak <= PEAK_LIMIT and second_peak <= PEAK_LIMIT, f"{name}: backlog over the limit")

    # room for macroblock 0 is 32 (B - 1) - 3 x 86
    reserve = 3 * FALLBACK_LENGTH
    if fit:
        budget = 1 + -(-(second_length + reserve) // 32)
        expect(32 * (budget - 1) - reserve < first_length, f"{name}: no budget between the two lengths")
    else:
        budget = 1 + (second_length - 1 + reserve) // 32
        expect(32 * (budget - 1) - reserve >= SHORTEST_FULL, f"{name}: room below a full macroblock")
    cfg = Config(width_mb=4, height_mb=1, budget_words=budget, q_start=q, q_max=q_max, stride=stride, credit=credit)
    encoder = encode(one_slice(cfg, samples, rng), lanes=1)
    records = encoder.slices[0]["macroblocks"]
    for problem in stream_problems(encoder, encoder.output) + rule_problems(encoder):
        failures.append(f"{name}: {problem}")
    return encoder, records, step


encoder, records, step = scenario("re-encode that fits", q=2, credit=1000, fit=True)
expect(records[0]["reencode"] == "full" and records[0]["mode"] == 0 and records[0]["step"] == step,
       "re-encode that fits: not committed at the coarser step")
expect(records[0]["credit_after"] == 1000 - REENCODE_COST + EARNED, "re-encode that fits: credit not -263 +15")
expect(encoder.stats["full_reencode"] == 1 and encoder.stats["fallback_passes"] == encoder.stats["fallback_start"],
       "re-encode that fits: pass counts")
print(f"re-encode that fits: committed at step {records[0]['step']}, credit {records[0]['credit_after']}")

encoder, records, step = scenario("re-encode that misses", q=2, credit=1000, fit=False)
expect(records[0]["reencode"] == "full_fallback" and records[0]["mode"] == 1,
       "re-encode that misses: not followed by a fallback pass")
expect(records[0]["credit_after"] == 1000 - REENCODE_COST, "re-encode that misses: credit not -263 alone")
expect(records[1]["steps"][0] == step, "re-encode that misses: next macroblock not at the re-encode step")
expect(encoder.stats["full_reencode"] == 1 and encoder.stats["fallback_passes"] == 1,
       "re-encode that misses: more than one full re-encode or fallback pass")
first_cycles = encoder.cycles - sum(REENCODE_COST if mb["mode"] == 0 else FALLBACK_COST for mb in records[1:])
expect(first_cycles == 2 * REENCODE_COST + FALLBACK_COST, f"re-encode that misses: {first_cycles} cycles")
print(f"re-encode that misses: fallback after step {step}, credit {records[0]['credit_after']},"
      f" {first_cycles} cycles")

encoder, records, step = scenario("credit one short", q=2, credit=REENCODE_COST - 1, fit=True)
expect(records[0]["reencode"] == "fallback" and records[0]["credit_short"], "credit 262: re-encoded anyway")
expect(records[0]["credit_after"] == REENCODE_COST - 1, "credit 262: credit changed by a fallback")
encoder, records, step = scenario("credit exact", q=2, credit=REENCODE_COST, fit=True)
expect(records[0]["reencode"] == "full" and records[0]["credit_after"] == EARNED, "credit 263: no re-encode")
print("credit 262 falls back, credit 263 re-encodes")

encoder, records, step = scenario("step at q_max", q=20, credit=1000, fit=False, q_max=20)
expect(records[0]["reencode"] == "fallback" and not records[0]["credit_short"],
       "step at q_max: re-encoded at the same step")
print("miss at q_max falls back without a re-encode")

# fill words, typed in from the specification: type 0x03 outside a packet is dropped silently, any other
# unknown type pulses once, and a fill word inside a packet is payload
FILL = 0x83 << 24
rng = random.Random(5)
picture = beat_words(natural_frame(4, 1, rng))
plain = encode(packet_words(Config(width_mb=4, height_mb=1)) + [1 << 31 | TYPE_FRAME << 24] + picture)
filled = encode(packet_words(Config(width_mb=4, height_mb=1)) + [FILL, 1 << 31 | TYPE_FRAME << 24, FILL | 0xABCDEF]
                + picture[:300] + [FILL] * 3 + picture[300:] + [FILL])
expect(filled.output == plain.output and stat_values(filled) == stat_values(plain), "fill words change the output")
expect(filled.stats["overflow"] == 0, "a fill word gives an overflow pulse")
for kind in (0x00, 0x04, 0x7F, 0x07, 0x0B, 0x13, 0x23, 0x43):
    expect(encode([1 << 31 | kind << 24 | 0x123456]).stats["overflow"] == 1, f"type 0x{kind:02x} gives no pulse")
tagged = packet_words(Config(width_mb=4, height_mb=1, budget_words=256))
tagged[1:] = [word | FILL for word in tagged[1:]]
cfg = parse_packet(tagged[1:36])
taken = encode(tagged + [1 << 31 | TYPE_FRAME << 24] + picture)
expect(cfg is not None and cfg.width_mb == 4 and taken.stats["frame_done"] == 1 and taken.stats["overflow"] == 0,
       "a packet whose payload words carry the fill type is not taken")
print("fill words dropped without a pulse, other unknown types pulse once, fill-tagged payload taken")

# other lane counts decode to what they committed
for lanes in (2, 3):
    for name in names:
        encoder = encode(read_hex(CASES / f"{name}.in.hex"), lanes=lanes)
        for problem in stream_problems(encoder, encoder.output):
            failures.append(f"{name} with {lanes} lanes: {problem}")
    print(f"{lanes} lanes: every case decodes to its committed levels")

# Imported here rather than at the top, so that the fill word's model patch still applies without an offset.
import subprocess

# worst 1080p frames: the 50 Hz figures stay, the credit at 60 Hz fits and the reset credit does not
WORST_FRAME = pathlib.Path(__file__).resolve().parent / "worst_frame.py"
WORST_AT_50HZ = 2373680
CREDIT_AT_60HZ = 28000
RESET_CREDIT = 105200


def worst_frame(*arguments):
    return subprocess.run([sys.executable, str(WORST_FRAME), *arguments], capture_output=True, text=True)


run = worst_frame()
expect(run.returncode == 0 and f"worst pattern {WORST_AT_50HZ} cycles" in run.stdout,
       "worst frame at 50 Hz: script failed or its worst pattern moved")
for credit, code in ((CREDIT_AT_60HZ, 0), (RESET_CREDIT, 1)):
    run = worst_frame("--grade", "148", "--check-credit", str(credit))
    expect(run.returncode == code, f"60 Hz check at credit {credit}: exit {run.returncode}, expected {code}")
    print(f"60 Hz check at credit {credit}: exit {run.returncode}")
expect("texture in the last 204 slices does not fit" in run.stdout,
       "60 Hz check at the reset credit: the frame that spends its credit late fits")

for failure in failures:
    print("FAIL", failure)
print("model self-test", "FAILED" if failures else "passed")
sys.exit(1 if failures else 0)
