#!/usr/bin/env python3
# ----------------------------------------------------------------------
# worst_frame.py   pipeline cycles of a 1080p frame, worst patterns
# ----------------------------------------------------------------------

from venc_model import (FALLBACK_BITS, FALLBACK_PASS, FULL_PASS, Config, earn, lane_fits, reencode_lane,
                        starts_in_fallback)

WIDTH_MB = 120
HEIGHT_MB = 68
FRAME_CYCLES = 2376000
LANES = 2

# Synthetic macroblocks, priced by lane: a plain one takes a quarter of the slice at every lane,
# a textured one misses at every lane, and a marginal one misses at lane 0 by one bit and fits at lane 1.
PLAIN, TEXTURE, MARGINAL = "plain", "texture", "marginal"


def lane_lengths(kind, room, coded, reserve):
    quarter = room // 4
    if kind == PLAIN:
        return [quarter] * LANES
    if kind == TEXTURE:
        return [room + 1] * LANES
    return [room - coded - reserve + 1] + [min(quarter, room - coded - reserve)] * (LANES - 1)


def frame_cycles(budget, pattern, cfg=Config()):
    room = 32 * (budget - 1)
    credit = cfg.credit
    cycles = reencodes = fallbacks = 0
    count = WIDTH_MB * HEIGHT_MB

    for first in range(0, count, 4):
        coded = 0
        for j in range(4):
            kind = pattern(first + j)
            reserve = FALLBACK_BITS * (3 - j)
            if starts_in_fallback(room, coded, reserve):
                cycles += FALLBACK_PASS
                fallbacks += 1
                coded += FALLBACK_BITS
                continue

            cycles += FULL_PASS
            lengths = lane_lengths(kind, room, coded, reserve)
            fits = [lane_fits(room, coded, reserve, length, 0) for length in lengths]
            if fits[0]:
                coded += lengths[0]
                credit = earn(credit)
                continue

            lane = reencode_lane(fits, credit)
            if lane is not None:
                credit = earn(credit - FULL_PASS)
                cycles += FULL_PASS
                reencodes += 1
                coded += lengths[lane]
            else:
                cycles += FALLBACK_PASS
                fallbacks += 1
                coded += FALLBACK_BITS
    return cycles, reencodes, fallbacks


PATTERNS = (
    (12, "texture in every macroblock", lambda n: TEXTURE),
    (12, "texture in every fourth macroblock", lambda n: TEXTURE if n % 4 == 0 else PLAIN),
    (256, "texture in every macroblock", lambda n: TEXTURE),
    (256, "texture in every fourth macroblock", lambda n: TEXTURE if n % 4 == 0 else PLAIN),
    (256, "marginal in every fourth macroblock", lambda n: MARGINAL if n % 4 == 0 else PLAIN),
    (256, "marginal in every tenth macroblock", lambda n: MARGINAL if n % 10 == 0 else PLAIN),
    (256, "marginal in every macroblock", lambda n: MARGINAL),
    (256, "plain in every macroblock", lambda n: PLAIN),
)


def main():
    count = WIDTH_MB * HEIGHT_MB
    credit = Config().credit
    print(f"{WIDTH_MB} x {HEIGHT_MB} macroblocks, {LANES} lanes, reset credit {credit}, frame {FRAME_CYCLES} cycles")
    print("Lane lengths are synthetic figures fed to the model's decision rules, not coded pixels.")
    print("texture misses at every lane, marginal misses at lane 0 by one bit and fits at lane 1.")
    print()
    print(f"{'budget':>6}  {'pattern':36s} {'cycles':>9}  {'of frame':>8}  {'full re-encodes':>15}  {'fallbacks':>9}")
    worst = 0
    for budget, name, pattern in PATTERNS:
        cycles, reencodes, fallbacks = frame_cycles(budget, pattern)
        worst = max(worst, cycles)
        print(f"{budget:6d}  {name:36s} {cycles:9d}  {100 * cycles / FRAME_CYCLES:7.2f}%  {reencodes:15d}  {fallbacks:9d}")
    bound = (FULL_PASS + FALLBACK_PASS) * count + credit
    print()
    print(f"bound 278 x {count} + {credit} = {bound} cycles, {FRAME_CYCLES - bound} under the frame")
    print(f"worst pattern {worst} cycles, {FRAME_CYCLES - worst} under the frame")
    if worst > bound or bound > FRAME_CYCLES:
        raise SystemExit("worst_frame: a pattern exceeds the frame")


if __name__ == "__main__":
    main()
