=============
Release 1.5
=============

.. ----------------------------------------------------------------------
.. release-1.5.rst   record of the release runs of venc, one layout
.. ----------------------------------------------------------------------

1 Fault in the output FIFO
==========================

With two closed slices waiting and the link stalled, a ``core_rst_n`` sent
the second slice, which had not started at the port, at its full length
with its code words cut to zeros. The read side of ``venc_out_fifo`` reads
the next slice's header as soon as the skid buffer has room, so one or two
words of the slice on the port can still wait in the output register and
the skid buffer when that header is read. The read side set ``zero_fill``
for any phase but ``IDLE`` when it saw ``tx_flush``, and the header in the
flight register or the skid buffer was then offered once ``out_ready``
rose. The interface specification (section 6.5) flushes every closed slice
that has not started, and a slice starts when its header is offered.

The mend (``e1fd303``) marks each word in the flight register and the skid
buffer that is a header. When ``tx_flush`` finds a marked header there, the
header and the words behind it are dropped, the sequencer returns to
``IDLE`` without zero fill, and only the slice whose header has reached the
output register is completed with zero words. The module is shared by the
release and the grade.

The testbench gained two sets of scenarios in the ``reset_core`` run
(checks document, section 8). The table below gives their verdicts on the
output FIFO before and after the mend, from the bench built by the sign-off
command (``signoff run signoff/venc.toml --only lock,design,bench``) and the
scenarios played alone.

=======================  ==================================  ===========  ===========
Scenario                 Slice 1's header when the flush     Before       After
                         begins
=======================  ==================================  ===========  ===========
``reset_stall_1``        in the skid buffer                  fail         pass
``reset_stall_2``        in the skid buffer                  fail         pass
``reset_stall_3``        not read                            pass         pass
``reset_sweep_stop_0``   not read                            pass         pass
``reset_sweep_stop_1``   in the flight register              fail         pass
``reset_sweep_stop_2``   in the skid buffer                  fail         pass
``reset_sweep_run_1``    in the flight register              pass         pass
``reset_sweep_run_2``    offered, completed with zeros       pass         pass
=======================  ==================================  ===========  ===========

Before the mend the bench stopped the ``reset_core`` run at its first
failing scenario::

    fail run/test=reset_core: BENCH FAIL 350608.6 ns: slice 1: header 0x000600de
      offered after the core_clk reset, where closed slices that had not started
      must be flushed

and ``+test=reset_sweep`` alone gave::

    BENCH FAIL 130487.6 ns: slice 1: header 0x000600de offered after the core_clk
      reset, where closed slices that had not started must be flushed
    bench: sweep offset 1, sink stopped before slice 0's last word: the flush began
      with slice 1's header in flight, slice 1 completed with zero words from word 1

With the mend all twelve runs pass, and the mutant check of the sign-off
command catches 27 of 30 mutants, the same three survivors as before, each
with its proof (``runs/mutants.rst``). Line coverage is 99.35% and branch
coverage 98.60%; the new branches of the mend are all covered.

The case names of the placed resets rest on the reset handshake's timing,
which the bench checks at the ports only where slice 1 is sent. With the
link running, the old FIFO's output at ``reset_sweep_run_1`` cannot be
told from a flush one edge later within the 88 ns bound, so only the
stopped-link scenarios detect the fault. In the stall scenarios the last
words of slice 0 are zero padding, so the bench checks that slice 0 ends at
its full length, and not which of its words were code words.

2 Run rel12
===========

Release 1.5 is one layout: the fill word is part of the block's own RTL,
model, testbench and cases (``fad1158``), with the output FIFO's mend of
section 1. The layout is placed and routed afresh, so every mask differs
from release 1.4. Run rel12 is one ``make release-signoff RECORD=1`` from
a clean clone of ``ee0932e`` with empty build and home folders, at 8
threads and beside the grade's runs. The make started at 01:38 UTC on
2026-12-23 and ended with exit code 0 after 1 h 26 min 29 s (largest
resident set 6.3 GB). The table below gives its parts, timed from the dates
of the files that each wrote.

=============================================================  ============
Part of the make                                               Time
=============================================================  ============
flow, synthesis to GDS                                         55 min
sign-off (``signoff/venc.toml``)                               12 min
views, their load check and the own checks                     19 min
=============================================================  ============

A build of the same commit's RTL and flow in the development folder gave
the same sign-off figures (setup +0.189 ns, hold +0.0755 ns, 51.43 mW) and
failed only ``record``, because the committed figures were still release
1.4's. ``--record`` then wrote the figures of rel12 to ``runs/signoff.csv``,
which is committed with them.

3 Sign-off of rel12
===================

``signoff run signoff/venc.toml`` gave **SIGNOFF PASS** with 29 checks
passed; ``lock`` was not applicable in the clone, which has no locked
copy beside it, and ``record`` wrote the figures. With a copy of the locked
limits placed beside the clone, ``signoff run signoff/venc.toml --release``
on the same build then gave SIGNOFF PASS with 31 checks, ``lock`` and
``record`` (17 of 17 figures against the written ``runs/signoff.csv``)
included. The table below gives the
main figures against the changed layout of release 1.4 (run rel9), the one
handed off.

==================================  ====================  ====================
Figure                              Release 1.4 (rel9)    Release 1.5 (rel12)
==================================  ====================  ====================
synthesized cells                   42,932                43,029
cells, buffers and ties aside       35,696                35,764
setup, func, slow                   +0.463 ns             +0.189 ns
hold, worst                         +0.080 ns             +0.076 ns
setup, shift and capture, slow      +26.845 ns            +27.217 ns
power, workload run                 51.57 mW              51.43 mW
static IR drop, VDD / VSS           0.19%                 0.119% / 0.330%
wire length                         2,729,050 um          2,759,970 um
die                                 2,075.52 x 1,383.48   same
==================================  ====================  ====================

The worst func setup path runs from ``u_in_fifo.head_data_q[30]``, and the
worst hold path ends in the rate controller's read address at the fast
corner. The worst path of each mode, corner and check is in
``runs/release-1.5/worst_paths.txt``. The flow's own extraction read
+0.558 ns after routing against sign-off's +0.189 ns, because sign-off
scales the capacitance by 1.12 at the slow corner and the release's routed
ECO reads the nominal extraction (the grade's reads the scaled one).

4 Views and own checks of rel12
===============================

Every views load check passed (``runs/release-1.5/views_check.txt``). The
own checks gave the results in the table below, and their reports are in
``runs/release-1.5/``.

======================  =============================================================
Check                   Result
======================  =============================================================
floorplan               every item passed; 53.0% at the floorplan, 91 spare
                        clusters, reach 186.9 um, spread 199.1 um, spare flops on
                        ``core_clk`` 87, ``mem_clk`` 1, ``tx_clk`` 3
scan shift              10 chains of 10,148 scan flops shift 4,972 cycles
four-state reset        passed
clock trees             ``core_clk`` skew 0.442 ns, insertion 2.660 ns; ``mem_clk``
                        0.165 / 1.219 ns; ``tx_clk`` 0.215 / 1.242 ns; ``scan_clk``
                        0.442 / 2.675 ns
hold cells              1,543 cells, 2.198% of standard-cell area (limit 8%)
power report            idle 12.01% of full load (limit 15%)
grid electromigration   worst ratio 0.171
======================  =============================================================

5 Not run or not compared
=========================

``make drc-extra`` then ran the ``drc`` check alone with the kit's extra
rules on rel12's GDS in the same clone, and it passed after 2,037 s (SIGNOFF
PARTIAL, as that run leaves every other check out). No GDS of rel12 was compared with a second build. The flow's later commits
add a clock-tree trim margin that the release leaves at 0 and a grade
setting, and the release was not rebuilt as a whole at those commits.
