==================================
First clock tree and routed runs
==================================

.. ----------------------------------------------------------------------
.. first-route.rst   record of the first routed runs of venc
.. ----------------------------------------------------------------------

1 Runs
======

Two runs took the stitched database of the RTL at commit ``2aa259a`` (its
netlist equal to the one of run ``place-4``) through the clock trees, hold
repair in both modes and corners, routing on Metal2 to Metal5, fill and the
GDS, at 8 threads. Run ``route-1`` got a sign-off run of every group but
function, power and drop, and run ``route-2`` used the scripts as committed
in ``4d9f2bf``. The table below gives the figures.

==============================================  =====================  =====================
Figure                                          route-1                route-2
==============================================  =====================  =====================
Hold cells, func slow, func fast                150, 55                190, 945
Hold cells, shift slow, shift fast              35, 19                 38, 16
Hold cells added at global route                15                     530
Global route overflow                           0                      0
Antenna violations, global route to final       89 to 0                86 to 0
Detailed route violations                       0                      0
Wire length, vias                               2.806 m, 380 k         2.823 m, 385 k
Setup, slow, core / mem / tx (ns)               +0.822 / 2.020 /       +0.838 / 1.999 /
                                                1.479                  1.317
Hold, slow / fast, flow's extraction (ns)       -0.116 / -0.038        -0.043 / -0.059
core_clk skew / insertion (ns)                  0.608 / 3.285          0.789 / 3.403
mem_clk skew / insertion (ns)                   0.029 / 1.158          0.032 / 1.153
tx_clk skew / insertion (ns)                    0.362 / 1.288          0.230 / 1.256
scan_clk skew / insertion, shift (ns)           0.608 / 5.677          not measured
Hold-cell share of standard-cell area           0.41%                  2.51%
Detailed route time                             1,511 s                1,731 s
==============================================  =====================  =====================

2 Clock trees
=============

The first tree put the clock multiplexer near the middle of its loads, up to
340 um from its port, and left 700 um of unbuffered wire on its output. The
multiplexer is now fixed at its port with an ``sg13g2_buf_16`` beside it,
which saved 0.45 ns. The tree builder then balanced the branches with 206
delay buffers and padded some of them 0.5 to 0.75 ns past the slowest
unpadded branch (2.97 ns). The clock script trims that padding, which cut the
functional hold cells at the slow corner from 1,181 to about 150.

``core_clk`` still misses the insertion delay target (3.285 to 3.403 ns
against 2.7 ns) and, in ``route-2``, the skew target. Its sinks sit behind
two gate levels, a root gate for each unit and the register-level gates that
synthesis adds, and a register-level gate can have up to 1,084 sinks under
the kit's fanout limit of 8. Cloning the register-level gates, or placing the
root gates in the south gap beside the port, is the next fix to try.

``scan_clk`` reached the three multiplexers through one ``sg13g2_buf_2``
across up to 2.4 mm. It now runs on a buffered net with delay cells ahead of
the ``mem_clk`` and ``tx_clk`` multiplexers, so that the mean arrival of each
domain agrees within 0.06 ns in shift mode. Its insertion delay (5.677 ns)
misses the 2.7 ns target.

3 Sign-off of route-1
=====================

The sign-off run on ``route-1`` took 47 minutes with the kit's extra DRC
rules. Crossings, placement, structure, antenna, grid, equivalence,
parasitics, corners, macros, clocks, exceptions, sdc, routing, LVS and DRC
passed on their items. The table below gives what stayed open.

===========  ==================================================================
Check        Open items
===========  ==================================================================
slack        hold, func slow -0.085 ns (slice-buffer data to a macro data pin,
             5 endpoints), fast -0.059 ns (20), shift slow -0.122 ns (6)
electrical   one SRAM data pin over its slew limit, 22 clock buffer outputs
             driving 16 loads against the fanout limit of 8
constrained  ``scan_in`` and ``scan_out`` without port delays in ``func``
===========  ==================================================================

The scan ports now take delays on their chains' clocks in the functional
SDC, and ``route-2`` reduced the fanout misses to five pins. An ECO script
that repairs the last hold misses on the routed database inserted 33 hold
buffers on ``route-1``, but its incremental detailed route stayed at about
2,750 markers (2,474 of them Metal1 spacing) for three iterations and was
stopped. It is not part of the flow's results.
