=============
Release 1.3
=============

.. ----------------------------------------------------------------------
.. release-1.3.rst   record of the release run of venc at 513aa42
.. ----------------------------------------------------------------------

1 Run
=====

``rel-d``, commit ``513aa42``
  A clean clone of the repository at ``513aa42`` under the work area, with
  an empty build folder and an empty home folder of its own, ran
  ``make signoff RECORD=1`` at 8 threads in one pass of 120 minutes
  (``real 120m10s``), from synthesis through the flow, the whole sign-off
  in modes ``func``, ``shift`` and ``capture``, the hand-off views and
  their load check, and every own check. The make ended with exit code 0.

Release 1.3 adds to release 1.2 the mode ``capture`` (constraints, sign-off
mode, hold repair before routing and in the routed ECO), early and late
timing models with measured clock-to-output tables, capture-mode views,
antenna figures in the LEF, the bench run ``test=capture`` and an
assertion in the single-port SRAM wrapper. The assertion left the
synthesized netlist unchanged. The RTL logic is the frozen one of
``44a82ad``. The run table gives the RTL of this run as ``895d031a``, the
git tree of ``rtl/`` at ``513aa42``.

The commits after ``513aa42`` add the formal proofs of the mutant
survivors, their make target and CI step, records and documents, and no
input of a flow stage: with the clone moved to ``ad0ec52``, ``make
drc-extra`` on rel-d's build folder reran no stage before its sign-off
run, since every stage's content hash was unchanged.

2 Sign-off
==========

.. code-block:: text

   signoff 1.6d: venc (block, ihp-sg13g2); logs in /var/cache/venc-rel6-build/signoff/venc
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  bench        16 of 16 items passed, 16 s
   PASS  placement    3 of 3 items passed, 22 s
   PASS  structure    6 of 6 items passed, 32 s
   PASS  antenna      1 of 1 items passed, 46 s
   PASS  grid         7 of 7 items passed, 61 s
   PASS  equiv        6 of 6 items passed, 97 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 5 more
   PASS  crossings    9 of 9 items passed, 104 s
           note: crossings inside RM_IHPSG13_2P_256x32_c2_bm_bist, which takes unrelated clocks, are not seen
           note: crossings inside RM_IHPSG13_2P_512x32_c2_bm_bist, which takes unrelated clocks, are not seen
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: static/core_rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  coverage     3 of 3 items passed, 113 s
           note: 37 points in constant functions, or in code that constants switch off, are not counted
   PASS  macros       15 of 15 items passed, 118 s
   PASS  parasitics   3 of 3 items passed, 124 s
   PASS  electrical   28 of 28 items passed, 126 s
   PASS  corners      15 of 15 items passed, 134 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  slack        51 of 51 items passed, 140 s
   PASS  mutants      2 of 2 items passed, 214 s
           note: survivor 0 (all): rtl/venc_dct.sv:530: u_dct.col_slice_last is never reset
           note: survivor 13 (all): rtl/venc_sram_1p.sv:29: u_slice_buf.g_macro[3].u_sram.write stuck at 0 in '~write', in the logic of u_slice_buf.g_macro[3].u_sram.read_data
           note: survivor 20 (all): rtl/venc_rate.sv:265: u_rate.tail[2] stuck at 0 in 'tail == TAIL_DECIDE', in the logic of u_rate.decide (Yosys's $eq, pin A, bit 2 of 4)
           note: survivor 91 (control): rtl/venc_dct.sv:545: u_dct.copy_pending stuck at 1 as the condition of 'if (copy_pending) begin', in the logic of u_dct.col_slice_first
   PASS  constrained  26 of 26 items passed, 218 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, mem_rst_n, tx_rst_n
   PASS  clocks       21 of 21 items passed, 218 s
   PASS  exceptions   3 of 3 items passed, 218 s
   PASS  sdc          35 of 35 items passed, 218 s
   PASS  gatesim      20 of 20 items passed, 222 s
   PASS  power        6 of 6 items passed, 280 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  routing      6 of 6 items passed, 400 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
   PASS  ir           2 of 2 items passed, 430 s
           note: static, with ideal supplies: VSS over its 18 pin shapes on TopMetal2; VDD over its 18 pin shapes on TopMetal2
   PASS  rtl          7 of 7 items passed, 550 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 5 more
           note: not a full proof: 61 of 31579 compare points rest on 20000 random cycles (u_dct.col2_odd[0][11], u_dct.col2_odd[0][12], u_dct.col2_odd[0][13] and 58 more)
   PASS  lvs          12 of 12 items passed, 667 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 724 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 94 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_mb_cycles=263 synth_cells=42876 die_area_um2=2.8714e+06 core_area_um2=2.8085e+06 cell_area_um2=1.1174e+06 wire_length_um=2.6535e+06 power_mw=50.147 period_ns=8.417 setup_slack_ns=0.39876 hold_slack_ns=0.083172 timed_endpoints=66998 exceptions=19 excepted_endpoints=110 max_delays_ns=7.5 die_aspect=1.5002
   SIGNOFF PASS venc: 30 passed; not applicable: frozen, rebuilt, levels, record

``record`` is not applicable because this run wrote ``runs/signoff.csv``
(``RECORD=1``); the file committed with this record is that output. The
three modes are timed at the slow, typical and fast corners, and ``slack``
passes its 51 items (17 a mode). The worst path of each mode, corner and
check is in ``release-1.3/worst_paths.txt``, written from the sign-off
timing reports by ``scripts/path_excerpt.py``. The table below gives the
least slack of each mode.

=======  ===================  ===================  ====================================================
Mode     Setup, slow          Hold, fast           Worst hold path
=======  ===================  ===================  ====================================================
func     +0.399 ns            +0.083 ns            ``u_pack.of_wr_data[30]`` to the output FIFO macro
shift    +26.909 ns           +0.083 ns            the same path
capture  +26.909 ns           +0.083 ns            the same path
=======  ===================  ===================  ====================================================

In ``capture`` every path of the block is timed on ``scan_clk``, those
into the synchronizers' first stages included; none of them is the worst.
The pre-route capture passes inserted 0 (slow) and 2 (fast) hold cells at
a margin of 0.10 ns, and the routed capture ECO found no path to repair
(0 cells, 0 nets rerouted). The routed func and shift ECO passes ran as in
release 1.2.

After the run, ``signoff run signoff/venc.toml --release -j 8`` with an
output folder of its own read the same build folder at ``ad0ec52``, whose
``runs/signoff.csv`` is rel-d's record: ``SIGNOFF PASS venc: 31 passed;
not applicable: frozen, rebuilt, levels``, with ``record`` passing 17 of 17
items (every figure equal to the recorded one) and exit code 0. Its notes
are those of the run above: the SRAM macros are black boxes to ``drc`` and
``lvs``, the kit's extra DRC rules and density were not run for a release
of over 10,000 cells, the extraction rules are nominal (max and min RC
scale capacitance by 1.12 and 0.88), ``rtl`` rests 61 of 31,579 compare
points on 20,000 random cycles, power leaves out glitch power, and ``ir``
is static with ideal supplies on the TopMetal2 pins. The four mutant
survivors are in the mutant record, section 5.

The configuration leaves the kit's extra DRC rules out, as a release of
over 10,000 cells does. ``make drc-extra`` ran them on rel-d's GDS at
``ad0ec52``, the ``drc`` check alone from a copy of the configuration that
switches them on, and rebuilt no stage: ``PASS  drc          3 of 3 items passed, 2124 s``, with the notes that the
SRAM macros are black boxes and density was not checked. The verdict of
such a run is ``SIGNOFF PARTIAL``, since every other check is left out.

3 Own checks
============

Each line below is the verdict line of the check in the run's log; the
reports are in ``release-1.3/``.

============================  ======================================================  =======
Check                         Figure                                                  Verdict
============================  ======================================================  =======
Views load check              LEF, LEF antenna figures, three flat hold runs, ten     pass
                              Liberty runs (early and late models), three netlists:
                              18 of 18
Floorplan                     53.0% utilization, die 2,075.52 x 1,383.48 um (1.500)   pass
Scan shift simulation         ten chains, 4,928 cycles                                pass
Four-state reset              no unknown on the control outputs, 1,372 samples        pass
Clock trees, func             core_clk 2.276 to 2.630 ns, skew 0.354 ns               pass
Clock trees, shift            scan_clk 2.291 to 2.646 ns, skew 0.354 ns               pass
Hold cells                    1,113 cells, 1.627% of standard-cell area (limit 8%)    pass
Idle power                    9.28% of full load (limit 15%)                          pass
Grid electromigration         worst ratio 0.209                                       pass
============================  ======================================================  =======

The hold cells by mode over both corners and all stages:

.. code-block:: text

   Totals by mode
                              cells     area um2  share %
   func                        1039      16966.5    1.518
   shift                         72       1175.7    0.105
   capture                        2         32.7    0.003
   

Clock trees at the slow corner with sign-off extraction and the 5% late
derate:

.. code-block:: text

   core_clk      9798       6      2.276      2.630     0.354      2.630  pass
   mem_clk         92       1      1.049      1.211     0.161      1.211  pass
   tx_clk         172       1      1.082      1.260     0.179      1.260  pass
   CLOCK TREE PASS (func)
   scan_clk     10062       8      2.291      2.646     0.354      2.646  pass
   CLOCK TREE PASS (shift)

The capture clock tree is the shift one, since the same multiplexer input
selects ``scan_clk`` in both modes; the clock-tree report is not run
for it separately.

In the views load check every port's hold through the models agreed with
the block's flat hold within 8.3 ps against the stated 10 ps
(``release-1.3/views_check.txt``). The check was seen to fail on the
release 1.2 models (+30.5 ps at the outputs) and not on a copy whose early
arcs are the late ones, because the block's earliest and latest
clock-to-output differ by at most 2 ps at the fast corner.

4 Formal proofs
===============

``make formal`` is part of CI and not of ``make signoff``. At ``88eb9a4`` it
proved survivors 0, 20 and 91 unchanged at their unit's outputs and
survivor 13 at every cycle that the quantizer uses the slice buffer's
port 1, in 1 min 52 s (mutant record, section 5).

5 Not run or not checked
========================

- The run used the flow's pinned thread count (8) only.
- The notes of the sign-off run in section 2 (black-box macros in ``drc``
  and ``lvs``, no density rules, nominal extraction, 61 compare points
  of ``rtl`` on random simulation, no glitch power, static IR with ideal
  supplies, ``scan_out`` not compared by ``equiv`` and ``rtl``).
- Four mutants survive the draw: 0, 20 and 91 are proven not to change
  their unit's outputs, and 13 is proven only at the cycles where its
  output is used (mutant record, section 5).
- No pattern generation or fault simulation of capture was run, and the
  capture bench run has no delays.
- The models' arcs carry no OCV derate, and the flat hold comparison cannot
  tell the early model from the late one at the outputs (integration notes,
  section on what was not checked).
- The LEF's antenna partial areas are the whole net on each layer, and no
  ``ANTENNAMAXAREACAR`` is given.
- Flat timing across a hierarchy does not apply to this flat block.
