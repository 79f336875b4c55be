========================
First placement of venc
========================

.. ----------------------------------------------------------------------
.. first-placement.rst   first floorplan and placement record of venc
.. ----------------------------------------------------------------------

1 Run
=====

``make place`` took the RTL with two trial lanes (snapshot ``5fe6082c``)
through synthesis, scan flop mapping, floorplan, power grid, timing-driven
global placement, ``repair_design`` and detailed placement in 3 min 24 s at
8 threads. Timing is the slow corner (1.08 V, 125 C) in functional mode with
5% derates, ideal clocks and parasitics estimated from placement. No clock
tree is built, so hold is not judged.

2 Floorplan
===========

After scan mapping, tie cells and the removal of 7,570 ABC buffers, the
standard cells hold 903,497 um2. With the macros' 565,796 um2 at 53%, the core
is 2,041.44 x 1,360.80 um and the die 2,064.48 x 1,375.92 um. That is 1.64
times the cell area that the plan assumed, so the core is 15% wider and
taller than the plan's 1,777 x 1,185 um. The extra width goes to the north
row's gap over the rate controller (470 um) and to the free south-west
corner (338 um), while the south gap keeps 160 um. ``make check-floorplan``
passed every item.

3 Timing
========

The table below gives the setup slack at each stage.

======================  ==============  ==============  ==============
Stage                   core_clk        mem_clk         tx_clk
======================  ==============  ==============  ==============
floorplan               -27.798 ns      3.514 ns        3.168 ns
global placement        -0.377 ns       3.045 ns        1.110 ns
detailed placement      -0.431 ns       3.048 ns        1.070 ns
global route estimate   -0.701 ns       2.985 ns        0.582 ns
======================  ==============  ==============  ==============

At the floorplan no net is buffered yet, so one register drives 627 loads.
The total negative slack of ``core_clk`` after detailed placement is
-9.310 ns over 53 endpoints. Every one of them is a read of the slice buffer
into the quantizer, as the ten worst show.

.. code-block:: text

   slack ns  startpoint                                        endpoint
     -0.431  u_slice_buf.g_macro[3].u_sram.u_macro/A_DOUT[17]  u_quant.coefficient1[1]$_DFFE_PN0P_/D
     -0.430  u_slice_buf.g_macro[3].u_sram.u_macro/A_DOUT[19]  u_quant.coefficient1[3]$_DFFE_PN0P_/D
     -0.375  u_slice_buf.g_macro[3].u_sram.u_macro/A_DOUT[23]  u_quant.coefficient1[7]$_DFFE_PN0P_/D
     -0.354  u_slice_buf.g_macro[3].u_sram.u_macro/A_DOUT[16]  u_quant.coefficient1[0]$_DFFE_PN0P_/D
     -0.332  u_slice_buf.g_macro[1].u_sram.u_macro/A_DOUT[29]  u_quant.coefficient1[13]$_DFFE_PN0P_/D
     -0.319  u_slice_buf.g_macro[3].u_sram.u_macro/A_DOUT[12]  u_quant.coefficient0[12]$_DFFE_PN0P_/D
     -0.319  u_slice_buf.g_macro[3].u_sram.u_macro/A_DOUT[25]  u_quant.coefficient1[9]$_DFFE_PN0P_/D
     -0.314  u_slice_buf.g_macro[1].u_sram.u_macro/A_DOUT[20]  u_quant.coefficient1[4]$_DFFE_PN0P_/D
     -0.307  u_slice_buf.g_macro[3].u_sram.u_macro/A_DOUT[19]  u_quant.spec_word1[19]$_DFFE_PN0P_/D
     -0.297  u_slice_buf.g_macro[1].u_sram.u_macro/A_DOUT[26]  u_quant.coefficient1[10]$_DFFE_PN0P_/D

The macro's clock-to-output is 6.79 ns of the 8.417 ns period. A wire
buffer, the bank multiplexer and the register enable add 1.45 ns in seven
cells. The two banks lie in opposite rows, so the
quantizer's registers can be near only one of them, and placement cannot
close these paths. A plain register at each macro's outputs, beside its
pins, with the bank multiplexer after it, removes them. The worst path that
does not start at a macro has +0.240 ns (``u_quant.reciprocal[1]`` to
``u_quant.s2_high[25]``).

4 Congestion
============

The global route estimate (adjustments of 0.65 on Metal2, 0.5 on Metal3 and
0.15 above) found no overflow on any layer. The table below gives its usage.

=========  ==========
Layer      Usage
=========  ==========
Metal2     42.7%
Metal3     39.6%
Metal4     6.6%
Metal5     4.0%
=========  ==========

The total wire length is 2,914,070 um. The picture is
``runs/venc_layout.png``.

5 Fixes on the way
==================

The first run on the full RTL stopped at global placement, because its check
found three endpoints with no constraint.

.. code-block:: text

   check_constrained: Warning: There are 3 unconstrained endpoints.
     u_core_reset.u_raw_sync.first_stage$_DFF_P_/D
     u_mem_reset.u_raw_sync.first_stage$_DFF_P_/D
     u_tx_reset.u_raw_sync.first_stage$_DFF_P_/D

Each raw reset enters its synchronizer on the data pin, and the timer gives
an input port no arrival without an input delay, so the maximum delay on the
reset ports bound nothing. The functional constraints now give each raw
reset a zero input delay on its own clock, under the same maximum delay and
hold exception, and the early sign-off run passes ``constrained``.

6 Not checked
=============

Hold, the clock tree, routing, parasitic extraction and the fast corner are
not reached. The shift mode is only held to its limits by the early sign-off
run. The scan chains are not stitched, so each scan flop shifts its own
output, and ``scan_in`` and ``scan_out`` are unconnected. The power grid's
widths and pitches are first estimates, and no drop was computed.
