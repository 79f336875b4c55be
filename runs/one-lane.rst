===============================================
One-lane rate control and the register names
===============================================

.. ----------------------------------------------------------------------
.. one-lane.rst   record of the one-lane build and its synthesis
.. ----------------------------------------------------------------------

1 Trial lanes
=============

The block is now built with ``TRIAL_LANES`` = 1, the value nearest the
32,000 cells that the requirements estimate. With one lane, a macroblock
that misses its budget is re-encoded once in full one stride coarser, priced
by lane 0 in its own pass, and goes to fallback only when that pass misses
too (specification, section 7.3). The changed rules were reviewed by working
concrete cases through them before the RTL change (design review, section
4), and the review's fixes are in the specification.

The reference model, the cases and the testbench follow the new rules. Six
scenarios were added (``reencode_fit``, ``reencode_miss``, ``credit_out``
and a reset of each domain during a re-encode). The bench plays all of its
scenarios in nine runs, within the sign-off's limit of twelve, and judges
the passes from the ports only, by the time between slice headers against
the model's pass cycles. All nine runs pass on the RTL (RTL hash
``e077d92a``), and the mutant draws are caught 26 of 30 and 19 of 20. The model's worst-frame script gives 2,360,688
cycles for a 1080p frame with one macroblock in ten re-encoded, and 2,373,680
cycles, the bound itself, for texture in every macroblock at a budget of 256
words, where the first 400 macroblocks are re-encoded, miss and fall back.

2 Register names
================

The sign-off ``rtl`` check of the last release failed on 142 registers:

.. code-block:: text

   fail registers: 142 of 10064 registers' next states differ from the RTL:
        u_dct.write_half[1][0], u_dct.write_half[1][100], ... and 137 more
   note: 224 registers of the final netlist have no partner:
        u_dct.read_half[0][112], u_dct.read_half[0][113], ... and 219 more

The synthesized netlist named the DCT's transpose halves
``write_half[0..1][0..447]``, while the RTL declares them as eight rows of
eight 14-bit entries (``write_half[0..7][0..111]`` once flattened). Yosys's
memory pass had merged the rows of each half into two words of 448 bits by
port widening, and the registers took their names from that shape. The
check pairs registers by name, so row 4 of the netlist was compared with row
1 of the RTL. Nothing in the RTL or the netlist's function was wrong, and
``equiv`` and ``gatesim`` passed.

The synthesis script now runs Yosys's coarse steps itself and maps the two
transpose halves to registers without port widening before the other
memories are processed. The registers then keep the RTL's row indices. The
``rtl`` check, run alone on the new netlist after scan mapping, passed, with
61 of 31,579 compare points resting on 20,000 random cycles
(``u_dct.col2_odd``). The whole-run figure comes with the next sign-off run.

3 Counts
========

The table below gives the synthesis counts of the same RTL at each lane
count, with logic cells counted as the sign-off size check counts them
(buffers, tie cells and macros left out). Logic area excludes the six macros
(565,796 um2).

=============  ==========  ===========  ========  ======  ===========
TRIAL_LANES    All cells   Logic cells  Buffers   Flops   Logic area
=============  ==========  ===========  ========  ======  ===========
1              42,882      35,615       7,259     10,054  789,423 um2
2              48,926      40,789       8,129     10,261  855,939 um2
3              90,550      46,019       44,523    10,468  1,318,885 um2
=============  ==========  ===========  ========  ======  ===========

The widened mapping of the same RTL gave 35,668 logic cells and the same
10,054 flops, so mapping the halves without widening costs nothing. The
one-lane rate controller adds about 430 logic cells to the 35,241 of the
last two-lane snapshot's one-lane synthesis.
With three lanes ABC again adds about one buffer for each logic cell, which
the floorplan stage removes.

4 Open
======

The floorplan, clock trees, hold and the whole sign-off run at one lane are
recorded separately. The bench's new reset runs time each reset from the
rate controller's decision outputs, so they depend on those internal names.

5 Freeze
========

The RTL is frozen again at commit ``44a82ad``, which holds both changes of
this record. Its reasons are the design review's one-lane findings (section
4 of the design review) and the ``rtl`` check's failure in the last release.
