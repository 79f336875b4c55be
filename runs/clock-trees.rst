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
