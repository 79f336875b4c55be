=============================
First whole sign-off of venc
=============================

.. ----------------------------------------------------------------------
.. signoff-1.rst   record of the first whole sign-off run of venc
.. ----------------------------------------------------------------------

1 Run
=====

``signoff run signoff/venc.toml`` ran every check on the routed block of run
``route-2`` (RTL of commit ``2aa259a``, flow scripts of commit ``4d9f2bf``),
and ``make own-checks`` then ran the project's own checks on the same
database with the sign-off parasitics. The verdict was SIGNOFF FAIL: 27
checks passed, ``rtl`` failed, and ``slack``, ``electrical`` and ``record``
stayed open. The excerpts are in ``runs/signoff-1/``.

2 Results
=========

The table below gives the main figures.

===================================  ==================================  =========
Figure                               Value                               Verdict
===================================  ==================================  =========
Setup slack, slow, func              +0.595 ns                           pass
Hold slack, func, typical / fast     -0.049 / -0.077 ns (3 endpoints)    open
Hold slack, shift, fast              -0.300 ns (48 endpoints)            open
DRC, LVS, routing, antenna           0 markers, clean                    pass
Static IR drop                       0.12% (1.46 mV)                     pass
Power, workload, typical             46.5 mW                             pass
Idle power of the cells, slow        8.39% of full load                  pass
Hold cells                           1,719 cells, 2.51% of area          pass
core_clk skew / insertion            0.789 / 3.403 ns                    fail
mem_clk, tx_clk skew / insertion     0.032 / 1.153, 0.230 / 1.256 ns     pass
Grid electromigration, worst ratio   0.113                               pass
Coverage, lines / branches           99.3% / 98.6%                       pass
Mutants, all / control               26 of 30 / 20 of 20                 pass
===================================  ==================================  =========

3 Open items
============

The hold misses are on three functional paths from ``u_rate.rd_addr1`` to a
slice-buffer macro address pin, and on the shift paths from ``scan_in[0]``
into the input FIFO's read-pointer synchronizers, whose scan input sits next
to the port. No hold repair runs after detailed routing. The ECO script adds
the buffers, but its incremental detailed route did not converge.

The electrical misses are one SRAM data pin over the slew limit, five
first-level buffers of the clock tree builder with 16 loads against the
kit's fanout limit of 8, and eight ``scan_in`` ports whose stitched nets
have no port buffer.

The ``rtl`` check reported 142 registers of the DCT's transpose row 1 and its
first column-pass sums with next states that differ from the RTL. The
``equiv`` check between the final and the synthesized netlist passed, and
``gatesim`` passed all twelve bench runs on both netlists, which compare
every output word with the model. The cause was not found in this run.

The ``core_clk`` tree misses the 0.6 ns skew and 2.7 ns insertion delay
targets, as ``runs/first-route.rst`` explains. ``record`` waits for a run
with ``--record``. The shift-mode clock report was not run in this pass,
because the report target then stopped at the functional failure.
