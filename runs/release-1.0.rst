=============
Release 1.0
=============

.. ----------------------------------------------------------------------
.. release-1.0.rst   record of the release run of venc
.. ----------------------------------------------------------------------

1 Run
=====

``make signoff RECORD=1`` ran from a clean clone with an empty build folder.
It started at commit ``c6b3d24``. The routed ECO of that commit left three
nets over the antenna ratio, so the ECO script was changed to repair
antennas (commit ``04d62b6``), the clone was moved to that commit and
``make signoff RECORD=1`` ran again. The content hashes of every stage up
to routing were unchanged, so only the fill and ECO stages and everything
after them ran again. The database of this run is therefore the one that
a clean build of ``04d62b6`` gives.

The sign-off run of that make wrote ``runs/signoff.csv`` and reported
every check passing, with four checks failing only their pending rows
(``slack``, ``electrical``, ``rtl`` and ``record`` were listed in
``signoff/pending`` but no longer failed). The pending list was then
cleared of them (commit ``b223df3``), and the sign-off command ran once
more on the same database from a clone of that commit, which also reaches
the locked limits.

One ``make signoff`` then ran in a single pass from a clean clone of
commit ``9c83e9e`` (flow as at ``04d62b6``, pending list as at
``b223df3``), with an empty build folder and an empty home folder, at 8
threads, in 122 minutes. Its sign-off run ended ``SIGNOFF PASS venc: 31
passed; not applicable: frozen, rebuilt, levels``, with the same figures
line as below (``record`` 17 of 17 against ``runs/signoff.csv``); the
views check passed 89 of 89, and every own check passed except the clock
trees (the same 2.756 ns and 3.148 ns), so the make ended with exit code
2.

2 Sign-off
==========

The verdict run on the release database gave the lines below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  bench        15 of 15 items passed, 20 s
   PASS  placement    3 of 3 items passed, 42 s
   PASS  structure    6 of 6 items passed, 45 s
   PASS  antenna      1 of 1 items passed, 74 s
   PASS  grid         7 of 7 items passed, 104 s
   PASS  crossings    7 of 7 items passed, 120 s
   PASS  parasitics   3 of 3 items passed, 129 s
   PASS  electrical   19 of 19 items passed, 129 s
   PASS  equiv        6 of 6 items passed, 130 s
   PASS  corners      12 of 12 items passed, 130 s
   PASS  slack        36 of 36 items passed, 135 s
   PASS  coverage     3 of 3 items passed, 150 s
   PASS  macros       15 of 15 items passed, 153 s
   PASS  mutants      2 of 2 items passed, 193 s
   PASS  exceptions   3 of 3 items passed, 220 s
   PASS  clocks       16 of 16 items passed, 221 s
   PASS  constrained  19 of 19 items passed, 221 s
   PASS  sdc          25 of 25 items passed, 221 s
   PASS  gatesim      18 of 18 items passed, 245 s
   PASS  power        6 of 6 items passed, 308 s
   PASS  routing      6 of 6 items passed, 462 s
   PASS  ir           2 of 2 items passed, 497 s
   PASS  rtl          7 of 7 items passed, 613 s
   PASS  lvs          12 of 12 items passed, 743 s
   PASS  drc          3 of 3 items passed, 819 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 143 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS venc: 31 passed; not applicable: frozen, rebuilt, levels

The figures of the recorded run are given in the table below.

================================  ==========================================
Figure                            Value
================================  ==========================================
setup slack, slow corner          +0.178 ns (func)
hold slack, worst                 +0.039 ns (func and shift, fast corner)
hold slack, slow corner           +0.254 ns
static IR drop                    2.22 mV (0.19%)
power, workload, slow corner      50.83 mW (macros 8.39 mW)
die                               2,075.52 x 1,383.48 um, 2,871,440 um2, 1.500
logic cells, placed cells         35,615, 52,427
cell area                         1,124,748 um2
wire length                       2,659,692 um
DRC markers                       0
throughput                        263.00 cycles per pass
================================  ==========================================

3 Own checks
============

The table below gives the project's own checks of the same make.

============================  ======================================================  =======
Check                         Result                                                  Verdict
============================  ======================================================  =======
floorplan targets             53.0% utilization, die 1.500, pin sides and layers      pass
scan shift simulation         10 chains shift in 4,928 cycles                         pass
four-state reset check        no control output unknown after reset                   pass
hand-off views load check     89 checks (LEF, five timing models, two netlists)       pass
clock trees, func             core_clk 2.303 to 2.756 ns, skew 0.453 ns;              fail
                              mem_clk 0.166 / 1.219 ns; tx_clk 0.296 / 1.258 ns
clock trees, shift            scan_clk 2.694 to 3.148 ns, skew 0.453 ns               fail
hold cells                    1,486 cells, 24,266 um2, 2.157% of 8%                   pass
idle power                    idle 3.336 of 35.616 mW, 9.37% of 15% (slow corner)     pass
grid electromigration         worst ratio 0.208 of the LEF's DC limits                pass
============================  ======================================================  =======

The make target ended with exit code 2, because the clock-tree check failed.
Every other own check passed. The clock-tree check fails on insertion delay
alone. ``core_clk`` misses 2.7 ns by 0.056 ns and ``scan_clk`` in shift by
0.448 ns, because the scan clock reaches the ``core_clk`` tree through its
port buffer, a strong buffer and the clock multiplexer. Both skews meet 0.6 ns. The last release read
3.324 ns and 5.480 ns of insertion and 0.764 ns of skew (clock tree record).

4 Hold cells
============

The table below gives the hold cells of the release database by stage.

=============================  =====  =========  =======
Stage                          Cells  Area um2   Share %
=============================  =====  =========  =======
before routing                 1,152  18,811.7   1.673
at global route                163    2,661.7    0.237
routed ECO                     171    2,792.4    0.248
=============================  =====  =========  =======

The three path sets of the known risks take 223 cells (0.324%). No macro to
flop path needed a cell, and most functional cells end at the quantizer's
matrix registers at the fast corner.

5 Not run or not checked
========================

- ``signoff run --release`` was not run, because two clock-tree insertion
  misses stay open.
- Flat timing across a hierarchy does not apply to this flat block.
- The timing models carry no OCV derate and one clock-to-output arc per
  output, and the LEF has no antenna data (integration notes, section on
  what was not checked).
