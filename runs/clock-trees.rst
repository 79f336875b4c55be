=====================================
Clock trees of the one-lane block
=====================================

.. ----------------------------------------------------------------------
.. clock-trees.rst   record of the clock tree changes of venc
.. ----------------------------------------------------------------------

1 Cause
=======

The last release measured ``core_clk`` at 3.324 ns of insertion delay and
0.764 ns of skew on the routed block, against 2.7 ns and 0.6 ns. The tree
of the one-lane placement (run ``cts-a`` below, before any change) showed
where the time goes. Its deepest register, behind a register-level gate of
1,066 flops, arrived through seven buffer levels below that gate, and the
tree builder then padded the shallower branches, the macro clock pins among
them, with chains of up to 16 delay buffers.

.. code-block:: text

   u_core_clock_mux.u_mux        sg13g2_mux2_1    0.229
   core_root_buffer              sg13g2_buf_16    0.406
   clkbuf_0_core_root            sg13g2_buf_8     0.693   700 um north
   clkbuf_1_0_0_core_root        sg13g2_buf_8     0.854
   u_parse_gate.u_gate           sg13g2_slgcp_1   1.162
   clkbuf_0_parse_clk ... leaf   4 levels         1.523
   _64026_ (register level)      sg13g2_slgcp_1   1.756
   clkbuf_0__31525_ ... leaf     7 levels         2.955

2 Changes
=========

Each change below was judged on the placed database of the same netlist,
at the slow corner with placement parasitics, before routing.

- Register-level gates with more than 32 flops are split into copies of at
  most 32 flops by recursive bisection of their placement, each placed at
  the middle of its flops. 222 copies were made. With 64 flops a copy, the
  builder gave each copy one buffer driving 16 leaf buffers, over the fanout
  limit.
- The trunks are buffered every 600 um instead of 200 um. At 2.5 ohm and
  0.145 fF per um, 600 um of clock wire adds about 65 ps, less than the
  buffer stage that the shorter spacing added.
- The first buffer of each net is an ``sg13g2_buf_16``.
- Where the builder still gives a buffer more than 8 loads (the register
  trees of ``mem_clk``, ``tx_clk`` and one lane net), the buffer is split
  into copies of at most 8 loads.
- The trim of the builder's delay buffers stays. Without it the builder's
  own balancing left the latest register 0.5 to 0.6 ns after the deepest
  unpadded one (runs ``cts-g`` and ``cts-j``).

Two other ideas were tried and dropped. Splitting the root gates too
(``cts-h``) added levels above the register-level gates and moved the
latest register later. The builder's option that ignores sink insertion
delays (``cts-k``) stopped its balancing altogether and spread the
registers from 1.43 to 3.38 ns.

3 Figures
=========

The table below gives ``core_clk`` at placement for each run of the same
placed netlist.

=======  ==========================================  ======  ======  ========
Run      Change                                      Min ns  Max ns  Skew ns
=======  ==========================================  ======  ======  ========
cts-a    split at 64, buffers every 200 um, trim     2.492   3.069   0.577
cts-f    split at 32, buffers every 600 um, trim     2.468   2.954   0.486
cts-g    split at 64, every 600 um, no trim          2.548   3.549   1.001
cts-h    cts-f with root gates split at 64           2.583   3.150   0.567
cts-j    cts-h without trim                          2.583   3.267   0.684
cts-k    cts-f ignoring sink insertion delays        1.433   3.380   1.947
cts-m    cts-f with ``sg13g2_buf_16`` first buffers  2.516   2.873   0.357
=======  ==========================================  ======  ======  ========

The deepest unpadded register stays at about 2.67 ns in every run, which
is the floor of this structure at placement. The derivation in the
specification (section 13.1) gives 2.11 ns for a tree of the kit's fanout
limit, and the difference is the builder's binary branching near the top
of each net, which adds two buffer levels.

4 Routed figures
================

The table below compares the routed trees of the last release and of
release 1.0, at the slow corner with sign-off's extraction.

====================  ====================  ====================
Clock                 Last release          Release 1.0
====================  ====================  ====================
core_clk insertion    3.324 ns              2.756 ns
core_clk skew         0.764 ns              0.453 ns
scan_clk insertion    5.480 ns (shift)      3.148 ns (shift)
scan_clk skew         0.764 ns (shift)      0.453 ns (shift)
mem_clk               1.159 / 0.032 ns      1.219 / 0.166 ns
tx_clk                1.246 / 0.226 ns      1.258 / 0.296 ns
====================  ====================  ====================

Skew now meets 0.6 ns in every domain and mode. Insertion still misses
2.7 ns on ``core_clk`` by 0.056 ns, and on ``scan_clk`` by 0.448 ns, which
adds its port buffer, one strong buffer and the multiplexer to the
``core_clk`` tree. Three attempts have now missed the insertion target (the
delay-buffer trim of the last release, the split gates of this record, and
the split root gates), so both misses stay in the pending list with these
figures. A tree of the kit's fanout limit with fanout-8 branching at every
level, built by hand instead of by the tree builder, is the remaining
answer that the derivation supports.

5 Insertion delay after release 1.0
===================================

Release 1.0 missed the insertion target on ``core_clk`` (2.756 ns) and on
``scan_clk`` in shift (3.148 ns). The routed trees of that release were
read sink by sink, with sign-off extraction at the slow corner, by the
number of the builder's delay buffers on each sink's path.

- Only 611 of the 9,798 ``core_clk`` sinks had no delay buffer on their
  path, and the latest of them arrived at 2.40 to 2.45 ns. Every sink
  after 2.45 ns sat behind one to fifteen delay buffers, and the latest
  (``u_pack.entry_data[3][10]``, 2.756 ns) behind four single buffers that
  the trim keeps as the first of their chains.
- The placement estimate that the trim reads put the unpadded sinks about
  0.3 ns later than routing did, and the padded ones only about 0.1 ns
  later, so a trim that balanced them at placement left the padded
  branches latest once routed.
- In shift, ``scan_clk`` reached the ``core_clk`` multiplexer through its
  port buffer (0.155 ns), a strong buffer (0.185 ns) and the multiplexer's
  second input, 0.391 ns in all ahead of the core tree.

Three ideas were judged at placement on the same placed netlist and
dropped:

- A hand-built tree of the kit's fanout limit, bottom-up by bisection of
  each net's sinks with the deeper gate levels kept at the top of each
  net, in three versions. Its latest unpadded sink came at 3.28, 3.34 and
  3.44 ns (platform estimate), against 2.67 ns for the builder's tree. The
  sinks of some gates lie scattered over the die (132 slice-buffer capture
  registers on one root gate), so the upper levels of a fanout-8 tree
  drive long star wires, and one buffer at the core edge driving the root
  gates took 0.81 ns.
- Removing every delay buffer and padding again with delay cells only in
  front of early branches: the latest sink came at 3.37 ns, because the
  builder's delay buffers also drive long wires, and their loads then
  joined drivers that also serve the deepest branches.
- Cutting whole chains without a check: the deepest unpadded branch (the
  parser's) came 0.15 ns later, for the same reason.

What was changed:

- The clock wires of the tree stages are estimated with 1.0 ohm and
  0.145 fF per um, fitted with ``scripts/clock_rc_fit.tcl`` to the routed
  trees of release 1.0. The fit below compares each ``core_clk`` sink's
  arrival on the placement estimate with its extracted arrival.

  .. code-block:: text

     extracted: 9798 sinks, 2.303 to 2.756 ns
     ohm/um    fF/um     min ns  max ns  mean err    from      to
     2.486     0.1448     2.591   2.960    +0.214  +0.115  +0.331   platform
     1.500     0.1450     2.442   2.856    +0.097  +0.016  +0.152
     1.000     0.1450     2.365   2.806    +0.040  -0.032  +0.112   chosen
     1.000     0.1200     2.277   2.703    -0.045  -0.110  +0.053
     0.500     0.1450     2.292   2.758    -0.012  -0.076  +0.089

  The chosen pair has the narrowest spread of error, 0.144 ns against
  0.216 ns for the platform's, and errs late.
- The trim reads the arrivals after the tree is legalized, cuts each chain
  until its latest sink reaches the latest unpadded sink, and keeps the
  latest sink of every branch within 0.10 ns below that target. A chain
  may go whole, where its driver can take its loads within the fanout
  limit; the cut then stays only if no other sink that arrived within
  30 ps of the target moves past that, and the latest sink of the clock
  moves no later; a strong buffer goes back in place of the chain
  otherwise.
- The ``scan_clk`` port drives the ``core_clk`` multiplexer directly; a
  small buffer beside the port drives the strong buffer that feeds the
  ``mem_clk`` and ``tx_clk`` branches, since the strong buffer's input
  alone slowed the port's edge by 0.08 ns. The delay cells ahead of those
  multiplexers no longer overshoot the ``core_clk`` mean by up to one
  cell: whole delay cells go in while they fit under the gap, then small
  buffers.

Routed, with sign-off extraction at the slow corner (release 1.1):

====================  ====================  ====================  ====================
Clock                 Release 1.0           rel-a (``dda80f0``)   rel-b (``1503c7e``)
====================  ====================  ====================  ====================
core_clk              2.303 to 2.756 ns     2.272 to 2.632 ns     2.273 to 2.636 ns
mem_clk               1.052 to 1.219 ns     1.055 to 1.221 ns     1.060 to 1.225 ns
tx_clk                0.962 to 1.258 ns     0.847 to 1.261 ns     1.076 to 1.262 ns
scan_clk (shift)      2.694 to 3.148 ns     1.878 to 2.648 ns     1.892 to 2.651 ns
====================  ====================  ====================  ====================

Insertion now meets 2.7 ns everywhere. rel-a also cut the ``tx_clk``
macro branch, which left that macro earliest in shift; rel-b trims
``core_clk`` alone. In both, the ``scan_clk`` branches to the ``mem_clk``
and ``tx_clk`` multiplexers came faster routed than at placement, so the
shift skew misses 0.6 ns (runs/release-1.1.rst, section 3).

6 Shift skew after release 1.1
==============================

Cause, read on the routed block of rel-b with sign-off extraction and on
its scan-clock stage database with the flow's placement estimate (shift
mode, slow corner, no derate; scratch traces, not part of the flow):

====================================  ===============  ===============
``mem_clk`` branch of ``scan_clk``    Placement, ns    Routed, ns
====================================  ===============  ===============
root buffer output                    0.315            0.326
half-way buffer input                 0.560            0.387
near buffer input                     1.031            0.614
near buffer output                    1.258            0.750
mean over the ``mem_clk`` sinks       2.479            1.955
mean over the ``tx_clk`` sinks        2.508            2.214
mean over the ``core_clk`` sinks      2.521            2.492
====================================  ===============  ===============

The buffer insertion that builds the ``scan_clk`` branches makes signal
nets, and the placement estimate prices signal nets with the platform's
signal wire (2.07 ohm and 0.173 fF per um) rather than the fitted clock
wire; the slew at the half-way buffer read 0.471 ns against 0.158 ns
routed. Of the 3,249 nets of the shift clock network, these nine were the
only signal nets. Marked as clock nets, the same database put the near
buffer's output at 0.902 ns (0.356 ns earlier), and the balance then adds
three delay cells to each branch instead of one and two. The remaining
0.15 ns between estimate and route on this branch is the router's use of
Metal4 and Metal5 for its two 1 mm segments.

Routed, with sign-off extraction at the slow corner and the 5% late
derate, ``make clock-report`` of release 1.2 (run rel-c, ``b9b6d03``):

====================  ====================  ====================
Clock                 rel-b (``1503c7e``)   rel-c (``b9b6d03``)
====================  ====================  ====================
core_clk              2.273 to 2.636 ns     2.283 to 2.626 ns
mem_clk               1.060 to 1.225 ns     1.048 to 1.213 ns
tx_clk                1.076 to 1.262 ns     1.080 to 1.259 ns
scan_clk (shift)      1.892 to 2.651 ns     2.298 to 2.642 ns
====================  ====================  ====================

The shift skew is 0.344 ns against 0.6 ns, and the earliest sink in shift
is a ``core_clk`` register, as in func. On the flow's own extraction of the
routed block before the ECO (no derate, same scratch script), the sink
means in shift were
2.444 ns (``core_clk``), 2.394 ns (``mem_clk``) and 2.397 ns (``tx_clk``),
against 2.519, 2.559 and 2.497 ns in the placement estimate of the
scan-clock stage.
