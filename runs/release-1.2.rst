=============
Release 1.2
=============

.. ----------------------------------------------------------------------
.. release-1.2.rst   record of the release run of venc at b9b6d03
.. ----------------------------------------------------------------------

1 Run
=====

``rel-c``, commit ``b9b6d03``
  A clean clone of the repository at ``b9b6d03`` under the work area, with
  an empty build folder and an empty home folder of its own, ran
  ``make signoff RECORD=1`` at 8 threads in one pass of 125 minutes
  (``real 125m7s``), from synthesis through the flow, the whole sign-off,
  the hand-off views and their load check, and every own check. The make
  ended with exit code 0. The only flow change from release 1.1 is the
  scan-clock stage, whose nets are now clock nets for the placement
  estimate (clock tree record, section 6; specification, section 13.2).
  The RTL is the frozen one of ``44a82ad``.

The commits after ``b9b6d03`` change records, documents, a report
script and a new make target (``drc-extra``), and no input of a flow stage:
with the clone moved to ``491153d``, ``make gds`` on rel-c's build folder
reran no stage, since every stage's content hash was unchanged.

2 Sign-off
==========

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  bench        15 of 15 items passed, 16 s
   PASS  structure    6 of 6 items passed, 33 s
   PASS  placement    3 of 3 items passed, 35 s
   PASS  antenna      1 of 1 items passed, 68 s
   PASS  grid         7 of 7 items passed, 91 s
   PASS  parasitics   3 of 3 items passed, 97 s
   PASS  electrical   19 of 19 items passed, 99 s
   PASS  crossings    7 of 7 items passed, 101 s
           note: crossings inside RM_IHPSG13_2P_256x32_c2_bm_bist, which takes unrelated clocks, are not seen
           note: crossings inside RM_IHPSG13_2P_512x32_c2_bm_bist, which takes unrelated clocks, are not seen
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: static/core_rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  corners      12 of 12 items passed, 102 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  slack        36 of 36 items passed, 105 s
   PASS  equiv        6 of 6 items passed, 107 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 5 more
   PASS  coverage     3 of 3 items passed, 115 s
           note: 37 points in constant functions, or in code that constants switch off, are not counted
   PASS  macros       15 of 15 items passed, 140 s
   PASS  mutants      2 of 2 items passed, 164 s
           note: survivor 0 (all): rtl/venc_dct.sv:530: u_dct.col_slice_last is never reset
           note: survivor 6 (all): rtl/venc_clock_mux.sv:12: u_core_clock_mux.scan_clk stuck at 0 at pin A1 of u_tx_clock_mux.u_mux
           note: survivor 13 (all): rtl/venc_sram_1p.sv:29: u_slice_buf.g_macro[3].u_sram.write stuck at 0 in '~write', in the logic of u_slice_buf.g_macro[3].u_sram.read_data
           note: survivor 20 (all): rtl/venc_rate.sv:265: u_rate.tail[2] stuck at 0 in 'tail == TAIL_DECIDE', in the logic of u_rate.decide (Yosys's $eq, pin A, bit 2 of 4)
           note: survivor 91 (control): rtl/venc_dct.sv:545: u_dct.copy_pending stuck at 1 as the condition of 'if (copy_pending) begin', in the logic of u_dct.col_slice_first
   PASS  exceptions   3 of 3 items passed, 196 s
   PASS  constrained  19 of 19 items passed, 197 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, mem_rst_n, tx_rst_n
   PASS  clocks       16 of 16 items passed, 197 s
   PASS  sdc          25 of 25 items passed, 197 s
   PASS  gatesim      18 of 18 items passed, 219 s
   PASS  power        6 of 6 items passed, 375 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  routing      6 of 6 items passed, 429 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
   PASS  ir           2 of 2 items passed, 506 s
           note: static, with ideal supplies: VSS over its 18 pin shapes on TopMetal2; VDD over its 18 pin shapes on TopMetal2
   PASS  rtl          7 of 7 items passed, 592 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 5 more
           note: not a full proof: 61 of 31579 compare points rest on 20000 random cycles (u_dct.col2_odd[0][11], u_dct.col2_odd[0][12], u_dct.col2_odd[0][13] and 58 more)
   PASS  lvs          12 of 12 items passed, 731 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 821 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 102 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_mb_cycles=263 synth_cells=42876 die_area_um2=2.8714e+06
     core_area_um2=2.8085e+06 cell_area_um2=1.1179e+06
     wire_length_um=2.6534e+06 power_mw=50.147 period_ns=8.417
     setup_slack_ns=0.34321 hold_slack_ns=0.085472 timed_endpoints=46195
     exceptions=16 excepted_endpoints=110 max_delays_ns=7.5 die_aspect=1.5002
   SIGNOFF PASS venc: 30 passed; not applicable: frozen, rebuilt, levels, record

``record`` is not applicable because this run wrote ``runs/signoff.csv``
(``RECORD=1``); the file committed with this record is that output. The
worst path of each mode, corner and check is in ``release-1.2/worst_paths.txt``,
written from the sign-off timing reports by ``scripts/path_excerpt.py``;
the least setup slack is +0.343 ns (func, slow corner, an input-FIFO
register to a clock-gate enable) and the least hold slack +0.085 ns (func
and shift, fast corner, a slice-buffer staging register to an SRAM data
pin, one of the known-risk path sets).

After the run, ``signoff run signoff/venc.toml --release -j 8`` with an
output folder of its own read the same build folder and the committed
``runs/signoff.csv``: ``SIGNOFF PASS venc: 31 passed; not applicable:
frozen, rebuilt, levels``, with ``record`` passing 17 of 17 items (every
figure equal to the recorded one) and exit code 0. Its notes list what the
checks left out; among them: the SRAM macros are black boxes to ``drc``
and ``lvs``, the kit's extra DRC rules and density were not run for a
release of over 10,000 cells, the extraction rules are nominal (max and
min RC scale capacitance by 1.12 and 0.88), ``rtl`` rests 61 of 31,579
compare points on 20,000 random cycles, power leaves out glitch power,
and ``ir`` is static with ideal supplies on the TopMetal2 pins. The five
mutant survivors are in the mutant record, section 4.

The configuration leaves the kit's extra DRC rules out, as a release of
over 10,000 cells does. They were run once on rel-c's GDS with a copy of
the configuration that switches them on (``decks.extra_rules``), the
``drc`` check alone, 8 cores, as ``make drc-extra`` now does: ``PASS
drc 3 of 3 items passed, 2779 s``, with the notes that the SRAM macros
are black boxes and density was not checked; the verdict of such a run
is ``SIGNOFF PARTIAL``, since every other check is left out.

The routed ECO added 8 and 0 cells for load and slew limits (func and
shift) and 136 and 13 hold cells, rerouted 284 and 26 nets, and its own
antenna check found no violation after either pass.

3 Own checks
============

Each line below is the verdict line of the check in the run's log; the
reports are in ``release-1.2/``.

============================  ======================================================  =======
Check                         Figure                                                  Verdict
============================  ======================================================  =======
Views load check              LEF, five Liberty views, two netlists: 8 of 8           pass
Floorplan                     53.0% utilization, die 2,075.52 x 1,383.48 um (1.500)   pass
Scan shift simulation         ten chains, 4,928 cycles                                pass
Four-state reset              no unknown on the control outputs, 1,372 samples         pass
Clock trees, func             core_clk 2.283 to 2.626 ns, skew 0.344 ns               pass
Clock trees, shift            scan_clk 2.298 to 2.642 ns, skew 0.344 ns               pass
Hold cells                    1,146 cells, 1.674% of standard-cell area (limit 8%)    pass
Idle power                    9.30% of full load (limit 15%)                          pass
Grid electromigration         worst ratio 0.208                                       pass
============================  ======================================================  =======

Clock trees at the slow corner with sign-off extraction and the 5% late
derate:

.. code-block:: text

   core_clk      9798       6      2.283      2.626     0.344      2.626  pass
   mem_clk         92       1      1.048      1.213     0.165      1.213  pass
   tx_clk         172       1      1.080      1.259     0.180      1.259  pass
   CLOCK TREE PASS (func)
   scan_clk     10062       8      2.298      2.642     0.344      2.642  pass
   scan_clk   earliest    2.298 ns  u_in_fifo.g_write_sync[0].u_sync.first_stage$_DFF_P_/CLK
   scan_clk   latest      2.642 ns  u_dct.read_half[5][31]$_DFFE_PP_/CLK
   CLOCK TREE PASS (shift)

In shift the earliest sink is now a ``core_clk`` register, as in func:
the ``mem_clk`` and ``tx_clk`` registers arrive within the ``core_clk``
spread (clock tree record, section 6).

4 Not run or not checked
========================

- The run used the flow's pinned thread count (8) only.
- The notes of the ``--release`` run in section 2 (black-box macros in
  ``drc`` and ``lvs``, no density rules, nominal extraction,
  61 compare points of ``rtl`` on random simulation, no glitch power,
  static IR with ideal supplies, ``scan_out`` not compared by ``equiv`` and
  ``rtl``).
- Five mutants survive; each has a reason in the mutant record, section 4,
  from reading the RTL, none proven equivalent.
- Flat timing across a hierarchy does not apply to this flat block.
- The timing models carry no OCV derate and one clock-to-output arc per
  output, and the LEF has no antenna data (integration notes, section on
  what was not checked).
