=============
Release 1.4
=============

.. ----------------------------------------------------------------------
.. release-1.4.rst   record of the release runs of venc, base and change
.. ----------------------------------------------------------------------

1 Runs
======

Release 1.4 has two layouts: the base, which adds 91 clusters of spare
cells to the RTL of release 1.3, and the changed block, which makes the
fill word in the metal and via layers of that base. Both were built and
signed off in one build folder, run rel8, in the steps below. Every step
ran at 8 threads, from a clone of the repository under the work area with
an empty home folder of its own.

====  =====================  ======================================================================
Step  Commit                 What ran
====  =====================  ======================================================================
1     ``e831a16``            clean clone, empty build folder: ``make signoff``. The flow built the
                             base from synthesis to GDS in 86 minutes, and its sign-off gave
                             SIGNOFF FAIL on ``record`` alone (30 passed), because the spare cells
                             moved the figures of release 1.3 and the run did not record. The make
                             was stopped before the views.
2     ``6c8d840``            ``make base-digest`` on that routed database wrote
                             ``eco/fill_word/base_digest.txt`` (151,863 instances)
3     ``4697959``            clone moved here. ``make fill-word-gds`` built the patched copy, its
                             synthesis, the cone, the change and its GDS (16 min 36 s). It reran
                             no base stage, since no input of one changed after step 1.
4     ``4697959``            ``make signoff RECORD=1``: base sign-off, base views and their load
                             check, base own checks, base digest check, change sign-off, change
                             views and their load check, change own checks
5     ``ceba65d``            the clone was moved here five seconds after step 4 had finished the
                             base's sign-off, long before the make reached the change's sign-off
                             (40 minutes later). The commits in between change the
                             change's list of unchanged layers (Metal4 and Via3 removed from it)
                             and documents, and no make target.
====  =====================  ======================================================================

The release is therefore not one ``make signoff`` of one commit from an
empty build folder. Every base stage was built from the clean clone of
``e831a16``, and the later commits change no input of a base stage.
Between steps 3 and 4, ``signoff run signoff/venc_fill_word.toml`` was
also run once on its own (at ``ceba65d``, out folder ``fill-early``): it
passed 31 checks and failed ``record`` only, because
``runs/signoff.csv`` had no row for the changed block yet.

The spare cells, their checks, the change and its sign-off are described
in the specification (sections 3.6 and 12.5), the checks document
(sections 10 and 11), the design review (section 6) and the record of the
change (``runs/fill-word-change.rst``). The first build with spares, run
rel7 at ``40ef667``, missed sign-off on ``parasitics`` (a tie net that the
router strapped across the inputs of one spare) and ``electrical`` (a
``buf_1`` added by the last routed ECO, 327 fF against 300 fF), and its
spares drifted up to 44 um once routed. ``e831a16`` fixed all three, and
rel8 is its build.

2 Sign-off of the base
======================

.. code-block:: text

   status=0; \
   signoff run signoff/venc.toml --out build/signoff/venc --record || status=1; \
   make views views-check || status=1; \
   make own-checks || status=1; \
   make fill-word-signoff || status=1; \
   exit $status
   signoff 1.6d: venc (block, ihp-sg13g2); logs in /var/cache/venc-rel8-build/signoff/venc
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  bench        16 of 16 items passed, 18 s
   PASS  placement    3 of 3 items passed, 36 s
   PASS  structure    6 of 6 items passed, 43 s
   PASS  antenna      1 of 1 items passed, 64 s
   PASS  grid         7 of 7 items passed, 99 s
   PASS  equiv        6 of 6 items passed, 118 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 5 more
   PASS  crossings    9 of 9 items passed, 126 s
           note: crossings inside RM_IHPSG13_2P_256x32_c2_bm_bist, which takes unrelated clocks, are not seen
           note: crossings inside RM_IHPSG13_2P_512x32_c2_bm_bist, which takes unrelated clocks, are not seen
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: static/core_rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  macros       15 of 15 items passed, 143 s
   PASS  coverage     3 of 3 items passed, 144 s
           note: 37 points in constant functions, or in code that constants switch off, are not counted
   PASS  parasitics   3 of 3 items passed, 157 s
   PASS  electrical   28 of 28 items passed, 168 s
   PASS  corners      15 of 15 items passed, 172 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  slack        51 of 51 items passed, 175 s
   PASS  mutants      2 of 2 items passed, 195 s
           note: survivor 0 (all): rtl/venc_dct.sv:530: u_dct.col_slice_last is never reset
           note: survivor 13 (all): rtl/venc_sram_1p.sv:29: u_slice_buf.g_macro[3].u_sram.write stuck at 0 in '~write', in the logic of u_slice_buf.g_macro[3].u_sram.read_data
           note: survivor 20 (all): rtl/venc_rate.sv:265: u_rate.tail[2] stuck at 0 in 'tail == TAIL_DECIDE', in the logic of u_rate.decide (Yosys's $eq, pin A, bit 2 of 4)
           note: survivor 91 (control): rtl/venc_dct.sv:545: u_dct.copy_pending stuck at 1 as the condition of 'if (copy_pending) begin', in the logic of u_dct.col_slice_first
   PASS  gatesim      20 of 20 items passed, 256 s
   PASS  constrained  26 of 26 items passed, 277 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, mem_rst_n, tx_rst_n
   PASS  clocks       21 of 21 items passed, 277 s
   PASS  exceptions   3 of 3 items passed, 277 s
   PASS  sdc          35 of 35 items passed, 277 s
   PASS  power        6 of 6 items passed, 413 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  routing      6 of 6 items passed, 457 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
   PASS  ir           2 of 2 items passed, 540 s
           note: static, with ideal supplies: VSS over its 18 pin shapes on TopMetal2; VDD over its 18 pin shapes on TopMetal2
   PASS  rtl          7 of 7 items passed, 620 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 5 more
           note: not a full proof: 61 of 31579 compare points rest on 20000 random cycles (u_dct.col2_odd[0][11], u_dct.col2_odd[0][12], u_dct.col2_odd[0][13] and 58 more)
   PASS  lvs          12 of 12 items passed, 787 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 859 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 124 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_mb_cycles=263 synth_cells=42876 die_area_um2=2.8714e+06 core_area_um2=2.8085e+06 cell_area_um2=1.1394e+06 wire_length_um=2.7273e+06 power_mw=51.574 period_ns=8.417 setup_slack_ns=0.4627 hold_slack_ns=0.079651 timed_endpoints=67271 exceptions=19 excepted_endpoints=110 max_delays_ns=7.5 die_aspect=1.5002
   SIGNOFF PASS venc: 30 passed; not applicable: frozen, rebuilt, levels, record

The three modes are timed at the slow, typical and fast corners, and
``slack`` passes its 51 items. ``faults`` now holds four faults, the two
new ones being a removed spare cluster and a spare flop on the wrong
clock, each of which the floorplan check must fail.

3 Sign-off of the changed block
===============================

.. code-block:: text

   signoff 1.6d: venc_fill_word (block, ihp-sg13g2); logs in /var/cache/venc-rel8-build/signoff/venc_fill_word
   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  bench        18 of 18 items passed, 16 s
   PASS  placement    3 of 3 items passed, 33 s
   PASS  structure    6 of 6 items passed, 46 s
   PASS  antenna      1 of 1 items passed, 78 s
   PASS  grid         7 of 7 items passed, 120 s
   PASS  parasitics   3 of 3 items passed, 123 s
   PASS  electrical   28 of 28 items passed, 131 s
   PASS  corners      15 of 15 items passed, 136 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  slack        51 of 51 items passed, 143 s
   PASS  crossings    9 of 9 items passed, 170 s
           note: crossings inside RM_IHPSG13_2P_256x32_c2_bm_bist, which takes unrelated clocks, are not seen
           note: crossings inside RM_IHPSG13_2P_512x32_c2_bm_bist, which takes unrelated clocks, are not seen
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: static/core_rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  equiv        6 of 6 items passed, 192 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 5 more
   PASS  macros       15 of 15 items passed, 197 s
   PASS  clocks       21 of 21 items passed, 226 s
   PASS  constrained  26 of 26 items passed, 226 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, mem_rst_n, tx_rst_n
   PASS  exceptions   3 of 3 items passed, 227 s
   PASS  sdc          35 of 35 items passed, 228 s
   PASS  mutants      2 of 2 items passed, 247 s
           note: survivor 0 (all): ../../var/cache/venc-rel8-build/fill_word/src/rtl/venc_dct.sv:530: u_dct.col_slice_last is never reset
           note: survivor 13 (all): ../../var/cache/venc-rel8-build/fill_word/src/rtl/venc_sram_1p.sv:29: u_slice_buf.g_macro[3].u_sram.write stuck at 0 in '~write', in the logic of u_slice_buf.g_macro[3].u_sram.read_data
           note: survivor 20 (all): ../../var/cache/venc-rel8-build/fill_word/src/rtl/venc_rate.sv:265: u_rate.tail[2] stuck at 0 in 'tail == TAIL_DECIDE', in the logic of u_rate.decide (Yosys's $eq, pin A, bit 2 of 4)
           note: survivor 91 (control): ../../var/cache/venc-rel8-build/fill_word/src/rtl/venc_dct.sv:545: u_dct.copy_pending stuck at 1 as the condition of 'if (copy_pending) begin', in the logic of u_dct.col_slice_first
   PASS  gatesim      24 of 24 items passed, 274 s
   PASS  frozen       12 of 12 items passed, 286 s
   PASS  coverage     3 of 3 items passed, 313 s
           note: 37 points in constant functions, or in code that constants switch off, are not counted
   PASS  power        6 of 6 items passed, 376 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  routing      6 of 6 items passed, 519 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
   PASS  ir           2 of 2 items passed, 559 s
           note: static, with ideal supplies: VSS over its 18 pin shapes on TopMetal2; VDD over its 18 pin shapes on TopMetal2
   PASS  rtl          7 of 7 items passed, 669 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 5 more
           note: not a full proof: 61 of 31579 compare points rest on 20000 random cycles (u_dct.col2_odd[0][11], u_dct.col2_odd[0][12], u_dct.col2_odd[0][13] and 58 more)
   PASS  lvs          12 of 12 items passed, 798 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 864 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 29 s
           note: the project is over 3 GB, so its copies lack 226 built files of over 1 MB; a fault's needs = [paths] adds some
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_mb_cycles=263 synth_cells=42932 die_area_um2=2.8714e+06 core_area_um2=2.8085e+06 cell_area_um2=1.1394e+06 wire_length_um=2.729e+06 power_mw=51.575 period_ns=8.417 setup_slack_ns=0.4627 hold_slack_ns=0.079651 timed_endpoints=67271 exceptions=19 excepted_endpoints=110 max_delays_ns=7.5 die_aspect=1.5002
   SIGNOFF PASS venc_fill_word: 31 passed; not applicable: rebuilt, levels, record

``frozen`` compares the changed database with the base's routed database
(``build/venc/final.odb``): ports, clock tree, base layers, placement of
every cell and fill, pins, pin order and outline are kept, and so are
Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2. Its figures give
no cell added, removed, moved or resized and 26 nets rerouted, and the
four goals on them pass. ``equiv`` proves the changed netlist equal to the
synthesis of the patched RTL, and ``rtl`` compares it with the patched
RTL. ``bench``, ``coverage``, ``mutants`` and ``gatesim`` run the twelve
runs of the changed copy. The base digest check ran before the change was
built:

.. code-block:: text

   instances  151863 recorded, 151863 in the database
   total      b92c153fe0dec063e03ebb24510d74ac39a63d201c12206bbb5c723406f9a068 recorded
              b92c153fe0dec063e03ebb24510d74ac39a63d201c12206bbb5c723406f9a068 in the database
   BASE DIGEST PASS: 151863 instances of 54 masters as recorded

4 Worst paths
=============

The worst path of each mode, corner and check of both layouts is in
``release-1.4/worst_paths.txt``, written from the sign-off timing reports
by ``scripts/path_excerpt.py``. The two layouts have the same worst paths
and slacks, so the change is on none of them. The table below gives the
least slack of each mode.

=======  ===================  ===================  ====================================================
Mode     Setup, slow          Hold, fast           Worst hold path
=======  ===================  ===================  ====================================================
func     +0.463 ns            +0.080 ns            ``u_pack.of_wr_data[10]`` to the output FIFO macro
shift    +26.845 ns           +0.080 ns            the same path
capture  +26.845 ns           +0.080 ns            the same path
=======  ===================  ===================  ====================================================

Through the change itself the least setup slack is 1.022 ns (at
``u_core_reset.flush_q[0]``) and the least hold slack 0.218 ns, with the
flow's extraction (``runs/fill-word-change.rst``, section 4).

5 Own checks
============

Step 4 ran every own check on the base and then on the changed block. The
table below gives their results. On the changed block the floorplan check
ran on the routed database with the nine spares of the change counted as
used, the scan shift simulation on the changed routed database with the
base's chain list, and the four-state reset check on the synthesis of the
patched RTL, which ``equiv`` ties to the changed netlist.

============================  ========================================  ========================================
Check                         Base layout                               Changed layout
============================  ========================================  ========================================
floorplan                     all passed; 91 clusters, reach 185.7 um,  all passed; 9 spares in use, 9 expected;
                              spread 199.1 um against 200 um            reach and spread as the base
scan shift                    10 chains shift in 4,972 cycles           10 chains shift in 4,972 cycles
four-state reset              pass                                      pass
clock trees (func)            core_clk 2.287 to 2.638 ns (skew 0.351),  same
                              mem_clk 1.044 to 1.206 (0.162),
                              tx_clk 1.083 to 1.258 (0.175)
clock trees (shift)           scan_clk 2.302 to 2.654 ns (skew 0.351)   same
hold cells                    1,183 cells, 1.695% of 8%                 1.695% of 8%
idle power                    12.03% of full load (limit 15%)           12.03% of full load (limit 15%)
grid electromigration         worst ratio 0.164                         worst ratio 0.164
views load check              18 of 18                                  18 of 18
============================  ========================================  ========================================

The idle power of the base rose from 9.28% of full load in release 1.3 to
12.03%. The 91 spare flops sit on the ungated outputs of the clock
multiplexers across the die, so the clock tree that reaches them toggles
while every unit is gated off. The share stays inside the 15% limit.

6 Release runs
==============

After step 4, ``signoff run --release`` ran on the same build folder at
``ceba65d`` for each configuration, with the ``runs/signoff.csv`` that step
4 recorded. The table below gives the verdicts.

==================================  =========================================================  ==========
Configuration                       Verdict                                                    Time
==================================  =========================================================  ==========
``signoff/venc.toml``               SIGNOFF PASS, 31 checks, ``record`` 17 of 17               26 min 9 s
``signoff/venc_fill_word.toml``     SIGNOFF PASS, 32 checks, ``record`` 17 of 17               18 min 20 s
==================================  =========================================================  ==========

The step 4 make ended with exit code 0 after 86 minutes (``real
86m1.562s``).

7 Not run or not checked
========================

- The release is not one ``make signoff`` of a single commit from an empty
  build folder (section 1).
- ``make drc-extra``, the kit's extra DRC rules, was not run on either
  layout of release 1.4.
- The change script has no repair of a hold or slew miss with a spare
  buffer (it stops on one), and its antenna repair by a layer change was
  never exercised. Neither was needed.
- Every cell of the changed database is LOCKED, where the base has PLACED
  and FIRM cells. ``frozen`` compares places, not placement status.
- The change was routed with Metal4 as the top layer, so Metal4 and Via3
  are among the changed masks.
- No mutant of the changed overflow term is in the draw (mutant record,
  section 6).
- The sign-off tool's notes stand for both layouts: SRAMs are black boxes
  in ``drc`` and ``lvs``, density rules were not run, the extraction rules
  are nominal, 61 compare points of ``rtl`` rest on random simulation, and
  power has no glitch component. The static IR drop assumes ideal supplies.
- No pattern generation or fault simulation of mode ``capture`` was run,
  and modes ``shift`` and ``capture`` have no typical-corner model.
