#!/usr/bin/env python3
# ----------------------------------------------------------------------
# test_model.py   self-test of the venc reference model
# ----------------------------------------------------------------------

import math
import pathlib
import sys

from venc_decode import StreamError, decode_stream
from venc_model import (K, RECIPROCAL, STAT_NAMES, ZIGZAG, encode, parse_packet, quantize, read_hex, se_code,
                        stat_values, transform_block)

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
failures = []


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
expect(len(names) == 9, f"{len(names)} cases found in {CASES}")
encoders = {}
for name in names:
    words = read_hex(CASES / f"{name}.in.hex")
    expected = read_hex(CASES / f"{name}.out.hex")
    encoder = encode(words, lanes=2)
    encoders[name] = encoder
    expect(encoder.output == expected, f"{name}: model output differs from {name}.out.hex")
    expect(stat_values(encoder) == read_hex(CASES / f"{name}.stat.hex", counted=False), f"{name}: status counts differ")
    for problem in stream_problems(encoder, expected):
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

# other lane counts decode to what they committed
for lanes in (1, 3):
    for name in names:
        encoder = encode(read_hex(CASES / f"{name}.in.hex"), lanes=lanes)
        for problem in stream_problems(encoder, encoder.output):
            failures.append(f"{name} with {lanes} lanes: {problem}")
    print(f"{lanes} lanes: every case decodes to its committed levels")

for failure in failures:
    print("FAIL", failure)
print("model self-test", "FAILED" if failures else "passed")
sys.exit(1 if failures else 0)
