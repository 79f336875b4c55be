=========================================
Houlton-VENC encoder block: integration
=========================================

.. ----------------------------------------------------------------------
.. integration.rst   notes for the camera-head integrator of venc
.. ----------------------------------------------------------------------

1 Design
========

``venc`` is a flat hard block in IHP SG13G2 that encodes 1080p50 10-bit 4:2:2
video into constant-size slices for the cable link. The camera head carries
one instance. It sits between the frame-memory controller, which feeds it
samples in macroblock order, and the link serializer, which takes its slices.
Its ports, streams and ordering rules are given in the interface
specification, and its function in the block specification.

2 Clocks
========

The block takes four clocks, each on its own port, as the table below gives.
None is divided or generated inside the block.

============  ==========  =========  ==================================  =====
Clock         Frequency   Period     Source                              Edge
============  ==========  =========  ==================================  =====
``core_clk``  118.8 MHz   8.417 ns   camera PLL, 4/5 of the pixel clock  south
``mem_clk``   133.33 MHz  7.5 ns     frame-memory controller             west
``tx_clk``    74.25 MHz   13.468 ns  link serializer                     east
``scan_clk``  25 MHz      40 ns      test controller, scan shift only    south
============  ==========  =========  ==================================  =====

The three functional clocks are asynchronous to each other, and the block
makes no assumption about their phase. The block is timed at the nominal
frequencies, and a clock that runs slower costs only throughput. The block gates its own units when they are
idle, so the functional clocks can run continuously. They must all run while
any reset is asserted or being released, because the reset of one domain is
completed by a handshake with the other two.

The stream ports are timed against their own clock at the block's pins, with
the budgets of the table below. Budgets count from the mean clock arrival at
the block's port registers, the minimum delay is 0 ns, and an
``sg13g2_buf_2`` driver and a 20 fF load are assumed on each signal port.

========================================  ============  ===========  ============
Ports                                     Clock         Input delay  Output delay
========================================  ============  ===========  ============
``in_data``, ``in_valid``                 ``mem_clk``   3.4 ns
``in_ready``                              ``mem_clk``                3.0 ns
``out_data``, ``out_valid``               ``tx_clk``                 6.7 ns
``out_ready``                             ``tx_clk``    5.4 ns
``stat_frame_done``, ``stat_overflow``    ``core_clk``               3.4 ns
========================================  ============  ===========  ============

The status pulses last one ``core_clk`` cycle. A receiver on another clock
must stretch or count them on ``core_clk`` first.

3 Resets
========

Each functional domain has its own active-low reset (``mem_rst_n``,
``core_rst_n``, ``tx_rst_n``). A reset may assert at any time, with no
relation to any clock, and may release at any time. The block synchronizes
each reset into its own clock as a request, stops its ports, and has the
neighbouring domains flush their sides of the shared FIFOs and acknowledge
before the domain's internal reset asserts. The longest exchange, that of
``tx_rst_n``, takes at most 8 ``tx_clk`` and 6 ``core_clk`` edges (158 ns).

The sequence at power-on is the following:

1. Start all three functional clocks.
2. Assert all three resets, in any order.
3. Hold them for at least 16 ``tx_clk`` cycles (215 ns), which exceeds the
   longest exchange, so that every domain is in reset before any is
   released.
4. Release them in any order, and send the first start of frame, which is
   taken once ``in_ready`` is high.

Each domain can also be reset alone, in mid-traffic. The table below gives
what the camera head sees. The interface specification gives the behaviour
of each port in the cycle of the assertion, during the reset and after the
release, with bounds on each delay.

=================  ===========================================================================
Reset alone        Seen at the ports
=================  ===========================================================================
``mem_rst_n``      ``in_ready`` low, the frame in progress dropped with one ``stat_overflow``
                   pulse, slices already complete still sent
``tx_rst_n``       ``out_valid`` low within 5 ``tx_clk`` edges, the slice being sent cut
                   short, output resumed with the first slice of a later frame
``core_rst_n``     ``in_ready`` low, the slice being sent completed with zero words, the
                   configuration back to its reset values, both FIFOs flushed
=================  ===========================================================================

A reset shorter than the exchange still resets the whole domain, as long as
it lasts two cycles of the domain's clock. After ``tx_rst_n`` the link
receiver must find the next slice header with bit 31 set, because the slice
that was cut is not completed.

4 Scan
======

The block has two modes, ``func`` and ``shift``. The test controller sets
``scan_mode`` high for shift, which switches all three functional clock ports
to ``scan_clk``, and drives ``scan_en`` high to open all clock gates and
select the scan path of all flops. In shift the reset pins drive the domain
resets directly and must be held high. In functional use ``scan_mode`` and
``scan_en`` are tied low.

The ten chains lie each within one functional domain, as the table below
gives. Bit ``i`` of ``scan_in`` and ``scan_out`` belongs to chain ``i``.

======  ============  ======================================
Chain   Domain        Contents
======  ============  ======================================
0       ``mem_clk``   input FIFO write side
1 to 8  ``core_clk``  parser to packer, FIFO core sides
9       ``tx_clk``    output FIFO read side, output register
======  ============  ======================================

Chain lengths follow from the synthesized netlist and are not fixed yet. The
SRAM macros are not in the chains, and their BIST ports are held inactive
inside the block.

5 Power
=======

The block has one supply pair, ``VDD`` and ``VSS``, whose pins are the
horizontal TopMetal2 straps of its grid. The SRAM array supply is joined to
``VDD`` inside the block. The grid uses Metal1 rails, Metal5, TopMetal1 and
TopMetal2, so the block obstructs all routing layers over its whole area,
and the SoC connects only to the TopMetal2 supply pins.

The static IR drop of the block is held to the specification's 3% per rail,
measured from the block's own supply pins at the full-load workload. This is
the block's share only. Its drop adds to the drop of the SoC grid in front of
those pins, so the SoC must budget its own grid separately and keep the sum
within its own limit. Power figures for full load and idle are not measured
yet.

6 Hand-off views
================

The views in the table below are built by the repository's Makefile, from
its own checkout and the installed tools, under ``build/venc/``. None of
them is committed.

=============  ==================================================================
View           Content
=============  ==================================================================
GDS            final layout, standard cells and SRAM macros merged
LEF            abstract: outline, pins with their layers, obstructions
Liberty        timing model of the block at each corner: slow (1.08 V, 125 C),
               typical (1.20 V, 25 C) and fast (1.32 V, -40 C)
netlist        final Verilog netlist, with the SRAM macros as instances
SPEF           parasitics extracted from the final layout
SDC            constraints of mode ``func`` and of mode ``shift``
=============  ==================================================================

7 Outline and pins
==================

The block is a 3:2 rectangle. The placed block of run place-4 has a core of
2,092.32 x 1,394.82 um at 53% utilization in a die of 2,115.36 x 1,409.94 um.
The LEF gives the final size. The table below gives the pin sides.

=====  ==============================================================================
Edge   Pins
=====  ==============================================================================
west   ``mem_clk``, ``mem_rst_n``, ``in_data[31:0]``, ``in_valid``, ``in_ready``
east   ``tx_clk``, ``tx_rst_n``, ``out_data[31:0]``, ``out_valid``, ``out_ready``
north  ``stat_frame_done``, ``stat_overflow``, in the gap between the two north slice macros
south  ``core_clk`` and ``core_rst_n`` near the middle, the scan pins at the west end
=====  ==============================================================================

Signal pins are on Metal3 on the west and east edges and on Metal2 on the
north and south edges.

8 Known limits
==============

8.1 Link rate
-------------

A slice carries four macroblocks in at most 256 words (1,024 bytes). The core
needs at least 4 x 263 = 1,052 ``core_clk`` cycles for a slice, so the
highest budget asks of the link

.. code-block:: text

   1,024 bytes / (1,052 x 8.417 ns)   = 1,024 bytes / 8.855 us   = 115.6 MB/s
   74.25 MHz x 4 bytes                                           = 297 MB/s

The link can therefore carry the largest budget with ``out_ready`` high in 39%
of ``tx_clk`` cycles. A 1080p frame at that budget is 2,040 slices, which
occupy the link for 7.03 ms of each 20 ms. The output FIFO holds one slice
beyond the one being sent. When ``out_ready`` stays low for longer, the core
waits before its next slice, and the input stream then slows through
``in_ready``.

8.2 Input rate
--------------

A 1080p frame is 2,088,960 sample beats, which is 78.3% of the ``mem_clk``
cycles in 20 ms. The frame-memory controller must deliver them, with the
start of frame and any packet, within the frame period. The block encodes a
1080p frame in at most 2,373,680 ``core_clk`` cycles of the 2,376,000 in 20 ms
at the reset credit. A larger credit or frame size can exceed the frame
period, which the stream then absorbs through ``in_ready``.

8.3 Configuration
-----------------

A configuration packet must not be sent between a start of frame and the last
beat of that frame's first slice, because it would be held in front of the
samples that release it (section 6.4 of the interface specification). A
packet between frames, or later within a frame, is safe. The slice number in
the header has 13 bits and wraps in frames of more than 8,191 slices, which a
1080p frame (2,040 slices) does not reach.

8.4 Timing views
----------------

The SRAM macros' fast timing views are characterized at -55 C, and are used
at the fast corner of -40 C. Hold figures at the fast corner rest on them.

8.5 Status
----------

The block is not signed off. No figure of timing, power, IR drop or area has
been measured yet, and the views above have not been built.
