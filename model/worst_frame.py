#!/usr/bin/env python3
# ----------------------------------------------------------------------
# worst_frame.py   worst 1080p frames at 50 Hz and 60 Hz
# ----------------------------------------------------------------------

import argparse
import sys
from collections import namedtuple

from venc_model import (FALLBACK_BITS, FALLBACK_PASS, FULL_PASS, MAX_CREDIT, Config, earn, lane_fits,
                        reencode_step, starts_in_fallback)

WIDTH_MB = 120
HEIGHT_MB = 68
FRAME_CYCLES = 2376000
LANES = 1

# Synthetic macroblocks, priced at their first step and at any coarser step: a plain one takes a quarter
# of the slice at every step, a textured one misses at every step, and a marginal one misses its first
# step by one bit and fits at the coarser step. The first step is q_start, which lies below q_max, and
# the step is not followed between macroblocks, so a re-encode step always exists. The step rules could
# only take re-encodes away.
PLAIN, TEXTURE, MARGINAL = "plain", "texture", "marginal"

Passes = namedtuple("Passes", "cycles reencodes missed fallbacks lowest short slices")


def step_lengths(kind, room, coded, reserve):
    quarter = room // 4
    if kind == PLAIN:
        return quarter, quarter
    if kind == TEXTURE:
        return room + 1, room + 1
    return room - coded - reserve + 1, min(quarter, room - coded - reserve)


# Pass cycles of every slice, with the words that each slice leaves in the output FIFO.
def frame_passes(budget, pattern, cfg=Config()):
    room = 32 * (budget - 1)
    credit = lowest = cfg.credit
    cycles = reencodes = missed = fallbacks = short = 0
    slices = []
    count = WIDTH_MB * HEIGHT_MB
    q = cfg.q_start
    steps = [min(q + k * cfg.stride, cfg.q_max) for k in range(LANES)]

    for first in range(0, count, 4):
        coded = 0
        before = cycles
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
            else:
                short += 1

            cycles += FALLBACK_PASS
            fallbacks += 1
            coded += FALLBACK_BITS
        slices.append((cycles - before, 1 + -(-coded // 32)))
    return Passes(cycles, reencodes, missed, fallbacks, lowest, short, slices)


def frame_cycles(budget, pattern, cfg=Config()):
    return frame_passes(budget, pattern, cfg)[:5]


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


def report_50hz():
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


# ----------------------------------------------------------------------
# 1080p60 at 148.5 MHz
# ----------------------------------------------------------------------

FRAME_60 = 2475000
SLICES = WIDTH_MB * HEIGHT_MB // 4
BANK_WORDS = 1024
FIFO_WORDS = 256
OUT_WORDS = 512
SLICE_ROOM = 256
TX_WORD = 2

# A bank of 1,024 beats at 7.5 ns takes 1,140.5 cycles of 6.734 ns. The input is taken as 1,024 beats
# in 1,141 cycles, which is 1,020 cycles slower over a frame and matches the 2,327,640 input cycles of
# the frame at full rate.
FILL_CYCLES = 1141
BEAT_RATE = BANK_WORDS / FILL_CYCLES
INPUT_CYCLES = SLICES * FILL_CYCLES
SLACK = FRAME_60 - INPUT_CYCLES

# Latencies counted from the RTL, in core_clk cycles: a slice's last beat at the port to its bank
# reading full (input FIFO crossing and parser 7, DCT 46), the bank reading full to the first pair in
# the quantizer when it waits (swap, sequencer and a two-cycle read slot), a pop from a full input FIFO
# to the next beat taken (four mem_clk cycles), and a slice close to the link starting it.
FILL_LATENCY = 53
RESTART = 7
RESUME = 5
CLOSE_CROSSING = 6

# The credit at 60 Hz must let every pattern fit with 5% of the slack to spare, for what the walk
# leaves out.
MARGIN = SLACK // 20
CREDIT_AT_60HZ = 28000

Timing = namedtuple("Timing", "frame held waited link_waits")


def link_room(slice_index, words, sends):
    # earliest time at which the unread words of the earlier slices leave room for a whole slice
    total = 0
    for k in range(slice_index - 1, -1, -1):
        total += words[k]
        if total > OUT_WORDS - SLICE_ROOM:
            return sends[k] + TX_WORD * (total - (OUT_WORDS - SLICE_ROOM))
    return 0.0


# Continuous-time walk over the slices of one frame. Each bank fill is whole-slice: the DCT takes a beat
# a cycle from the input FIFO while its bank is free, and the FIFO refills at the input rate until it
# holds 256 words, when in_ready falls. The DCT's own storage of about two blocks is left out, so the
# input stops as soon as no bank is free.
def frame_time(slices, budget):
    level = 0.0
    taken = []
    closes = []
    sends = []
    words = [w for _, w in slices]
    held = waited = 0.0
    link_waits = 0
    end = 0.0

    for s, (cycles, _) in enumerate(slices):
        # bank for the DCT: the other bank is full and the quantizer has released the older slice
        last = taken[-1] if s else 0.0
        free = last if s < 2 else max(last, closes[s - 2])
        level += BEAT_RATE * (free - last)
        if level > FIFO_WORDS:
            held += (level - FIFO_WORDS) / BEAT_RATE + RESUME
            level = FIFO_WORDS - BEAT_RATE * RESUME

        # bank fill: a beat a cycle while the FIFO holds words, the input rate once it is empty
        drain = level / (1 - BEAT_RATE)
        if drain >= BANK_WORDS:
            fill = BANK_WORDS
            level -= (1 - BEAT_RATE) * BANK_WORDS
        else:
            fill = drain + (BANK_WORDS - drain) / BEAT_RATE
            level = 0.0
        taken.append(free + fill)

        # slice start: the next slice's first word is read at loop cycle 5 of the last pass only if its
        # bank is full and the output FIFO has room by then, otherwise the quantizer restarts
        ready = taken[-1] + FILL_LATENCY
        room = link_room(s, words, sends)
        if s and max(ready, room) <= end - 3:
            start = end
        else:
            start = max(ready, room, end - 1 if s else 0.0) + RESTART
            if s:
                waited += start - end
        if room > max(ready, end - 3):
            link_waits += 1
        end = start + cycles
        closes.append(end - 1)
        sends.append(max(end - 1 + CLOSE_CROSSING, sends[-1] + TX_WORD * budget if sends else 0.0))
    return Timing(end, held, waited, link_waits)


# Credit spent late: plain slices earn 15 a macroblock, and the last slices spend it in full re-encodes.
# The count of late slices that the credit pays for in full is priced with two neighbours on each side
# and the longest frame is kept, because a last slice paid in part can still lengthen the frame.
def late_pattern(kind, every, late):
    def pattern(n):
        if n < 4 * (SLICES - late) or n % every:
            return PLAIN
        return kind
    return pattern


def late_count(kind, every, cfg):
    # first guess from the credit a late slice spends against the 60 that a plain slice earns
    cost = FULL_PASS if kind == TEXTURE else FULL_PASS - 15
    late = (cfg.credit + 60 * SLICES) // ((4 // every) * cost + 60)
    while late > 0 and frame_passes(256, late_pattern(kind, every, late), cfg).short:
        late -= 1
    while late < SLICES and not frame_passes(256, late_pattern(kind, every, late + 1), cfg).short:
        late += 1
    return late


LATE = (
    ("texture in the last {} slices", TEXTURE, 1),
    ("marginal in the last {} slices", MARGINAL, 1),
    ("texture in every fourth, last {} slices", TEXTURE, 4),
)

# the frame of the review: 1,836 plain slices, then texture in every macroblock of the last 204
REVIEW_LATE = 204

Result = namedtuple("Result", "name budget passes timing")


def priced(name, budget, pattern, cfg):
    passes = frame_passes(budget, pattern, cfg)
    return Result(name, budget, passes, frame_time(passes.slices, budget))


def run_grade(credit):
    cfg = Config(credit=credit)
    results = [priced(name, budget, pattern, cfg) for budget, name, pattern in PATTERNS]
    results.append(priced(LATE[0][0].format(REVIEW_LATE), 256, late_pattern(TEXTURE, 1, REVIEW_LATE), cfg))
    for name, kind, every in LATE:
        paid = late_count(kind, every, cfg)
        window = range(max(paid - 2, 1), min(paid + 2, SLICES) + 1)
        candidates = [priced(name.format(late), 256, late_pattern(kind, every, late), cfg) for late in window]
        results.append(max(candidates, key=lambda r: r.timing.frame))
    return results


def fits(timing, spare=0):
    return timing.frame <= FRAME_60 - spare and timing.held <= SLACK - spare


def print_results(credit, results):
    print(f"credit {credit}")
    print(f"{'budget':>6}  {'pattern':40s} {'passes':>9}  {'frame':>9}  {'hold-off':>8}  {'waits':>7}"
          f"  {'re-encodes':>10}  {'missed':>6}  verdict")
    for r in results:
        verdict = "fits" if fits(r.timing) else "FAILS"
        print(f"{r.budget:6d}  {r.name:40s} {r.passes.cycles:9d}  {r.timing.frame:9.0f}  {r.timing.held:8.0f}"
              f"  {r.timing.waited:7.0f}  {r.passes.reencodes:10d}  {r.passes.missed:6d}  {verdict}")
    worst = max(results, key=lambda r: r.timing.frame)
    print(f"worst: {worst.name}, {worst.timing.frame:.0f} cycles ({FRAME_60 - worst.timing.frame:+.0f} to spare),"
          f" hold-off {worst.timing.held:.0f} of {SLACK}")
    print(f"slice starts delayed by the output FIFO: {sum(r.timing.link_waits for r in results)}")


def largest_credit(spare):
    def good(credit):
        return all(fits(r.timing, spare) for r in run_grade(credit))

    if not good(0):
        return None
    low, high = 0, MAX_CREDIT
    while low < high:
        middle = (low + high + 1) // 2
        if good(middle):
            low = middle
        else:
            high = middle - 1
    return low


def report_60hz():
    count = WIDTH_MB * HEIGHT_MB
    reset = Config().credit
    print(f"{WIDTH_MB} x {HEIGHT_MB} macroblocks at 60 Hz, {LANES} lane, core_clk 148.5 MHz, frame {FRAME_60} cycles")
    print(f"input {BANK_WORDS} beats in {FILL_CYCLES} cycles, {INPUT_CYCLES} cycles a frame at full rate,"
          f" {SLACK} to spare")
    print(f"input FIFO {FIFO_WORDS} words, fill latency {FILL_LATENCY}, restart {RESTART}, resume {RESUME},"
          f" out_ready high")
    print("frame: first beat to the close of the last slice. hold-off: cycles with in_ready low."
          " waits: quantizer cycles before slice starts.")
    print()
    for credit in (reset, CREDIT_AT_60HZ):
        print_results(credit, run_grade(credit))
        print()

    fitted = largest_credit(0)
    spared = largest_credit(MARGIN)
    print(f"largest credit that fits: {fitted}")
    print(f"largest credit that fits with {MARGIN} cycles to spare: {spared}")
    print(f"credit at 60 Hz {CREDIT_AT_60HZ}, {fitted - CREDIT_AT_60HZ} under the largest that fits")
    room = (CREDIT_AT_60HZ + 15 * count) // FULL_PASS
    room_50 = (reset + 15 * count) // FULL_PASS
    print(f"full re-encodes a frame at most: ({CREDIT_AT_60HZ} + 15 x {count}) / 263 = {room}"
          f" ({100 * room / count:.1f}%), at 50 Hz ({reset} + 15 x {count}) / 263 = {room_50}"
          f" ({100 * room_50 / count:.1f}%)")
    if spared is None or CREDIT_AT_60HZ > spared:
        raise SystemExit(f"worst_frame: the credit at 60 Hz, {CREDIT_AT_60HZ}, is over {spared}")


def check_credit(credit):
    results = run_grade(credit)
    print_results(credit, results)
    failed = [r for r in results if not fits(r.timing)]
    for r in failed:
        print(f"worst_frame: {r.name} does not fit the 60 Hz frame at credit {credit}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="worst 1080p frames of venc")
    parser.add_argument("--grade", type=int, choices=(118, 148), default=118,
                        help="core_clk of the grade in MHz: 118 for 1080p50, 148 for 1080p60")
    parser.add_argument("--check-credit", type=int, metavar="N",
                        help="exit 1 unless every pattern fits the 60 Hz frame at credit N")
    args = parser.parse_args()

    if args.check_credit is not None:
        if args.grade != 148:
            parser.error("--check-credit needs --grade 148")
        if not 0 <= args.check_credit <= MAX_CREDIT:
            parser.error(f"credit {args.check_credit} outside 0 to {MAX_CREDIT}")
        sys.exit(check_credit(args.check_credit))
    if args.grade == 148:
        report_60hz()
    else:
        report_50hz()


if __name__ == "__main__":
    main()
