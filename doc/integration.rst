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

The block is built with one trial lane. Every measured figure below names
the run it comes from. Most come from the integration run of the one-lane
block, on its final database after the hold ECO. The clock trees and the
scan chains come from the release run of release 1.5 (run rel12, commit
``ee0932e``), whose layout is new in every layer (section 9.1). The supply
figures and the port margins of the views are those of release 1.3 (run
rel-d, commit ``513aa42``), an earlier layout built from the same
synthesized netlist as the integration run with the clock trees of
specification section 13.2.

2 Outline
=========

The block is a rectangle with its origin at the lower-left corner of the
die. The table below gives its size in the integration run.

==========================  =========================  ==========================
Figure                      Value                      Source
==========================  =========================  ==========================
die (LEF ``SIZE``)          2,075.52 x 1,383.48 um     integration run, database
core                        2,052.48 x 1,368.36 um     integration run, database
core origin in the die      (11.52, 7.56) um           integration run, database
aspect of the die           1.500                      integration run, database
utilization at floorplan    53%                        integration run, floorplan
==========================  =========================  ==========================

The die size follows the synthesized cell area, so it moves with every
synthesis. The LEF of the release run gives the final size.

The block obstructs Metal1 to Metal5 and TopMetal1 over the whole die. Its
TopMetal2 carries only the supply pins (section 8), and the parent may route
TopMetal2 between them at the technology's spacing. No parent wire may cross
the block on any other layer.

3 Pins
======

Every signal pin is a 0.20 x 0.72 um rectangle that touches the die edge, on
Metal3 on the west and east edges and on Metal2 on the north and south
edges. The pins of one group sit at a pitch of 0.84 um (west and east) or
0.96 um (north and south). The table below gives the groups and their span
along the edge, measured from the die origin in the integration run. The LEF
gives each pin's exact position.

=====  ======  ===================================================  ============================
Edge   Layer   Pins                                                 Span along the edge (um)
=====  ======  ===================================================  ============================
west   Metal3  ``in_data[31:0]``, ``in_valid``, ``in_ready``,       y = 1,019.34 to 1,048.74
               ``mem_clk``, ``mem_rst_n``
east   Metal3  ``out_data[31:0]``, ``out_valid``, ``out_ready``,    y = 417.90 to 447.30
               ``tx_clk``, ``tx_rst_n``
north  Metal2  ``stat_frame_done``, ``stat_overflow``               x = 1,191.84 to 1,192.80
south  Metal2  ``core_clk``, ``scan_clk``, ``core_rst_n``           x = 1,036.32 to 1,038.24
south  Metal2  ``scan_in[9:0]``, ``scan_out[9:0]``, ``scan_en``,    x = 2.40 to 71.52
               ``scan_mode``
=====  ======  ===================================================  ============================

The west group lies below the input FIFO macro and the east group above the
output FIFO macro, in the band of logic between the two macro rows. The
status pins lie in the gap between the two north slice macros, and
``core_clk``, ``scan_clk`` and ``core_rst_n`` in the gap of the south row
near the middle of the die, where the ``core_clk`` tree starts. The other
scan pins take the free south-west corner.

4 Clocks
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
frequencies. A clock that runs slower costs throughput, and it lengthens the
reset hold and spacing, which scale with the slowest functional clock
(section 6). The block gates its own units when they are idle, so the
functional clocks can run continuously. They must all run while any reset is asserted or being
released, because the reset of one domain is completed by a handshake with
the other two.

Each clock pin of the timing views carries the earliest and latest arrival
at the block's clock sinks as ``min_clock_tree_path`` and
``max_clock_tree_path``. OpenSTA applies them to the block's clock pins
while the parent's clocks are ideal, and they give the parent's clock tree
the insertion delay to balance against. The table below gives them at the rising edge, without derates, beside the
insertion delay and skew that the clock tree report measures at the slow
corner with the 5% late derate against the specification's 2.7 ns and
0.6 ns.

============  ===============  ===============  ===============  ======================  ======================
Clock         Views, slow ns   Views, typ ns    Views, fast ns   Insertion, report       Skew, report
============  ===============  ===============  ===============  ======================  ======================
``core_clk``  2.059 to 2.462   1.303 to 1.578   0.889 to 1.062   2.660                   0.442
``mem_clk``   0.954 to 1.104   0.609 to 0.713   0.416 to 0.484   1.219                   0.165
``tx_clk``    0.921 to 1.123   0.595 to 0.725   0.409 to 0.492   1.242                   0.215
``scan_clk``  2.059 to 2.462                    0.891 to 1.063   2.675                   0.442
============  ===============  ===============  ===============  ======================  ======================

The figures come from the views and the clock tree report of release 1.5
(run rel12). Every domain meets the specification's 2.7 ns and 0.6 ns.
``scan_clk`` reaches the registers of all three domains in modes ``shift``
and ``capture``, with the same figures in both, and has views at the slow
and fast corners only (section 9).

5 Port budgets
==============

The stream and status ports are timed against their own clock with the
budgets of the table below. Budgets count from the mean clock arrival at the
block's registers, the minimum delay is 0 ns, and an ``sg13g2_buf_2`` driver
and a 20 fF load are assumed on each signal port.

========================================  ============  ===========  ============
Ports                                     Clock         Input delay  Output delay
========================================  ============  ===========  ============
``in_data``, ``in_valid``                 ``mem_clk``   3.4 ns
``in_ready``                              ``mem_clk``                3.0 ns
``out_data``, ``out_valid``               ``tx_clk``                 6.7 ns
``out_ready``                             ``tx_clk``    5.4 ns
``stat_frame_done``, ``stat_overflow``    ``core_clk``               3.4 ns
========================================  ============  ===========  ============

The load check reads the late and early timing views of each mode and
corner beside the kit's Liberty in a parent netlist that holds one instance
of the block, with no clock tree in the parent. It takes the worst setup and
hold constraint of each input group and the latest and earliest
clock-to-output of each output group at 20 fF, and holds them to the limits
that the budgets leave. With the period ``T``, the setup uncertainty
``U``, the hold uncertainty of 0.05 ns, the budget ``B`` and the reference
arrival ``R``, the limits are

.. code-block:: text

   input setup constraint   <=  T - U - B - R
   input hold constraint    <=  R - 0.05
   clock-to-output          <=  T - U - B + R
   clock-to-output          >=  R + 0.05

where ``R`` is the mid-point of the clock pin's two clock tree path figures,
which stands for the mean arrival that the budgets count from. The table
below gives the margin of each group in release 1.3 (run rel-d). Every
margin is positive at every corner.

========================================  =========  =========  =========  =========  =========  =========
Ports                                     Setup      Hold       Setup      Hold       Setup      Hold
                                          slow ns    slow ns    typ ns     typ ns     fast ns    fast ns
========================================  =========  =========  =========  =========  =========  =========
``in_data``, ``in_valid``                 2.117      1.163      2.801      0.687      3.178      0.424
``in_ready``                              3.432      0.738      3.767      0.419      3.952      0.255
``out_data``, ``out_valid``               5.593      0.475      5.890      0.279      6.061      0.175
``out_ready``                             4.596      1.237      5.761      0.746      6.439      0.468
``stat_frame_done``, ``stat_overflow``    3.712      0.571      4.155      0.314      4.378      0.201
========================================  =========  =========  =========  =========  =========  =========

The table below gives the arcs behind the slow and fast margins. The hold
margins of the outputs come from the early models.

========================================  ================  ===============  ===============
Ports                                     Arc               Slow ns          Fast ns
========================================  ================  ===============  ===============
``in_data``, ``in_valid``                 setup, hold       0.740, -0.190    0.256, -0.029
``in_ready``                              clock-to-output   1.811 to 1.871   0.750 to 0.773
``out_data``, ``out_valid``               clock-to-output   1.586 to 1.836   0.688 to 0.769
``out_ready``                             setup, hold       2.012, -0.226    0.767, -0.056
``stat_frame_done``, ``stat_overflow``    clock-to-output   2.884 to 3.318   1.228 to 1.366
========================================  ================  ===============  ===============

At the fast corner the check also times hold at every stream and status
port (every scan port in mode ``shift``) twice, against the port's clock at
the block's clock pin with 0 ns of delay, 0.05 ns of hold uncertainty, an
``sg13g2_buf_2`` driver on every input and 20 fF on every output. The first
time is through the models in the parent, in OpenSTA and again in OpenROAD.
The second is the block's own flat timing from the netlist, the fast SPEF
and the mode's SDC without derates. Each port's two hold slacks must agree
within 10 ps. The models take an ideal edge at every port, while the driver
gives an edge of up to 18 ps at the fast corner (14 ps at the clock pins),
and a cell's delay moves by up to about half of its input edge, which gives
9 ps. The output tables add at most 1 ps between their load points. In
release 1.3 (run rel-d) the largest difference was 8.3 ps (``scan_out[9]``
in mode ``shift`` and ``out_data[27]`` in mode ``capture``). Mode ``capture`` is compared on its
tester ports as mode ``shift`` is on the scan ports.

The reset pins carry setup arcs that stand for the 7.5 ns bound of the
block's constraints. The resets are asynchronous, and the parent bounds
their delay in its own constraints.

6 Resets
========

Each functional domain has its own active-low reset (``mem_rst_n``,
``core_rst_n``, ``tx_rst_n``). A reset may assert at any time, with no
relation to any clock, and may release at any time. The block synchronizes
each reset into its own clock as a request, stops its ports, and has the
neighbouring domains flush their sides of the shared FIFOs and acknowledge
before the domain's internal reset asserts. No port accepts a transfer while
the logic behind it, on either side of a FIFO, is in reset or flushing. An
exchange takes at most 8 edges of the domain's own clock and 6 of a
neighbour's. At the rated clocks the longest, that of ``tx_rst_n``, takes
158 ns.

6.1 Power-on sequence
---------------------

The resets are applied in the following sequence at power-on:

1. Start all three functional clocks.
2. Assert all three resets, in any order.
3. Hold them for at least 16 cycles of the slowest functional clock (215 ns
   at the rated clocks), which exceeds the longest exchange, so that every
   domain is in reset before any is released. The synchronizer and
   handshake flops have no reset of their own and settle only while the raw
   resets are held.
4. Release them in any order, and send the first start of frame, which is
   taken once ``in_ready`` is high.

While the resets are held, ``in_ready``, ``out_valid``,
``stat_frame_done`` and ``stat_overflow`` are low, and ``out_data`` is not
defined. After the release the configuration holds its reset values.

6.2 One reset alone
-------------------

Each domain can also be reset alone, in mid-traffic. The table below gives
what the camera head sees at the ports. The interface specification
(section 6.5) gives the behaviour of each port in the cycle of the
assertion, during the reset and after the release, with bounds on each
delay.

=================  ===========================================================================
Reset alone        Seen at the ports
=================  ===========================================================================
``mem_rst_n``      ``in_ready`` low within 5 ``mem_clk`` edges, the frame in progress dropped
                   with one ``stat_overflow`` pulse and its slices sent as for any dropped
                   frame, ``in_ready`` high again within 111 ns of the release
``tx_rst_n``       ``out_valid`` low within 5 ``tx_clk`` edges, the slice being sent cut
                   short, output resumed with the first slice of a frame, whose header
                   has bit 31 set
``core_rst_n``     ``in_ready`` low within 64 ns, the slice being sent completed with zero
                   words, no new slice within 88 ns, the status outputs low, both FIFOs
                   flushed and the configuration back to its reset values
=================  ===========================================================================

A reset shorter than the exchange still resets the whole domain, as long as
it lasts two cycles of the domain's clock. Before a raw reset is asserted
again, it must keep the spacing from its previous release and assertion that
the interface specification gives in section 6.5. Resets may overlap in any
order, and each overlap completes. After ``tx_rst_n`` the link receiver must
find the next slice header with bit 31 set, because the slice that was cut is
not completed.

7 Scan
======

The block has three modes, ``func``, ``shift`` and ``capture``. In
functional use ``scan_mode`` and ``scan_en`` are tied low. For shift, the
test controller drives the following:

1. ``scan_mode`` high, which switches all three functional clock ports to
   ``scan_clk`` at the clock multiplexers beside them.
2. ``scan_en`` high, which opens every clock gate and selects the scan input
   of every flop.
3. ``mem_rst_n``, ``core_rst_n`` and ``tx_rst_n`` held high, because in
   shift the reset synchronizers are bypassed and the reset pins drive the
   domain resets directly.
4. ``scan_clk`` at up to 25 MHz. The shift constraints give the tester
   8 ns, a fifth of the period, on each side of the block, so ``scan_in``
   changes at most 8 ns after a ``scan_clk`` edge and ``scan_out`` is
   strobed 8 ns before the next one.

The ten chains each lie within one functional domain. Bit ``i`` of
``scan_in`` and ``scan_out`` belongs to chain ``i``. The table below gives
the chains of release 1.5 (run rel12), whose chain list holds 10,148 flops,
91 of them spare flops (specification, section 12.5).

======  ============  ============================  ======================================
Chain   Domain        Flops                         Contents
======  ============  ============================  ======================================
0       ``mem_clk``   92                            input FIFO write side
1 to 8  ``core_clk``  1,235 each, 1,234 in chain 5  parser to packer, FIFO core sides
9       ``tx_clk``    177                           output FIFO read side, output register
======  ============  ============================  ======================================

A full load of the longest chain takes 1,235 ``scan_clk`` cycles, or
49.40 us at 25 MHz. The chains have no lockup latches, and the SRAM macros
are not in the chains.

For capture, ``scan_mode`` and the three resets stay high and ``scan_en`` is
low, so every flop takes its functional input and every clock gate follows
its own enable. ``scan_en`` changes only while ``scan_clk`` is low, between
the last shift edge and the capture pulses and again before the unload. The
functional clocks are held still, and one or more ``scan_clk`` pulses at
the shift period capture. All three domains and the six SRAM macros then
run on ``scan_clk``, and the capture constraints time every path, those that
cross domains in ``func`` included, with the tester's 8 ns on each side.
The macros' contents are not loaded by a pattern, so their read data is
unknown to pattern generation. It is captured by the input FIFO's
``head_data_q`` and ``spare_data``, by the output FIFO's ``out_data_q``,
``skid_head`` and ``skid_tail`` and, through its decode, its read-side
pointer, count and header-flag registers, and by the slice buffer's
``capture`` register. The scan document gives the protocol in full.

The shift timing views give ``scan_in`` setup and hold and ``scan_out``
clock-to-output against ``scan_clk``, and the capture views give every
signal port against ``scan_clk`` with ``scan_en`` low (section 9). The load
check holds them to the tester's 8 ns with the limits of section 5, a setup
uncertainty of 1.0 ns and the reference arrival of ``scan_clk``. The table
below gives the margins in release 1.3 (run rel-d).

=======  =====================  =========  =========  =========  =========
Mode     Ports                  Setup      Hold       Setup      Hold
                                slow ns    slow ns    fast ns    fast ns
=======  =====================  =========  =========  =========  =========
shift    ``scan_in[9:0]``       29.049     0.536      30.279     0.172
shift    ``scan_out[9:0]``      29.319     0.681      30.329     0.230
capture  signal inputs          27.895     1.161      29.762     0.401
capture  signal outputs         29.319     0.443      30.329     0.166
=======  =====================  =========  =========  =========  =========

8 Power grid
============

The block has one supply pair, ``VDD`` and ``VSS``, whose pins are the
horizontal TopMetal2 straps of its grid. The SRAM array supply is joined to
``VDD`` inside the block. The table below gives the pins of the integration
run.

=======  =========  ======  =======  ========  ======================  ==========
Net      Layer      Straps  Width    Pitch     First to last (y)       Span (x)
=======  =========  ======  =======  ========  ======================  ==========
``VDD``  TopMetal2  18      2.20 um  75.60 um  82.06 to 1,367.26 um    core width
``VSS``  TopMetal2  18      2.20 um  75.60 um  44.26 to 1,329.46 um    core width
=======  =========  ======  =======  ========  ======================  ==========

The straps run from x = 11.52 to 2,064.00 um, the width of the core, so they
end 11.52 um inside each side edge. Because TopMetal1 is obstructed, the
parent connects on TopMetal2 only, with straps laid on the block's straps or
with TopMetal2 stubs from the die edge to their ends.

The block is held to the specification's static IR drop of 3% per rail
(32.4 mV at 1.08 V), measured from its own supply pins at the full-load
workload. The parent's grid drop in front of those pins adds to it, so the
IR-drop limit is shared between the levels, and the parent has 3% minus
the block's own drop. The table below gives the figures.

==================================  ==============================  ==========================================
Figure                              Release 1.3 (rel-d)             Earlier figure
==================================  ==============================  ==========================================
full-load power, typical corner     50.1 mW (41.8 mA at 1.20 V)     46.3 mW (38.6 mA at 1.20 V)
static IR drop of the block         0.18% (2.15 mV)                 0.33% (3.97 mV)
share left to the parent            2.82%                           2.67% on the earlier figure
worst grid current to DC limit      0.209 (Metal1 rail)             0.131 (Metal1 rail)
==================================  ==============================  ==========================================

The earlier figures come from the sign-off of the two-lane block (run record
"Sign-off from a clean checkout"), which holds 41,122 logic cells against
the 35,615 of the one-lane block. They show the scale of the figures and are
not the one-lane block's.

9 Timing views and constraints
==============================

``make views`` writes the hand-off views from the final database into
``views/`` of the build folder, and ``make views-check`` loads them as the
parent would. The table below gives the views.

==================================  ==================================================================
File                                Content
==================================  ==================================================================
``venc.gds``                        final layout, standard cells and SRAM macros merged
``venc.lef``                        abstract: outline, signal pins with their layers, supply pins on
                                    TopMetal2, obstructions on Metal1 to Metal5 and TopMetal1
``venc.v``                          final netlist without fill, SRAM macros as instances
``venc_func_{slow,typ,fast}.lib``   late timing model of mode ``func`` at each corner
``venc_func_*_early.lib``           early timing model of mode ``func`` at each corner
``venc_shift_{slow,fast}.lib``      late timing model of mode ``shift`` for the scan ports
``venc_shift_*_early.lib``          early timing model of mode ``shift`` at each corner
``venc_capture_{slow,fast}.lib``    late timing model of mode ``capture`` for the tester ports
``venc_capture_*_early.lib``        early timing model of mode ``capture`` at each corner
``venc_capture.sdc``                constraints of mode ``capture`` as the timer holds them
``venc_{slow,typ,fast}.spef``       parasitics extracted from the final layout at each corner
``venc_func.sdc``                   constraints of mode ``func`` as the timer holds them
``venc_shift.sdc``                  constraints of mode ``shift`` as the timer holds them
==================================  ==================================================================

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C). Each timing model is written in a session with only its
own corner loaded, because with several corners loaded the fast model takes
the slow clock-to-output and hides hold misses at the parent. The models are
written without the ports' driving cell, which the timer would otherwise
add to every arc from the clock pins. The arcs carry no OCV derate, so the
parent applies its own to them. The models also carry the supply pins as
``pg_pin`` groups on the corner's voltage.

Each mode and corner has two models of the same cell ``venc``. The late
model gives every output its latest clock-to-output, and the early model
(library name with ``_early``) its earliest. Both give every input the setup
constraint of its latest path and the hold constraint of its earliest path.
A parent reads them as the max and min library of the corner, which
OpenSTA and OpenROAD both accept:

.. code-block:: tcl

   define_corners slow fast
   read_liberty -corner fast -max venc_func_fast.lib
   read_liberty -corner fast -min venc_func_fast_early.lib

The clock-to-output tables are measured rather than taken from the timer's
model writer. The writer's table of an output reads, at a parent load, the
arrival at about 22 fF more load than the flat block sees, which put the
clock-to-output about 30 ps late at the fast corner and made the parent's
output hold that much optimistic. Each table now holds,
at each of its load points, the earliest or latest arrival at the port with
that load less the output's pin capacitance. Because every output comes
straight from a register, the earliest and latest clock-to-output of an
output differ by at most 2 ps at the fast corner.

The modes ``shift`` and ``capture`` have models at the slow and fast
corners only, and the specification judges setup at the slow corner and
hold at both. The parent needs the ``shift`` models for its scan paths,
``scan_in`` and ``scan_out`` against ``scan_clk``, which no ``func`` model
times. The tester's pattern generator and the parent also need the block's
port timing on ``scan_clk`` with ``scan_en`` low, which neither the
``func`` models (functional clocks) nor the ``shift`` models (``scan_en``
high, functional inputs blocked at the flops) give, so mode ``capture`` has
models of its own.

Each signal pin of the abstract carries antenna figures for the block's
side of its net, measured on the routed database. ``ANTENNAGATEAREA`` is the
sum of the gate areas of the cell inputs on the net, and ``ANTENNADIFFAREA``
the diffusion area of its driver or antenna diode, as the kit's cell LEF
gives them. Both are written without a layer, so they apply on every layer.
``ANTENNAPARTIALMETALAREA`` and ``ANTENNAPARTIALCUTAREA`` give, for each
layer, the area of the net's metal (wire segments with their extensions,
router patches, via enclosures and cell pin shapes, without the pin shape
itself) and of its via cuts, with overlaps counted once. The views check
reads every figure back from the LEF in a fresh session and compares it
with the routed database.

The kit's extraction rules hold one model, so every SPEF extracts the
nominal model. The kit's min and max rule sets differ from nominal in
capacitance only, by 10 to 15%, so the slow SPEF scales the nominal
capacitances by 1.12 and the fast SPEF by 0.88, the factors of the sign-off
extraction. Via resistance is that of the technology LEF.

Each SDC is written with all three corners loaded. Its port budgets name the
register nearest the mean clock arrival at every corner as the reference
pin, so it reads with the block's netlist alone. The SRAM fast timing views
are characterized at -55 C and are used at the fast corner of -40 C, so hold
figures at the fast corner rest on them.

9.1 Layout and masks
--------------------

Release 1.5 has one layout, built by make from the block's own sources and
judged by one sign-off configuration. Its RTL holds the fill word and meets
the output FIFO's flush rule on a core reset (interface specification,
sections 2.2 and 6.5). The layout keeps the spare-cell clusters of
specification section 12.5 for a later change in the metal and via layers.
It is placed and routed afresh, so every mask differs from those of release
1.4. The parent must take the GDS, LEF, timing models, netlist, SPEF and SDC
of release 1.5 together, and must not combine any of them with a view of
release 1.4.

In release 1.4 the fill word was a change in the metal and via layers on
that release's spare cells. Its patches, scripts and sign-off configuration
are kept in ``eco/fill_word/`` outside the build, and they run at commit
``9b278bb`` (``make fill-word-signoff``).

10 SRAM test pins
=================

The six SRAM macros keep their BIST ports inside the block, tied inactive by
the SRAM wrappers, so no memory test is reachable from the block's ports.
The table below gives the tie state of their test and trim pins.

=================================================  ======================  ==============================
Pins                                               Macros                  Tied to
=================================================  ======================  ==============================
``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``,     all six                 0
``A_BIST_WEN``, ``A_BIST_REN``, ``A_BIST_ADDR``,
``A_BIST_DIN``, ``A_BIST_BM``
``B_BIST_*`` (same set on port B)                  input and output FIFO   0
``A_DLY``                                          all six                 1, nominal read timing
``B_DLY``                                          input and output FIFO   1, nominal read timing
``A_BM``                                           all six                 all ones, every bit written
``B_BM``, ``B_DIN``, ``B_WEN``                     input and output FIFO   0, port B only reads
``A_REN``                                          input and output FIFO   0, port A only writes
=================================================  ======================  ==============================

The SRAM clock pins are gated by the block's own clock gates, whose test
enable is ``scan_en``, so in shift every macro clock runs on ``scan_clk``.
The macros' outputs are not captured while the chains shift.

11 Operating limits
===================

11.1 Link rate
--------------

A slice carries four macroblocks in at most 256 words (1,024 bytes). The
core needs at least 4 x 263 = 1,052 ``core_clk`` cycles for a slice, so the
highest budget asks of the link

.. code-block:: text

   1,024 bytes / (1,052 x 8.417 ns)   = 1,024 bytes / 8.855 us   = 115.6 MB/s
   74.25 MHz x 4 bytes                                           = 297 MB/s

The link can therefore carry the largest budget with ``out_ready`` high in
39% of ``tx_clk`` cycles. A 1080p frame at that budget is 2,040 slices,
which occupy the link for 7.03 ms of each 20 ms. The output FIFO holds one
slice beyond the one being sent. When ``out_ready`` stays low for longer,
the core waits before its next slice, and the input stream then slows
through ``in_ready``.

11.2 Input rate
---------------

A 1080p frame is 2,088,960 sample beats, which is 78.3% of the ``mem_clk``
cycles in 20 ms. The frame-memory controller must deliver them, with the
start of frame and any packet, within the frame period. The block encodes a
1080p frame in at most 2,373,680 ``core_clk`` cycles of the 2,376,000 in
20 ms at the reset credit. A larger credit or frame size can exceed the
frame period, which the stream then absorbs through ``in_ready``.

11.3 Configuration
------------------

A packet takes effect at the first start of frame after it, as the interface
specification gives in section 6.4. The slice number in the header has
13 bits and wraps in frames of more than 8,191 slices, which a 1080p frame
(2,040 slices) does not reach. The status pulses last one ``core_clk``
cycle, so a receiver on another clock must stretch or count them on
``core_clk`` first.

11.4 The 148.5 MHz grade at 60 Hz
---------------------------------

The grade ``venc_148`` runs ``core_clk`` at the camera's 148.5 MHz pixel
clock for 1080p59.94 and 1080p60. At that clock the input stream, not the
core, sets the pace, and the block keeps up with a 60 Hz frame only when the
camera head meets the two conditions below (specification, section 16.4).

1. The frame-memory controller delivers a sample beat in every ``mem_clk``
   cycle (7.5 ns) in which ``in_ready`` is high, with no idle cycle and no
   fill word between the first and the last sample of a frame.
2. The configured credit is at most 28,000. A configuration packet that sets
   it must come before the first start of frame after power-up and after
   every ``core_rst_n``, because that reset returns the configuration to its
   reset values. At power-up the packet goes ahead of the first start of
   frame of section 6.1.

The reset configuration, with its credit of 105,200, is not safe at 60 Hz.
With it a frame can overrun its 2,475,000 cycles by about 63,000 and hold
``in_ready`` low for about 207,000 cycles, against the 147,360 that the frame
leaves. The block accepts any credit up to 107,520 and does not check the
limit.

At the limit a frame can take at most 571 full re-encodes (7.0% of its
macroblocks), against 865 (10.6%) at 50 Hz, and a macroblock that misses
once the credit is spent is sent in fallback.

The grade is a layout of its own. Its die is 2,098.08 x 1,398.60 um
(aspect 1.500) with the core at the same origin, (11.52, 7.56) um, sized at
53% from the grade's own synthesized cells (run g148-1). Its pins lie on the
same edges, in the same groups and order, and on the same layers as those of
section 3, and the macros stand in the same arrangement. The spans along the
edges move with the outline, so the grade's LEF gives each pin's position.
The release's outline of section 2 and the grade's outline are not
interchangeable in the parent's floorplan.

12 What was not checked
=======================

The items below are not covered by the views or by their load check.

* The load check does not read the GDS, which is a copy of the final GDS
  that the sign-off DRC and LVS read.
* The arcs carry no OCV derate, so the margins of section 5 are nominal. The
  block's sign-off times the same port paths with 5% OCV against the
  budgets.
* The models' arcs are scalar in the input edge, so a parent's slow edge
  at a clock or data pin is not followed. The flat comparison of section 5
  bounds the effect of an ``sg13g2_buf_2`` edge at the fast corner only.
* The flat comparison cannot tell the early model from the late one at the
  outputs, because their difference (at most 2 ps) lies well within its
  10 ps tolerance.
* The reference arrival of the load check is the mid-point of the clock tree
  path figures, not the exact mean over the registers.
* The antenna partial areas of the LEF are the whole net on each layer,
  which overstates the area that a lower layer connects before the pin
  layer is built. No ``ANTENNAMAXAREACAR`` is given, so the parent does not
  see the block's own cumulative ratios. The LEF check reads the figures
  back against the same measurement that wrote them, and the measurement
  itself was compared once with OpenROAD's ``check_antennas`` on the 51
  single-gate input nets, not in a script.
* The models carry no power figures. Section 8 gives the block's power.
* Modes ``shift`` and ``capture`` have no typical-corner model, and no
  pattern generation or fault simulation of capture was run.
* No signal-integrity analysis was run on the parasitics.
