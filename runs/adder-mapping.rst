=====================================
Adder mapping of the quantizer paths
=====================================

.. ----------------------------------------------------------------------
.. adder-mapping.rst   record of the carry-tree synthesis change of venc
.. ----------------------------------------------------------------------

1 Cause
=======

Once the slice-buffer reads were registered beside the macros (RTL snapshot
``1a151a01``), every clock met its period at detailed placement, but the
global route estimate still left ``core_clk`` 0.926 ns short on 23
endpoints. All of them were the second stage of the quantizer's multiply.

.. code-block:: text

   slack ns  startpoint                             endpoint
     -0.926  u_quant.reciprocal[17]$_DFFE_PN0P_/Q   u_quant.s2_high[80]$_DFFE_PN0P_/D
     -0.920  u_quant.reciprocal[17]$_DFFE_PN0P_/Q   u_quant.s2_high[79]$_DFFE_PN0P_/D
     -0.890  u_quant.reciprocal[17]$_DFFE_PN0P_/Q   u_quant.s2_high[78]$_DFFE_PN0P_/D

The path ran through a fanout tree of four ``sg13g2_buf_1`` (1.57 ns) and
then more than 40 ``nand2`` and ``nand3`` cells in a row, which is a ripple
carry. Yosys maps adders that way unless it is given another carry
structure.

2 Fix
=====

The synthesis script now maps adders with Yosys's own Kogge-Stone carry
tree (``-extra-map +/choices/kogge-stone.v`` on both synthesis passes). The
table below compares the two runs on the same RTL.

=================================  =================  =================
Figure                             Ripple carry       Kogge-Stone
=================================  =================  =================
logic cells after synthesis        39,871             41,123
cell area at the floorplan         976,744 um2        984,098 um2
core                               2,092 x 1,395 um   2,092 x 1,395 um
core_clk WNS, detailed placement   +0.111 ns          +0.749 ns
core_clk WNS, global route         -0.926 ns          -0.136 ns
core_clk TNS, global route         -8.458 ns          -0.260 ns
tx_clk WNS, global route           +0.956 ns          +0.432 ns
mem_clk WNS, global route          +2.851 ns          +2.669 ns
global route overflow              0                  0
=================================  =================  =================

The carry trees cost 1,252 logic cells (3%) and leave the core size
unchanged. The worst ``core_clk`` path at detailed placement now starts at
``u_quant.s1_product0[2]`` with +0.749 ns. The two endpoints that the global
route estimate still misses lie on the same stage.

3 Trial lanes
=============

The trial synthesis was repeated on the same RTL with the carry trees. The
table below gives the counts, with logic cells counted as in the sign-off
size check.

=============  ===========  ===========  ========  ======  ===========
TRIAL_LANES    All cells    Logic cells  Buffers   Flops   Logic area
=============  ===========  ===========  ========  ======  ===========
1              42,299       35,241       7,050     9,998   724,370 um2
2              49,474       41,123       8,343     10,260  788,889 um2
3              90,653       46,068       44,577    10,467  850,329 um2
=============  ===========  ===========  ========  ======  ===========

Each lane adds about 5,400 logic cells. The value nearest the planned
32,000 cells is 1, which is 10% over it.

4 Not checked
=============

No clock tree was built, so hold and the effect of real clock skew are not
known. The global route estimate reads slower than a routed and extracted
design usually does.
