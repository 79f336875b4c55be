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
