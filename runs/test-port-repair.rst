==============================
Repair of the test-port nets
==============================

.. ----------------------------------------------------------------------
.. test-port-repair.rst   record of the scan_mode slew repair of venc
.. ----------------------------------------------------------------------

1 Cause
=======

After the carry-tree run (``place-3``), the placed database still broke the
kit's slew limit of 2.51 ns on five pins, all on the net of ``scan_mode``.

.. code-block:: text

   Pin                                    Limit    Slew   Slack
   _77317_/A2                              2.51    3.25   -0.74 (VIOLATED)
   u_tx_clock_mux.u_mux/S                  2.51    3.24   -0.74 (VIOLATED)
   u_core_clock_mux.u_mux/S                2.51    2.94   -0.44 (VIOLATED)
   _77333_/A                               2.51    2.68   -0.18 (VIOLATED)
   _77334_/A2                              2.51    2.68   -0.17 (VIOLATED)

``scan_mode`` selects the three clock multiplexers, one beside each clock
port, and the reset bypass of each domain, so its net crosses the die
(0.51 pF on one ``sg13g2_buf_2``). The functional constraints hold it at 0,
and under that case analysis ``buffer_ports`` gave it no input buffer and
the first ``repair_design`` left its slew alone.

2 Fix
=====

Global placement frees ``scan_en`` and ``scan_mode`` from case analysis
while ports are buffered, and detailed placement frees them for each
repair. A second ``repair_design`` after legalization, followed by an
incremental legalization, inserted one more buffer on the net. The table
below compares the two runs on the same RTL (``1a151a01``).

===============================  ============  ============
Figure                           place-3       place-4
===============================  ============  ============
pins over the slew limit         5             0
worst slew                       3.25 ns       within limit
core_clk WNS, placement          +0.749 ns     +0.751 ns
core_clk WNS, global route       -0.136 ns     +0.101 ns
tx_clk WNS, global route         +0.432 ns     +0.625 ns
placed cells                     53,142        53,122
===============================  ============  ============

The change in slack at the global route estimate comes from the slightly
different placement, not from the repaired net, which carries a constant.

3 Not checked
=============

Capacitance, fanout and slew were checked at the slow corner only, with
placement parasitics. The placed database was not timed in shift mode.
