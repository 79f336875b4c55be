#!/usr/bin/env python3
# ----------------------------------------------------------------------
# worst_frame.py   pipeline cycles of a 1080p frame, worst patterns
# ----------------------------------------------------------------------

from venc_model import (FALLBACK_BITS, FALLBACK_PASS, FULL_PASS, Config, earn, lane_fits, reencode_step,
                        starts_in_fallback)

WIDTH_MB = 120
HEIGHT_MB = 68
FRAME_CYCLES = 2376000
LANES = 1

# Synthetic macroblocks, priced at their first step and at any coarser step: a plain one takes a quarter
# of the slice at every step, a textured one misses at every step, and a marginal one misses its first
# step by one bit and fits at the coarser step. The first step is q_start, which lies below q_max, so a
# re-encode step always exists.
PLAIN, TEXTURE, MARGINAL = "plain", "texture", "marginal"


def step_lengths(kind, room, coded, reserve):
    quarter = room // 4
    if kind == PLAIN:
        return quarter, quarter
    if kind == TEXTURE:
        return room + 1, room + 1
    return room - coded - reserve + 1, min(quarter, room - coded - reserve)


def frame_cycles(budget, pattern, cfg=Config()):
    room = 32 * (budget - 1)
    credit = lowest = cfg.credit
    cycles = reencodes = missed = fallbacks = 0
    count = WIDTH_MB * HEIGHT_MB
    q = cfg.q_start
    steps = [min(q + k * cfg.stride, cfg.q_max) for k in range(LANES)]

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
            length, coarser = step_lengths(kind, room, coded, reserve)
            fits = [lane_fits(room, coded, reserve, length, 0)]
            fits += [lane_fits(room, coded, reserve, coarser, 0)] * (LANES - 1)
            if fits[0]:
                coded += length
                credit = earn(credit)
                continue

            # full re-encode, then a fallback pass if it misses too
            if reencode_step(q, steps, fits, credit, cfg) is not None:
                credit -= FULL_PASS
                lowest = min(lowest, credit)
                cycles += FULL_PASS
                reencodes += 1
                if lane_fits(room, coded, reserve, coarser, 0):
                    coded += coarser
                    credit = earn(credit)
                    continue
                missed += 1

            cycles += FALLBACK_PASS
            fallbacks += 1
            coded += FALLBACK_BITS
    return cycles, reencodes, missed, fallbacks, lowest


PATTERNS = (
    (12, "texture in every macroblock", lambda n: TEXTURE),
    (12, "texture in every fourth macroblock", lambda n: TEXTURE if n % 4 == 0 else PLAIN),
    (256, "plain in every macroblock", lambda n: PLAIN),
    (256, "marginal in every tenth macroblock", lambda n: MARGINAL if n % 10 == 0 else PLAIN),
    (256, "marginal in every fourth macroblock", lambda n: MARGINAL if n % 4 == 0 else PLAIN),
    (256, "marginal in every macroblock", lambda n: MARGINAL),
    (256, "texture in every tenth macroblock", lambda n: TEXTURE if n % 10 == 0 else PLAIN),
    (256, "texture in every fourth macroblock", lambda n: TEXTURE if n % 4 == 0 else PLAIN),
    (256, "texture in every macroblock", lambda n: TEXTURE),
    (256, "marginal and texture alternating", lambda n: MARGINAL if n % 2 == 0 else TEXTURE),
)


def main():
    count = WIDTH_MB * HEIGHT_MB
    credit = Config().credit
    print(f"{WIDTH_MB} x {HEIGHT_MB} macroblocks, {LANES} lane, reset credit {credit}, frame {FRAME_CYCLES} cycles")
    print("Lengths are synthetic figures fed to the model's decision rules, not coded pixels.")
    print("texture misses at every step, marginal misses its first step by one bit and fits the re-encode step.")
    print()
    print(f"{'budget':>6}  {'pattern':36s} {'cycles':>9}  {'of frame':>8}  {'re-encodes':>10}  {'missed':>6}"
          f"  {'fallbacks':>9}  {'lowest credit':>13}")
    worst = 0
    results = {}
    for budget, name, pattern in PATTERNS:
        cycles, reencodes, missed, fallbacks, lowest = frame_cycles(budget, pattern)
        results[budget, name] = cycles, reencodes
        worst = max(worst, cycles)
        print(f"{budget:6d}  {name:36s} {cycles:9d}  {100 * cycles / FRAME_CYCLES:7.2f}%  {reencodes:10d}  {missed:6d}"
              f"  {fallbacks:9d}  {lowest:13d}")
        if lowest < 0:
            raise SystemExit(f"worst_frame: the credit fell below zero with {name}")

    bound = (FULL_PASS + FALLBACK_PASS) * count + credit
    tenth, tenth_reencodes = results[256, "marginal in every tenth macroblock"]
    print()
    print(f"one macroblock in ten re-encoded: {tenth} cycles, {tenth_reencodes} re-encodes,"
          f" {FRAME_CYCLES - tenth} under the frame")
    print(f"bound 263 x {count} + 15 x {count} + {credit} = {bound} cycles, {FRAME_CYCLES - bound} under the frame")
    print(f"worst pattern {worst} cycles, {bound - worst} under the bound, {FRAME_CYCLES - worst} under the frame")
    if 10 * tenth_reencodes < count:
        raise SystemExit("worst_frame: the credit does not cover one re-encode in ten")
    if worst > bound or bound > FRAME_CYCLES:
        raise SystemExit("worst_frame: a pattern exceeds the bound or the bound exceeds the frame")


if __name__ == "__main__":
    main()
