======================================
Hold repair and the routed ECO stage
======================================

.. ----------------------------------------------------------------------
.. hold-eco.rst   record of the hold and ECO changes of venc
.. ----------------------------------------------------------------------

1 Cause
=======

The last release ended with hold misses after routing, at the fast corner:

.. code-block:: text

   func   -0.037 ns   5 endpoints    u_in_fifo.beat_data[29] -> ...g_256.u_macro/A_DIN[29]
   shift  -0.302 ns  49 endpoints    scan_in[0] -> u_mem_reset.u_raw_sync.first_stage/SCD

The functional misses had been repaired before routing with a margin of
0.05 ns, and routing and extraction took 0.087 ns from them. The shift
misses started at the scan input ports, which stitching had joined straight
to the first flop of each chain, with no port buffer and a minimum input
delay of 0 against the capture clock. The ECO script that was meant to
repair the rest on the routed database stayed at about 2,750 Metal1 spacing
markers over three router iterations, so it was not part of the flow.

2 The router on a routed database
=================================

A detailed route of the integration run's routed database, with no change
at all, reported 7,243 faults after its first iteration, 6,484 of them
Metal1 spacing. Every fault lay between a clock net and a pin of the tree
buffer on that net:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:clknet_0__32118__clone_7 inst:clkbuf_3_0__f__32118__clone_7
           bbox = (113.8650, 527.3750) - (114.0900, 527.6650) on Layer Metal1

The tree builder gives its 809 clock nets a non-default rule of double
spacing. On a second run the router holds the existing pin access of those
nets to that rule, while the first run had made it under the kit's own
spacing. With the rule cleared on every net, the same unchanged database
gave 0 faults after one iteration. The ECO script now clears the rule
before it routes. A second fault showed up on the way: extracting
parasitics in the same session before the router runs left wires that the
router refused as non-orthogonal (DRT-1010). The ECO therefore reads the
extraction that the stage before it wrote.

3 Changes
=========

- The hold passes before routing keep 0.10 ns in ``func`` (the 0.087 ns
  that routing took, rounded up) and 0.05 ns in ``shift``.
- Each scan input gets a port buffer beside its pin when the chains are
  stitched (the ``electrical`` item of the last release).
- ``scan_clk`` enters beside ``core_clk`` in the south gap and reaches the
  ``mem_clk`` and ``tx_clk`` multiplexers through two strong buffers each.
- The ECO is a stage of ``make final``: after fill, one session for
  ``func`` and one for ``shift``, each repairing hold at both corners on
  the extracted database, legalizing only the new cells, rerouting the
  touched nets incrementally and extracting again. Its margin was 0.05 ns
  in the integration run. A sign-off run of that database (section 4)
  still read -0.013 ns on one slice-buffer data pin in each mode, because
  sign-off extracts with its own via resistances and 0.88 times the
  capacitance at the fast corner, so the margin is now 0.10 ns.

4 Figures
=========

The table below gives the integration run of the one-lane block, on its own
nominal extraction.

==========================  ================================  ===========
Stage                       Hold before, worst and count      Hold cells
==========================  ================================  ===========
pre-route, func slow        -0.731 ns, 106 endpoints          163
pre-route, func fast        none negative (margin 0.10 ns)    789
pre-route, shift slow       -0.054 ns, 1 endpoint             5
pre-route, shift fast       -0.070 ns, 16 endpoints           23
routed ECO, func            -0.012 ns slow, 1 endpoint        8
routed ECO, shift           -0.082 ns slow, -0.022 ns fast    11
==========================  ================================  ===========

The functional ECO rerouted 16 nets and its router went from 16 faults to 0
in four iterations. The shift ECO rerouted 22 nets. Hold was met at both
corners in both modes after each ECO, on the ECO's own extraction.
A sign-off run of that database, without the bench checks, gave hold
-0.013 ns at the fast corner in both modes, on
``u_slice_buf.stage_data[5]`` to ``A_DIN[5]`` of slice macro 0, one
endpoint each, and setup met. It also found 222 clock-gate test-enable
pins over the slew limit (4.801 ns against 2.507 ns), because the gate
copies had joined ``scan_en`` after its last repair, and one
slice-buffer capture register driving 315.4 fF against 300 fF. The
clock-tree stage now repairs the enables after it copies the gates, and
the repair at global route frees the test ports and keeps a margin of
20% on capacitance too. In the release run the ECO inserted 150 cells in
``func`` and 21 in ``shift``, and sign-off read hold +0.039 ns at the fast
corner in both modes, with ``electrical`` passing (release record).
