=====================================
Sign-off from a clean checkout
=====================================

.. ----------------------------------------------------------------------
.. release-1.rst   record of make signoff from a clean checkout of venc
.. ----------------------------------------------------------------------

1 Run
=====

``make signoff`` ran in a fresh clone of commit ``4d9f2bf`` with an empty
build folder and an empty ``HOME``. It rebuilt the block from the RTL through
synthesis, scan mapping, floorplan, power grid, placement, scan stitching,
clock trees, hold repair in both modes and corners, routing, fill and the
GDS, wrote the hand-off views (GDS, LEF, Liberty and SPEF at the slow, typical
and fast corners, netlist, SDC of both modes), ran the whole sign-off and
then the project's own checks. Detailed routing took 29 minutes at 8 threads
and ended with 0 violations and 0 antenna violations. The sign-off verdict
was SIGNOFF FAIL: 27 checks passed, ``rtl`` failed, and ``slack``,
``electrical`` and ``record`` stayed open. The excerpts are in
``runs/release-1/``.

2 Results
=========

The table below gives the main figures.

======================================  ====================================  =========
Figure                                  Value                                 Verdict
======================================  ====================================  =========
Setup slack, slow, func                 +0.553 ns                             pass
Hold slack, func, slow / typ / fast     +0.038 / +0.007 / -0.037 ns           open
Hold slack, shift, fast                 -0.302 ns (49 endpoints)              open
DRC, LVS, routing, antenna              0 markers, clean                      pass
Static IR drop                          0.33% (3.97 mV)                       pass
Power, workload, typical                46.3 mW                               pass
Idle power of the cells, slow           8.37% (2.69 of 32.11 mW)              pass
Hold cells                              1,463 cells, 2.14% of area            pass
core_clk skew / insertion               0.764 / 3.324 ns                      fail
mem_clk, tx_clk skew / insertion        0.032 / 1.159, 0.226 / 1.246 ns       pass
scan_clk skew / insertion, shift        0.764 / 5.480 ns                      fail
Grid electromigration, worst ratio      0.131                                 pass
Scan shift simulation, ten chains       pass                                  pass
Four-state reset check                  pass                                  pass
Floorplan check                         pass                                  pass
======================================  ====================================  =========

3 Open items
============

The functional hold miss is at the fast corner on five input-FIFO data pins
(``u_in_fifo.beat_data[29]`` to ``A_DIN[29]``, -0.037 ns). The shift hold
misses run from ``scan_in[0]`` into the ``mem_clk`` reset synchronizer's scan
input (-0.302 ns at the fast corner, 49 endpoints in all). No hold repair
runs after detailed routing.

The electrical misses are three SRAM data pins over the slew limit (0.666 ns
against 0.595 ns), five first-level clock buffers of the tree builder with
16 loads against the fanout limit of 8, and nine ``scan_in`` ports whose
stitched nets have no port buffer.

The ``rtl`` check again reported 142 registers of the DCT transpose with next
states that differ from the RTL, while ``equiv`` and ``gatesim`` on both
netlists passed. The clock trees miss as in ``runs/first-route.rst``.
``record`` waits for a run with ``--record``.

The shift-mode clock report stopped at the functional failure in this run's
make target, and was run by hand on the same database afterwards. The make
target now runs both modes.
