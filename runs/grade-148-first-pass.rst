======================================
First full pass of the 148.5 MHz grade
======================================

.. ----------------------------------------------------------------------
.. grade-148-first-pass.rst   grade venc_148 from RTL to sign-off
.. ----------------------------------------------------------------------

1 Run g148-1
============

Run g148-1 took the grade's RTL (``venc_148/rtl/`` at ``b85e006`` with the
fill word copy's other modules) from synthesis to GDS with the release's
flow and the grade's settings, at commit ``2a308b5``:

.. code-block:: text

   make grade-gds                 # 8 threads, 1 h 27 min from synthesis to GDS
   make grade-signoff             # signoff run signoff/venc_148.toml, views, own checks

The build was made in the working folder while the release ran beside it in
a clean clone, so its stage times are not those of an idle machine. The
outline is the grade's own, sized at 53% from its synthesized cells
(956,069 um2 after buffer removal) and the six macros (565,796 um2). The
table below gives the main figures by stage, all at the slow corner with
5% derates in mode ``func``.

=====================  =========================================================
Stage                  Figure
=====================  =========================================================
synthesis              43,723 cells, 36,526 logic cells and 10,460 registers at
                       sign-off's count (release 1.4 with the fill word: 35,696
                       logic cells)
floorplan              die 2,098.08 x 1,398.60 um (2,934,400 um2), core
                       2,075.04 x 1,383.48 um, 53.0%; release 1.4: die 2,075.52 x
                       1,383.48 um
placement              162 spare clusters at 115 um, 56.0% with spares; setup
                       -0.052 ns (1 endpoint) with ideal clocks
clock trees            setup +0.050 ns (``u_dct.write_half``); ``mem_clk``
                       +2.285 ns, ``tx_clk`` +1.078 ns; 61% utilization
global route           0 overflow; setup -0.744 ns (240 endpoints) on the
                       route's estimate, -0.276 ns (23) after 351 buffers and 563
                       resizes; 210 hold buffers
detailed route         0 violations; setup +0.176 ns after extraction, hold
                       -0.082 ns (4 endpoints, slice-buffer ``A_DIN``)
routed ECO             137 hold cells (``func``), 22 (``shift``), 0
                       (``capture``); 0 violations after each route
=====================  =========================================================

The global route had no overflow. An earlier build of the same RTL, placed
before spare flops took their clock again once legal, stopped with
congestion (GRT-0116) at the incremental global route after the same kind
of repair, so the route's margin is narrow. The worst paths at the route's
estimate are the quantizer's reciprocal multiply into ``u_quant.s2_low`` and
``u_quant.s2_high`` (-0.276 ns), which the extraction then passed.

2 Sign-off of g148-1
====================

The whole ``signoff run`` of ``venc_148`` (modes ``func``, ``shift`` and
``capture``) ended with SIGNOFF FAIL: 25 checks passed, and power, ir,
slack, electrical and record failed. The table below gives each miss.

==============  =================================================================
Check           Miss
==============  =================================================================
slack           setup, ``func``, slow corner: -0.0705 ns, 8 of 21,756 endpoints,
                -0.449 ns in all, every one the enable of a copy of the parser's
                register-level clock gate ``_66007_`` from
                ``u_core_reset.flush_q[0]``
electrical      slew of ``A_CLK`` of slice macro 1: 1.204 ns at the slow corner
                (limit 0.595 ns), 0.703 ns typical, 0.406 ns fast, in all three
                modes; slew of ``A_DIN[22]`` of slice macro 2: 0.5976 ns (limit
                0.5952 ns) at the slow corner
power, ir       the configuration named no workload, and the default one runs
                at the release's period (8.417 ns)
record          no recorded figures of ``venc_148`` in ``runs/signoff.csv``
==============  =================================================================

The other 25 checks passed, among them ``drc``, ``lvs``, ``equiv``,
``rtl``, ``gatesim`` (24 runs), ``crossings``, ``antenna``, ``routing``,
``clocks``, ``exceptions`` and ``goals``. Hold passed in every mode and
corner (worst +0.081 ns, fast corner), and ``mutants`` and ``coverage``
passed on the grade's RTL (27 of 30 and 20 of 20; 99.49% of lines and
98.82% of branches). The worst path of each mode, corner and check is in
``runs/grade-148-first-pass/g148-1_worst_paths.txt``. The clock-gate path reads:

.. code-block:: text

   u_core_reset.flush_q[0]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)       2.2967
   u_core_reset.flush_q[0]$_DFF_P_/Q                             2.9004
   ...
   fanout23297/X (sg13g2_buf_1)                                  6.1409
   fanout23294/X (sg13g2_buf_2)                                  6.7634
   fanout25381/X (sg13g2_buf_2)                                  7.3834
   fanout23293/X (sg13g2_buf_2)                                  7.9680
   _66007__clone_4/GATE (sg13g2_slgcp_1)                         7.9825
   data required time                                            7.9120
   slack (VIOLATED)                                             -0.0705

The flow's own extraction after the detailed route read +0.176 ns on
``core_clk`` and no failing endpoint. Sign-off's slow corner scales the
extracted capacitance by 1.12, which the flow's nominal extraction does not,
and the enable net above drives eight gate copies over weak buffers. Timed
afterwards in OpenROAD on the final database, the path to
``_66007__clone_4/GATE`` has +0.31 ns with the flow's final parasitics and
-0.07 ns with sign-off's slow parasitics, a gap of 0.38 ns on one path. Slice
macro 1's clock gate was left by placement at (1,175, 1,168) um, near its
enable logic, about 500 um from the macro's clock pin. The tree builder does
not buffer a gated net with a single sink, so an ``sg13g2_slgcp_1`` drove
the whole wire.

The paths from the macros' clock pins to their capture registers, under
the multicycle path of 2, had +4.54 ns at the slow corner with sign-off's
slow parasitics, timed afterwards in OpenROAD with the grade's functional
SDC. The worst one leaves slice macro 1, whose clock slew stretched its
clock-to-output to 7.13 ns.

With ``[power] workload`` set to the re-encode run at 6.734 ns, which
passes there, ``power`` and ``ir`` were run alone on the same layout and
passed: 44.76 mW at the typical corner, 100% of pins annotated, and a
static drop of 0.105% on VDD and 0.099% on VSS.

3 Own checks of g148-1
======================

The views were written and loaded, and every load check passed (LEF,
flat and Liberty timing per mode and corner in both tools, netlists). The
own checks gave the results in the table below.

======================  =============================================================
Check                   Result
======================  =============================================================
floorplan               every item passed, spares included (162 clusters, reach
                        153.2 um, nearest spare of each kind within 164.8 um against
                        165 um)
scan shift              10 chains shift 5,208 cycles
four-state reset        passed (outputs known 500 ``core_clk`` cycles after reset)
clock trees             ``core_clk`` skew 0.376 ns, insertion 2.672 ns (latest sink
                        ``A_CLK`` of slice macro 1); ``mem_clk`` 0.154 / 1.220 ns;
                        ``tx_clk`` 0.237 / 1.253 ns
hold cells              2.222% of standard-cell area (limit 8%)
power report            idle 12.80% of full load at the slow corner (limit 15%),
                        5.91 mW against 46.18 mW of standard cells; both runs at
                        6.734 ns, the full-load run failing its pass timing alone
                        (10 failures), so only its activity was used
grid electromigration   worst ratio 0.189 of the technology LEF's limits, on the
                        currents of the separate ``power`` and ``ir`` run, because
                        the whole run wrote none
======================  =============================================================

The make target ended with exit code 2 after 32 min 50 s, because the
grid electromigration check found no currents from the whole run. The
reports are in ``runs/grade-148-first-pass/`` under the prefix ``g148-1_``.
The idle and full-load activity were dumped with the power dump of
``2a308b5`` and the report read them without error. A clean run of the
release at that commit stopped in the same report on its idle trace, which
held a real variable that OpenROAD's VCD reader refuses. The power dump now
removes real variables from the trace (``f220784``).

4 Run g148-2
============

Two causes of g148-1's misses were mended in the flow as grade settings
that the release leaves off (``d65b528``). Each macro's clock gate is now
placed in front of the macro's clock pin, just outside its halo, before the
tree is built. The functional routed ECO repairs setup with a margin of
0.15 ns. Run g148-2 rebuilt the grade from synthesis at ``d65b528`` in a
folder of its own (8 threads, 1 h 19 min to GDS), which then replaced that
of g148-1, and ``make grade-signoff`` ran on it at ``953136a``. Synthesis,
floorplan and placement equal those of g148-1. The table below compares the
two runs.

=========================================  ====================  ====================
Figure                                     g148-1                g148-2
=========================================  ====================  ====================
setup after the tree                       +0.050 ns             +0.054 ns
setup at global route, before repair       -0.744 ns (240)       -0.671 ns (262)
setup at global route, after repair        -0.276 ns (23)        -0.213 ns (22)
global route overflow                      0                     0
setup after extraction (flow)              +0.176 ns             +0.182 ns
routed ECO hold cells (func/shift/capt.)   137 / 22 / 0          102 / 16 / 0
sign-off setup, func, slow                 -0.0705 ns (8)        -0.286 ns (3)
sign-off hold, worst                       +0.081 ns             +0.072 ns
sign-off pin slew                          2 pins over           none over
sign-off checks passed                     25                    28
=========================================  ====================  ====================

The whole ``signoff run`` of g148-2 in ``make grade-signoff`` passed 28
checks, ``electrical`` among them, and left ``slack`` and ``record`` open.
Its verdict read SIGNOFF FAIL only because the pending list still held
g148-1's slew row, under which nothing failed, and the make target ended
with exit code 2 after 35 min 51 s for that reason alone. With the list
brought to g148-2, a second whole run on the same build gave SIGNOFF OPEN:
29 checks passed, and ``slack`` and ``record`` open. ``power`` passed with
44.79 mW and ``ir`` with 0.107% on VDD and 0.100% on VSS.

The views of g148-2 were written and every load check passed. The own
checks gave the results in the table below, and their reports are in
``runs/grade-148-first-pass/`` under the prefix ``g148-2_``.

======================  =============================================================
Check                   Result
======================  =============================================================
floorplan               every item passed
scan shift              10 chains shift 5,208 cycles
four-state reset        passed
clock trees             ``core_clk`` skew 0.390 ns, insertion 2.669 ns; ``mem_clk``
                        0.153 / 1.222 ns; ``tx_clk`` 0.241 / 1.257 ns; ``scan_clk``
                        0.390 / 2.689 ns
hold cells              2.000% of standard-cell area (limit 8%)
power report            idle 12.82% of full load (limit 15%), 5.92 mW against
                        46.16 mW, the full-load run failing its pass timing alone
grid electromigration   worst ratio 0.163
======================  =============================================================

The routed ECO's setup repair found no path under its margin, because the
flow's nominal parasitics read the failing paths well above it. The setup
miss moved to the input FIFO's read pointer: ``u_core_reset.flush_q[0]``
reaches ``read_gray[7]``, ``read_gray[8]`` and ``read_ptr[7]`` over four
fanout buffers (about 1.5 ns) and a carry chain, with its clock on the
delayed register branch of the tree (2.29 ns).

.. code-block:: text

   u_core_reset.flush_q[0]$_DFF_P_/CLK                2.2855
   u_core_reset.flush_q[0]$_DFF_P_/Q  (8 loads)       2.8989
   fanout23375/X (sg13g2_buf_2)                       3.8922
   fanout23372/X (sg13g2_buf_4)                       4.3860
   fanout25279/X (sg13g2_buf_2)                       4.9198
   fanout23370/X (sg13g2_buf_4)                       5.3582
   ...
   u_in_fifo.read_gray[7]$_DFF_PN0_/D                 8.8241
   slack (VIOLATED)                                  -0.2863

The same register fed every endpoint that g148-1 missed, and in g148-1
its path to ``read_gray[7]`` was already the second worst after the tree
(+0.051 ns). Closing the grade therefore starts with this register's
fanout and with parasitics in the flow that match sign-off's slow
extraction (capacitance times 1.12); neither is part of this pass. The worst
paths of g148-2 are in ``runs/grade-148-first-pass/g148-2_worst_paths.txt``,
and the layout picture ``runs/venc_148_layout.png`` is that of g148-2.
