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
signed off by one ``make signoff RECORD=1``, run rel9, from a clean clone
of ``b756006`` with empty build and home folders, at 8 threads. The make
started at 17:05:46 UTC on 2026-12-21 and ended with exit code 0 after
3 h 10 min 31 s (``/usr/bin/time``: wall clock 3:10:31, largest resident
set 7.5 GB). The table below gives its parts, timed from the dates of the
files that each wrote.

=============================================================  ============
Part of the make                                               Time
=============================================================  ============
flow of the base, synthesis to GDS                             88 min
sign-off of the base (``signoff/venc.toml``)                   16 min
views of the base, their load check, own checks of the base    28 min
base digest check, patched copy and its synthesis, cone,       15 min
change on the base's routed database, its GDS
sign-off of the changed block (``venc_fill_word.toml``)        15 min
views of the changed block, their load check, its own checks   27 min
=============================================================  ============

``--record`` wrote ``runs/signoff.csv`` of the clone with the content
committed at ``b756006``: the clone's working tree was clean after the
make. ``signoff run --release`` then ran on each configuration in the same
build folder (section 6).

An earlier build of the same release, run rel8, was made in steps over
commits ``e831a16`` to ``ceba65d`` (the base from a clean clone of
``e831a16``, the change after moving the clone), and is described in this
file as of commit ``b756006``. Run rel9 gave the same layouts: KLayout's
``strmcmp`` finds no difference between the GDS files of rel8 and rel9,
for the base and for the changed block (it reports 574 lines of
differences between the base's and the changed block's GDS, so it does
see a change), the base digest check passed, and every report kept under
``release-1.4/`` is equal to rel8's but for the run's name and the
router's times in the change report.

The spare cells, their checks, the change and its sign-off are described
in the specification (sections 3.6 and 12.5), the checks document
(sections 10 and 11), the design review (section 6) and the record of the
change (``runs/fill-word-change.rst``). The first build with spares, run
rel7 at ``40ef667``, missed sign-off on ``parasitics`` (a tie net that the
router strapped across the inputs of one spare) and ``electrical`` (a
``buf_1`` added by the last routed ECO, 327 fF against 300 fF), and its
spares drifted up to 44 um once routed. ``e831a16`` fixed all three.

2 Sign-off of the base
======================

.. code-block:: text

   status=0; \
   signoff run signoff/venc.toml --out build/signoff/venc --record || status=1; \
   make views views-check || status=1; \
   make own-checks || status=1; \
   make fill-word-signoff || status=1; \
   exit $status
   signoff 1.6d: venc (block, ihp-sg13g2); logs in /var/cache/venc-rel9-build/signoff/venc
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  bench        16 of 16 items passed, 15 s
   PASS  structure    6 of 6 items passed, 45 s
   PASS  antenna      1 of 1 items passed, 71 s
   PASS  placement    3 of 3 items passed, 78 s
   PASS  grid         7 of 7 items passed, 110 s
   PASS  equiv        6 of 6 items passed, 119 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 5 more
   PASS  crossings    9 of 9 items passed, 125 s
           note: crossings inside RM_IHPSG13_2P_256x32_c2_bm_bist, which takes unrelated clocks, are not seen
           note: crossings inside RM_IHPSG13_2P_512x32_c2_bm_bist, which takes unrelated clocks, are not seen
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: static/core_rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  coverage     3 of 3 items passed, 139 s
           note: 37 points in constant functions, or in code that constants switch off, are not counted
   PASS  macros       15 of 15 items passed, 169 s
   PASS  parasitics   3 of 3 items passed, 171 s
   PASS  electrical   28 of 28 items passed, 176 s
   PASS  corners      15 of 15 items passed, 182 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  slack        51 of 51 items passed, 187 s
   PASS  mutants      2 of 2 items passed, 228 s
           note: survivor 0 (all): rtl/venc_dct.sv:530: u_dct.col_slice_last is never reset
           note: survivor 13 (all): rtl/venc_sram_1p.sv:29: u_slice_buf.g_macro[3].u_sram.write stuck at 0 in '~write', in the logic of u_slice_buf.g_macro[3].u_sram.read_data
           note: survivor 20 (all): rtl/venc_rate.sv:265: u_rate.tail[2] stuck at 0 in 'tail == TAIL_DECIDE', in the logic of u_rate.decide (Yosys's $eq, pin A, bit 2 of 4)
           note: survivor 91 (control): rtl/venc_dct.sv:545: u_dct.copy_pending stuck at 1 as the condition of 'if (copy_pending) begin', in the logic of u_dct.col_slice_first
   PASS  gatesim      20 of 20 items passed, 271 s
   PASS  exceptions   3 of 3 items passed, 287 s
   PASS  clocks       21 of 21 items passed, 287 s
   PASS  constrained  26 of 26 items passed, 288 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, mem_rst_n, tx_rst_n
   PASS  sdc          35 of 35 items passed, 288 s
   PASS  power        6 of 6 items passed, 432 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  routing      6 of 6 items passed, 482 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
   PASS  ir           2 of 2 items passed, 572 s
           note: static, with ideal supplies: VSS over its 18 pin shapes on TopMetal2; VDD over its 18 pin shapes on TopMetal2
   PASS  rtl          7 of 7 items passed, 638 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 5 more
           note: not a full proof: 61 of 31579 compare points rest on 20000 random cycles (u_dct.col2_odd[0][11], u_dct.col2_odd[0][12], u_dct.col2_odd[0][13] and 58 more)
   PASS  lvs          12 of 12 items passed, 759 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 820 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 137 s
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

   signoff 1.6d: venc_fill_word (block, ihp-sg13g2); logs in /var/cache/venc-rel9-build/signoff/venc_fill_word
   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  bench        18 of 18 items passed, 20 s
   PASS  placement    3 of 3 items passed, 48 s
   PASS  structure    6 of 6 items passed, 51 s
   PASS  antenna      1 of 1 items passed, 92 s
   PASS  grid         7 of 7 items passed, 118 s
   PASS  parasitics   3 of 3 items passed, 134 s
   PASS  electrical   28 of 28 items passed, 138 s
   PASS  corners      15 of 15 items passed, 140 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  slack        51 of 51 items passed, 149 s
   PASS  crossings    9 of 9 items passed, 167 s
           note: crossings inside RM_IHPSG13_2P_256x32_c2_bm_bist, which takes unrelated clocks, are not seen
           note: crossings inside RM_IHPSG13_2P_512x32_c2_bm_bist, which takes unrelated clocks, are not seen
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: static/core_rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  equiv        6 of 6 items passed, 186 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 5 more
   PASS  macros       15 of 15 items passed, 194 s
   PASS  constrained  26 of 26 items passed, 224 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, mem_rst_n, tx_rst_n
   PASS  clocks       21 of 21 items passed, 225 s
   PASS  exceptions   3 of 3 items passed, 225 s
   PASS  sdc          35 of 35 items passed, 226 s
   PASS  mutants      2 of 2 items passed, 233 s
           note: survivor 0 (all): ../../var/cache/venc-rel9-build/fill_word/src/rtl/venc_dct.sv:530: u_dct.col_slice_last is never reset
           note: survivor 13 (all): ../../var/cache/venc-rel9-build/fill_word/src/rtl/venc_sram_1p.sv:29: u_slice_buf.g_macro[3].u_sram.write stuck at 0 in '~write', in the logic of u_slice_buf.g_macro[3].u_sram.read_data
           note: survivor 20 (all): ../../var/cache/venc-rel9-build/fill_word/src/rtl/venc_rate.sv:265: u_rate.tail[2] stuck at 0 in 'tail == TAIL_DECIDE', in the logic of u_rate.decide (Yosys's $eq, pin A, bit 2 of 4)
           note: survivor 91 (control): ../../var/cache/venc-rel9-build/fill_word/src/rtl/venc_dct.sv:545: u_dct.copy_pending stuck at 1 as the condition of 'if (copy_pending) begin', in the logic of u_dct.col_slice_first
   PASS  gatesim      24 of 24 items passed, 257 s
   PASS  frozen       12 of 12 items passed, 277 s
   PASS  coverage     3 of 3 items passed, 306 s
           note: 37 points in constant functions, or in code that constants switch off, are not counted
   PASS  power        6 of 6 items passed, 381 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  routing      6 of 6 items passed, 546 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
   PASS  ir           2 of 2 items passed, 554 s
           note: static, with ideal supplies: VSS over its 18 pin shapes on TopMetal2; VDD over its 18 pin shapes on TopMetal2
   PASS  rtl          7 of 7 items passed, 694 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 5 more
           note: not a full proof: 61 of 31579 compare points rest on 20000 random cycles (u_dct.col2_odd[0][11], u_dct.col2_odd[0][12], u_dct.col2_odd[0][13] and 58 more)
   PASS  lvs          12 of 12 items passed, 846 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 898 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 23 s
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

The make ran every own check on the base and then on the changed block. The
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

After the make, ``signoff run --release`` ran on each configuration in the
same build folder, from the clone of ``b756006`` with its empty home
folder, the two side by side (8 and 6 cores), each with an output folder
of its own (``build/signoff/venc-release`` and
``build/signoff/venc_fill_word-release``). They compared the figures with
the ``runs/signoff.csv`` that the make had recorded, which is the
committed one. The table below gives the verdicts.

==================================  =========================================================  ==========
Configuration                       Verdict                                                    Time
==================================  =========================================================  ==========
``signoff/venc.toml``               SIGNOFF PASS, 31 checks, ``record`` 17 of 17               16 min 52 s
``signoff/venc_fill_word.toml``     SIGNOFF PASS, 32 checks, ``record`` 17 of 17               18 min 20 s
==================================  =========================================================  ==========

The last lines of each:

.. code-block:: text

   signoff 1.6d: venc (block, ihp-sg13g2); logs in /var/cache/venc-rel9-build/signoff/venc-release
   ...
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_mb_cycles=263 synth_cells=42876 die_area_um2=2.8714e+06 core_area_um2=2.8085e+06 cell_area_um2=1.1394e+06 wire_length_um=2.7273e+06 power_mw=51.574 period_ns=8.417 setup_slack_ns=0.4627 hold_slack_ns=0.079651 timed_endpoints=67271 exceptions=19 excepted_endpoints=110 max_delays_ns=7.5 die_aspect=1.5002
   SIGNOFF PASS venc: 31 passed; not applicable: frozen, rebuilt, levels

   signoff 1.6d: venc_fill_word (block, ihp-sg13g2); logs in /var/cache/venc-rel9-build/signoff/venc_fill_word-release
   ...
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_mb_cycles=263 synth_cells=42932 die_area_um2=2.8714e+06 core_area_um2=2.8085e+06 cell_area_um2=1.1394e+06 wire_length_um=2.729e+06 power_mw=51.575 period_ns=8.417 setup_slack_ns=0.4627 hold_slack_ns=0.079651 timed_endpoints=67271 exceptions=19 excepted_endpoints=110 max_delays_ns=7.5 die_aspect=1.5002
   SIGNOFF PASS venc_fill_word: 32 passed; not applicable: rebuilt, levels

7 Extra DRC rules
=================

The configurations leave the kit's extra DRC rules out, as a release of
over 10,000 cells does. They ran on both GDS files of rel9, the ``drc``
check alone, from copies of the configurations with
``decks.extra_rules`` switched on, written by the same ``sed`` as
``make drc-extra`` and ``make fill-word-drc-extra``, side by side at 8
and 6 cores, from the clone of ``b756006`` on rel9's build folder after
the release runs:

.. code-block:: text

   signoff 1.6d: venc_extra_drc (block, ihp-sg13g2); logs in /var/cache/venc-rel9-build/signoff/venc-extra-drc
   PASS  drc          3 of 3 items passed, 1855 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

   signoff 1.6d: venc_fill_word_extra_drc (block, ihp-sg13g2); logs in /var/cache/venc-rel9-build/signoff/venc_fill_word-extra-drc
   PASS  drc          3 of 3 items passed, 1854 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

Each took 31 minutes. The verdict of each is ``SIGNOFF PARTIAL``, since
every other check is left out. The same runs on rel8's GDS files, at 6
cores while rel9 was building, passed as well (``drc`` 3 of 3 in 2682 s
and 2702 s).

8 Not run or not checked
========================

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
