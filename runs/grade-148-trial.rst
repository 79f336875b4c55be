===================================
Trial of release 1.4 at 148.5 MHz
===================================

.. ----------------------------------------------------------------------
.. grade-148-trial.rst   released RTL placed at 6.734 ns
.. ----------------------------------------------------------------------

1 Run
=====

Run trial148 took the released RTL with the fill word (the patched copy of
``make fill-word-copy``, unchanged) through the flow of release 1.4 with the
grade's settings: synthesis at 6,734 ps, scan flops, the register-level clock
gates, floorplan, power grid, timing-driven placement with spares, the clock
trees, setup repair and the hold passes of all three modes. The constraints
were ``constraints/venc_148_func.sdc`` as first committed (``9892ef5``), with
``core_clk`` at 6.734 ns, 0.25 ns setup uncertainty and 5% derates, and no
timing exception on the slice buffer, because the released RTL reads it in
one cycle. The commands were

.. code-block:: text

   make grade-place GRADE_DIR=build/trial148 GRADE_RTL="<files of build/fill_word/src/design.json>"
   make cts BUILD_DIR=build/trial148 GRADE_SETTINGS=flow/venc_148/settings.tcl \
     CONFIG="flow/venc/config.tcl flow/venc_148/settings.tcl" RTL="<same files>" \
     FUNC_SDC=constraints/venc_148_func.sdc

at 8 threads, with the spare pitch of 120 um of the grade's settings. Both
stages together took 12 min 24 s. The failing endpoints were counted by
``scripts/endpoints_by_unit.tcl`` at the slow corner (1.08 V, 125 C) with
parasitics estimated from placement, ideal clocks after placement and
propagated clocks after the tree.

Synthesis gave 42,938 cells with 1,354,078 um2 (macros included), and the
outline at 53% came out as that of release 1.4, 2,075.52 x 1,383.48 um.

2 Failing endpoints
===================

The table below gives the failing setup endpoints of ``core_clk`` by unit,
after detailed placement (``6_placed``) and after the tree stage with its
setup repair and hold passes (``7_cts``).
``mem_clk`` and ``tx_clk`` met with +2.386 ns and +1.031 ns after the tree.

==============  =======================  =======================
Unit            Placed (ideal clocks)    After the tree stage
                failing / WNS ns         failing / WNS ns
==============  =======================  =======================
u_slice_buf     112 / -0.586             112 / -0.813
u_quant         13 / -0.264              6 / -0.290
u_dct           28 / -0.132              1 / -0.121
total           153, TNS -68.169         119, TNS -78.799
==============  =======================  =======================

The table below charges the endpoints to register groups and, inside the
quantizer loop, to the loop stage of specification section 7.1.

=====================  =================================  ================  ================
Register group         Stage                              Placed            After the tree
=====================  =================================  ================  ================
u_slice_buf.capture    read data beside the macro pins    112 / -0.586      112 / -0.813
                       (loop cycle -2, and every read)
u_quant.s2_high        reciprocal multiply (cycles 1, 2)  6 / -0.264        6 / -0.290
u_quant.s2_low         reciprocal multiply (cycles 1, 2)  6 / -0.188        0
u_quant.s1_product1    weight multiply (cycle 0)          1 / -0.122        0
u_dct.write_half       transpose write (outside loop)     24 / -0.132       0
u_dct.col2_odd         column pass (outside loop)         3 / -0.126        1 / -0.121
u_dct.col0_odd         column pass (outside loop)         1 / -0.017        0
=====================  =================================  ================  ================

No endpoint of the lanes (cycles 3 and 4), of the rate controller's fit test
and decision (cycles 5 and 6) or of the step and reciprocal load (cycle 7)
failed, nor any of the parser, coder, packer or FIFOs.

3 Worst paths
=============

Every slice-buffer read fails by the macro's clock-to-output alone. The
macro's clock arrives 0.375 ns after that of its capture register, because
the macro's own clock gate sits ahead of its pin.

.. code-block:: text

   2.642 ^ u_slice_buf.g_macro[3].u_sram.u_macro/A_CLK (RM_IHPSG13_1P_512x32_c2_bm_bist)
   6.758   9.400 ^ u_slice_buf.g_macro[3].u_sram.u_macro/A_DOUT[17]
           9.401 ^ u_slice_buf.capture[113]$_DFF_P_/D (sg13g2_sdfrbpq_1)
   6.734 + 2.267 (capture clock) - 0.250 (uncertainty) + 0.148 (CRPR) - 0.312 (setup) = 8.588 required
   slack -0.813

The worst quantizer path starts at a reciprocal register and ends in the
high half of the reciprocal multiply. After the tree its capture clock
arrives 0.252 ns before the launch clock, and setup repair threaded a chain
of 24 ``sg13g2_buf_1`` (2.43 ns) into the path ahead of its last gate,
while the slice-buffer endpoints, which no repair can reach, held the worst
slack.

.. code-block:: text

   2.577   u_quant.reciprocal[2]$_DFFE_PN0P_/CLK
   2.984 v u_quant.reciprocal[2]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
   ...     nand, a21oi and nand3 carry tree to 5.857
   5.999 ^ rebuffer22677/X (sg13g2_buf_1)   first of 24 buffers
   8.433 ^ place15931/X (sg13g2_buf_1)
   8.850 ^ u_quant.s2_high[8]$_DFFE_PN0P_/D
   required 8.560, slack -0.290

4 Findings
==========

The slice buffer cannot be read in one cycle at 6.734 ns, as architecture
planning foresaw, so the grade reads it in two-cycle slots (specification,
section 16.2). The paths of the quantizer and the DCT that failed after
placement were closed by setup repair, except one of each, whose failure
comes from the repair itself and from the launch clock of the reciprocal
registers, not from logic depth. They are not a reason for an RTL change
on this evidence, and the grade's first pass is judged on them again, with
the slice-buffer reads out of the way. No other unit asked for a pipeline
stage.

Not run: routing, extraction and sign-off timing of the trial, and hold
figures, which the trial does not decide.
