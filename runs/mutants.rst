==========================
Mutant runs of the bench
==========================

.. ----------------------------------------------------------------------
.. mutants.rst   mutant run record of the venc testbench
.. ----------------------------------------------------------------------

1 Runs
======

``signoff run signoff/venc.toml --only mutants`` draws 30 mutants over all
modules and 20 more in control logic, and runs the twelve bench runs on each.
The table below gives the two runs on the RTL of commit ``2aa259a``, before
and after new case content.

==========================  ===============  ===============  ======
Draw                        Before           After            Bar
==========================  ===============  ===============  ======
All modules                 24 of 30         26 of 30         26
Control logic               19 of 20         20 of 20         14
==========================  ===============  ===============  ======

2 Survivors and what caught them
================================

Three survivors were reachable and are now caught, as the table below shows.

====================================================================  ==========================
Mutant                                                                Caught by
====================================================================  ==========================
``venc_rate``: ``q_max[2]`` inverted in ``q_fallback_sum > q_max``    ``test=min_budget``
``venc_parse``: ``staged[1057]`` (``q_min`` bit 3) stuck at 0         ``test=min_budget``
``venc_rate``: ``cfg_take`` inverted as the stride update enable      ``test=config_midframe``
====================================================================  ==========================

The ``min_budget`` case now holds a frame at ``q_min`` 8 and ``q_max`` 12,
where the steps of textured macroblocks plus the stride land just under
``q_max``. The ``q_min`` bit mutant clears the staged bit only in a clocked
parser cycle that pops no payload word. The parser's clock gate stops while
the input FIFO is empty, so the bench pauses for 1,000 ``mem_clk`` cycles
inside that packet after the back end has taken the previous frame copy.
``config_midframe`` now changes the stride in every frame.

3 Survivors left
================

Four survivors remain, none reachable by a functional test, as the table
below gives.

===============================================  ==================================================
Mutant                                           Reason
===============================================  ==================================================
``venc_dct``: ``col_slice_last`` not reset       loaded on the edge that raises ``col_active``, so
                                                 a stale value is overwritten before any use
``venc_rate``: ``tail[2]`` stuck at 0 in the     the compare then matches 9 or 13, and the tail
decide compare                                   counter returns to 0 after 10
``venc_clock_mux``: ``scan_clk`` stuck at 0      selected only with ``scan_mode`` high, which
                                                 every functional run holds low
``venc_sram_1p``: read enable during a write     only changes the macro's read data during a
                                                 write, which no later read uses
===============================================  ==================================================

The all-modules draw meets its bar with no margin. An RTL change can move
the draw, so the mutant run is part of every CI run.

4 Draw at the frozen RTL
========================

The sign-off runs of release 1.0, release 1.1 (rel-b) and release 1.2 (rel-c, and its
``--release`` run) drew the same mutants on the RTL frozen at ``44a82ad``:
26 of 30 killed in all modules (bar 26) and 19 of 20 in control logic (bar
14). The four survivors of section 3 survive again, with the same reasons.
One control-logic survivor is new to this draw:

===============================================  ==================================================
Mutant                                           Reason
===============================================  ==================================================
``venc_dct``: ``copy_pending`` stuck at 1 as     ``col_slice_first`` then also loads at a pass end
the load condition of ``col_slice_first``        with no block waiting, when ``col_active`` falls;
(survivor 91)                                    every pipeline entry made while ``col_active`` is
                                                 low is invalid, the slice buffer samples the flag
                                                 only with a valid last word, and the next pass
                                                 reloads it from ``copy_slice_first`` as before
===============================================  ==================================================

The reason above comes from reading the RTL (``venc_dct`` column schedule,
pipeline flags and slice-buffer write stage), not from a proof. A Yosys
equivalence run of the module against the mutant (``equiv_simple`` and
``equiv_induct``) proved every register but ``col_slice_first`` itself,
which does differ while the column side is idle; the unqualified
``sb_wr_slice_first`` output can then differ too, so a proof needs the
slice buffer's sampling condition and was not made.

5 Survivors of release 1.2
==========================

Each survivor of section 4 now has a better test or a proof, with the
design and the draw unchanged. The table below gives the outcome of each.
The proofs run in ``make formal`` (1 min 52 s, part of CI), which fails on
any proof that fails, times out or stays undecided.

========  ==============================================  ==============================================
Survivor  Outcome                                         Draw
========  ==============================================  ==============================================
6         killed by ``test=capture``, which runs the      caught (27 of 30 in all modules)
          block on ``scan_clk`` alone and fails at its
          watchdog when ``scan_clk`` is stuck at the
          ``tx_clk`` multiplexer
0         proven: no output of ``venc_dct`` changes       survives, as the draw does not take a proof
                                                          over a unit
20        proven: no output of ``venc_rate`` changes      survives, as above
91        proven: no output of ``venc_dct`` changes       survives, as above
13        proven in part: ``rd_data1`` of the slice       survives, and is not equivalent in every cycle
          buffer differs, but never two cycles after a
          port-1 read, the only cycle that the
          quantizer takes it
========  ==============================================  ==============================================

For survivors 0, 20 and 91 a script writes each mutant as an edit of a
copy of the RTL under ``build/formal``. A miter holds the unit and its
mutant on the same inputs, from one arbitrary power-up state and a reset,
and SBY proves it by k-induction (smtbmc with Yices). The registers that
feed ``sb_wr_data`` are proven instead by a Yosys equivalence run, which
shares every signal of the two copies except the mutated flag, its
pipeline flags and its output. No proof needs an assumption about a
neighbouring unit. The table below gives the invariant that each proof adds
to the equal registers and outputs.

========  =====================================================  =======  =====
Survivor  Invariant                                              Result   Time
========  =====================================================  =======  =====
0         ``col_slice_last`` differs only with ``col_active``    proven   49 s
          low and ``pipe_valid`` at 0
20        ``tail`` never exceeds 10                              proven   3 s
91        ``col_slice_first`` differs only with the column       proven   48 s
          side empty, and equals ``copy_slice_first`` whenever
          the column side is busy with no copy pending
========  =====================================================  =======  =====

Survivor 91 therefore never reaches ``sb_wr_slice_first``, and the slice
buffer's sampling condition named in section 4 is not needed. The mutant
of survivor 0 written for the proof holds its flop during reset, while the
draw's mutant loads its functional input; during reset ``copy_pending`` and
``frame_open`` read 0, so that input equals the flop's own value, which was
reasoned and not proven.

Survivor 13 is a miter of two ``venc_slice_buf`` copies with free inputs,
from reset and one power-up state. Each macro is a model of the kit's
output register (a write with ``A_REN`` high loads the written word, one
with ``A_REN`` low keeps the last word read), and a read returns a free
word shared by both copies. k-induction at depth 6 proves every output
equal in every cycle except ``rd_data1``, which is equal two cycles after
``rd_en[1]``, also with the written-through word unknown. A PDR proof on
``venc_rate`` with free inputs shows that port-1 words are taken only then.
``rd_data1`` itself does differ after a bank swap with no read of macro 3,
which a simulation with the kit's model showed, so the proof is not an
equivalence and the survivor stays. The wrapper's assertion that its read
data holds through a write fires in a bench run of a copy with the fault,
but the mutant check removes assertions before it simulates.

Each harness was seen to fail on a bad input: survivor 0 with the reset of
``pipe_slice_last`` also removed, survivor 91 without its idle exception,
survivor 20 with the compare cut to three bits (a trace from reset at step
20), the equivalence run with a changed rounding constant, and survivor 13
with ``A_REN`` stuck at 0. The base case of the k-induction proofs of
survivors 0, 20 and 91 is one cycle deep, so their bad-input failures were
failed induction steps, except that of survivor 20. The proofs are made on
the RTL with one trial lane and do not cover the scan chains.

6 Draw on the fill word copy
============================

The sign-off of the fill word change (run rel8, configuration
``signoff/venc_fill_word.toml``) draws its mutants from the patched copy of
the RTL with the base's bars. The draw holds the same mutants as the base's
(51 rows, the paths aside), and the same four survive (0, 13, 20 and 91),
so the proofs of section 5 apply to them unchanged. ``mutants`` passed with
90% of all mutants and 95% of the control mutants killed. The new runs
``test=fill`` and ``test=fill_reset`` are now the first to catch mutants
15, 21, 26, 90 and 101. No mutant of the changed overflow term is in the
draw. A compare bit of the fill type held at 0 by hand, outside the draw,
fails ``test=fill`` (no pulse for a dropped word of another type).

7 Draw on the 148.5 MHz grade
=============================

The grade's sign-off (configuration ``signoff/venc_148.toml``, run g148-1)
draws its mutants from the grade's RTL: the four whole-file variants of
``venc_148/rtl/`` and the fill word copy's other modules. ``mutants``
passed with 27 of 30 mutants killed in all modules (90%, bar 85%) and 20 of
20 in control logic (100%, bar 70%, 2 more proven equivalent by the check
itself). Three survive. Each has a proof on the grade's RTL in
``make formal``, and the draw keeps all three, as it takes no proof over a
unit. The table below gives the outcome of each.

========  ==================================================  ================================================
Survivor  Mutant                                              Outcome
========  ==================================================  ================================================
0         ``u_dct.col_slice_last`` never reset                proven by the proofs of section 5, since
                                                              ``venc_dct`` is unchanged in the grade
13        ``A_REN`` of slice macro 3 held high, so a write    proven: no port of the grade's slice buffer
          also drives the written word onto ``A_DOUT``        changes
20        ``tail[2]`` held at 0 in ``tail == TAIL_DECIDE``    proven: no output or register of the grade's
          of ``venc_rate``, so the compare also matches at    ``venc_rate`` changes
          a tail of 14
========  ==================================================  ================================================

In the grade each macro's read data enters a capture register two cycles
after the read, and no macro is written in the read cycle or the cycle
between, so a word written through to ``A_DOUT`` of macro 3 is never
captured. A miter of the grade's slice buffer and its mutant
(``formal/venc_148_survivor13``), driven by the grade's rate controller with
every other input and every later reset free, proves by k-induction at
depth 8 that ``rd_data0``, ``rd_data1``, the bank flags and every register
are equal in every cycle, also with the written-through word left unknown.
Unlike survivor 13 of the released RTL, the mutant is therefore equivalent
at the slice buffer's ports, not only in the cycles that the quantizer
takes. The proof fails, as it must, with ``A_REN`` of macro 3 held low and
on a slice buffer that writes into the bank being read, in both cases on
``rd_data1`` at step 6.

The grade's tail count runs from 1 to 11 and then returns to 0, so it never
reaches 14. A miter of the grade's ``venc_rate`` and survivor 20
(``formal/venc_148_survivor20``), on the same free inputs from one power-up
state and a reset, proves every output and register equal by k-induction
at depth 2, with the added invariant that ``tail`` never exceeds 11. The
harness fails on a mutant with ``tail[0]`` held at 0 instead, whose compare
also matches at a tail of 11: the trace from reset differs on ``dec_valid``
and ``pass_load`` at step 22. Both proofs take about 10 s each, and run on
one trial lane and one ungated clock without the scan chains.

8 Draw on release 1.5
=====================

Release 1.5 carries the fill word and the output FIFO's mend in the
block's own RTL, so the sign-off command draws from that RTL
(``signoff run signoff/venc.toml --only lock,design,bench,coverage,mutants``
at ``8eccbc5``, with the bench's stall and placed-reset scenarios).
``mutants`` passed with 27 of 30 mutants caught over all modules and 20 of
20 in control logic, where the command proved two more equivalent (91 and
105, both in ``venc_dct``). The survivors are 0, 13 and 20, the same
mutants as in sections 5 and 6, so the proofs of section 5 apply to them
unchanged. Four mutants fall in the output FIFO and all are caught: 3
(``close_counted`` stuck at 1) and 16 (a read address bit stuck at 1) by
``test=capture``, 28 (a bit of the skid count's next value) by
``test=backlog``, and 109 (the zero-fill condition stuck at 1) by
``test=capture``. No mutant of the header flags is in the draw.
