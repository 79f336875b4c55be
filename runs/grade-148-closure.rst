===============================
148.5 MHz grade, setup closure
===============================

.. ----------------------------------------------------------------------
.. grade-148-closure.rst   record of the grade's closing runs
.. ----------------------------------------------------------------------

1 Cause
=======

Run g148-2 missed setup at sign-off by 0.286 ns on three endpoints of the
input FIFO's read pointer (``runs/grade-148-first-pass.rst``, section 4),
while the flow's own extraction read +0.182 ns on the whole block. The
flow extracts with the kit's nominal rules, and sign-off scales that
capacitance by 1.12 at the slow corner and by 0.88 at the fast one (its
``corners`` check says so). The routed ECO's setup repair, with a margin of
0.15 ns, therefore saw no path under its margin.

2 Fix
=====

The routed ECO now reads, for each corner that the settings name, a copy
of the routed SPEF whose capacitances are scaled by the corner's factor
(``flow/venc/scale_spef.py``, setting ``eco_cap_scale``, ``6b0d59d``). The
grade sets 1.12 at the slow corner and 0.88 at the fast one. The release
leaves the setting empty and keeps its nominal extraction. The script stops
on any net or capacitor line that it cannot parse, and was seen to stop on
a capacitor line with extra fields.

The grade's first build with the fix stopped in detailed routing::

    [ERROR DRT-0222] Pin place19984/X is not visited by any guide

Placement had buffered ``u_quant.reciprocal[1]`` for its own ``SCD`` pin,
which the scan flop holds on its output until the chains are stitched. Once
the chain took ``SCD``, ``place19984`` drove nothing, and the router had no
guide for its pin. The stitch now removes such a buffer with its net
(``223d80c``). On the release's placed database the stitch writes a
database byte for byte equal to the one before, so the release is not
rebuilt by it.

3 Run g148-3
============

Run g148-3 rebuilt the grade with both changes in the development build
folder at 8 threads, beside the release's builds, and ``signoff run
signoff/venc_148.toml`` ran on it at ``ee0932e``. Its RTL carries the
output FIFO's mend and the fill word (``runs/release-1.5.rst``). The table
below compares it with g148-2.

=========================================  ====================  ====================
Figure                                     g148-2                g148-3
=========================================  ====================  ====================
synthesized cells                          43,723                44,834
setup after the tree                       +0.054 ns             -0.095 ns
setup at global route, before repair       -0.671 ns (262)       -0.765 ns (172)
setup at global route, after repair        -0.213 ns (22)        -0.372 ns (33)
global route overflow                      0                     0
setup after extraction (flow, nominal)     +0.182 ns             +0.151 ns
routed ECO setup repair, slow at x1.12     no path under margin  13 endpoints, 3 cells
                                                                 resized, 12 pin swaps
routed ECO hold cells (func/shift/capt.)   102 / 16 / 0          123 / 24 / 1
sign-off setup, func, slow                 -0.286 ns (3)         +0.053 ns
sign-off hold, worst                       +0.072 ns             +0.100 ns
sign-off power, re-encode run              44.79 mW              44.56 mW
sign-off checks passed                     28                    29
=========================================  ====================  ====================

The routed ECO's setup repair read, at the slow corner with the scaled
capacitance, 13 endpoints under its margin and a worst slack of -0.021 ns,
and left them at +0.157 ns::

       0* |  0 |  0 | 0 | 0 |  0 | +0.0% |  -0.021 | -0.0 | -0.0 | 13 | _68258_/GATE
    final |  0 |  3 | 0 | 0 | 12 | +0.0% |   0.157 |  0.0 |  0.0 |  0 | _68257_/GATE

Sign-off then read +0.053 ns on the quantizer's reciprocal product
(``u_quant.reciprocal[2]`` to ``u_quant.s2_high[52]``), and the read
pointer paths of g148-2 no longer appear among the worst. The verdict was
SIGNOFF FAIL only because the pending list still held g148-2's setup row,
under which nothing failed (``slack`` reads: nothing fails under the
pending row, remove the row), and ``record`` was open because the grade had
no recorded figures. Every other check passed, ``drc``, ``lvs``, ``ir``
(0.099% on VDD, 0.119% on VSS) and ``electrical`` among them. The worst
paths of g148-3 are in ``runs/grade-148-closure/g148-3_worst_paths.txt``.

The remaining slack of 0.053 ns is the margin left between the flow's
repair at 1.12 times the nominal capacitance and sign-off's extraction, whose
via resistances differ from the flow's. The hold margin of the routed ECO
(0.10 ns) is unchanged and leaves +0.100 ns at sign-off.

The views of g148-3 were not written. Its own checks gave the results in
the table below, and its clock-tree reports are in
``runs/grade-148-closure/`` under the prefix ``g148-3_``.

======================  =============================================================
Check                   Result
======================  =============================================================
floorplan               every item passed; 53.1% at the floorplan
scan shift              10 chains shift 5,212 cycles
four-state reset        passed
clock trees             **failed**: ``core_clk`` insertion 2.709 ns, skew 0.421 ns;
                        ``scan_clk`` 2.728 / 0.440 ns (limit 2.7 ns); ``mem_clk``
                        1.224 / 0.165 ns and ``tx_clk`` 1.252 / 0.315 ns pass
hold cells              1,571 cells, 2.096% of standard-cell area (limit 8%)
power report            idle 12.92% of full load (limit 15%), the full-load run
                        failing its pass timing alone
grid electromigration   worst ratio 0.162
======================  =============================================================

The latest ``core_clk`` sinks are 1,120 registers of the packer behind its
unit gate and a register-level gate. Their path from the multiplexer
holds three ``clock_restore`` buffers that the tree stage put back where it
had cut a whole chain of delay buffers, and with the tree's estimate the
packer's branch already read 2.673 ns after the tree stage against a trim
target of 2.495 ns. The trim now has a margin setting, and the grade sets
it to 0.10 ns (``fd6c3be``). On g148-3's stitched database the tree stage
then read 2.630 ns for the latest sink (a ``u_quant`` branch) and 2.210 ns
for the earliest, against 2.673 and 2.306 ns before. A margin of 0.20 ns
left the latest sink at 2.630 ns and took the earliest to 2.114 ns, so
0.10 ns was kept.

4 Run g148-4
============

Run g148-4 is ``make grade-signoff RECORD=1`` from a clean clone of
``fd6c3be`` with empty build and home folders, at 8 threads. Its tree
stage removed 67 delay buffers and restored 5, as on the trial above. The
flow took 1 h 34 min from synthesis to GDS, beside the release's extra DRC
run. The table below compares it with g148-3.

=========================================  ====================  ====================
Figure                                     g148-3                g148-4
=========================================  ====================  ====================
setup at global route, before repair       -0.765 ns (172)       -0.771 ns (170)
setup at global route, after repair        -0.372 ns (33)        -0.387 ns (36)
global route overflow                      0                     0
routed ECO setup repair, slow at x1.12     -0.021 to +0.157 ns   +0.045 to +0.091 ns
routed ECO hold cells (func/shift/capt.)   123 / 24 / 1          54 / 11 / 1
sign-off setup, func, slow                 +0.053 ns             +0.043 ns
sign-off hold, worst                       +0.100 ns             +0.076 ns
sign-off power, re-encode run              44.56 mW              44.30 mW
``core_clk`` insertion / skew              2.709 / 0.421 ns      2.691 / 0.502 ns
``scan_clk`` insertion / skew (shift)      2.728 / 0.440 ns      2.710 / 0.502 ns
=========================================  ====================  ====================

``signoff run signoff/venc_148.toml --record`` gave **SIGNOFF PASS** with
29 checks (``lock`` not applicable in the clone, ``record`` writing the
figures). The worst func setup path is again the quantizer's reciprocal
product, and the worst paths are in
``runs/grade-148-closure/g148-4_worst_paths.txt``.

The trim took 0.018 ns off the latest sink once routed, against 0.043 ns
on the tree's estimate, and the latest sinks are again the packer's
registers behind its unit gate and a register-level gate
(``u_pack.entry_data[7][13]``). Their path from the multiplexer still
holds two ``clock_restore`` buffers on the trunk (0.128 and 0.148 ns) and
a ``buf_8`` leaf that drives 0.159 pF into the register-level gate
(0.219 ns). In shift mode ``scan_clk`` enters the same multiplexer 0.019 ns
later than ``core_clk``, so ``scan_clk`` misses the target by 0.010 ns
while ``core_clk`` meets it.

The make ended with exit code 2 after 2 h 8 min 40 s, for the clock-tree
report alone. Every views load check passed, and the own checks gave the
results in the table below. Their reports are in
``runs/grade-148-closure/`` under the prefix ``g148-4_``.

======================  =============================================================
Check                   Result
======================  =============================================================
floorplan               every item passed
scan shift              10 chains shift 5,212 cycles
four-state reset        passed
clock trees             **failed** in shift mode: ``scan_clk`` insertion 2.710 ns
                        (limit 2.7 ns), skew 0.502 ns; func passes with
                        ``core_clk`` 2.691 / 0.502 ns, ``mem_clk`` 1.214 / 0.161 ns,
                        ``tx_clk`` 1.255 / 0.314 ns
hold cells              1,546 cells, 2.065% of standard-cell area (limit 8%)
power report            idle 12.90% of full load (limit 15%), the full-load run
                        failing its pass timing alone
grid electromigration   worst ratio 0.168
======================  =============================================================

With a copy of the locked limits placed beside the clone, ``signoff run
signoff/venc_148.toml --release`` on the same build gave SIGNOFF PASS with
31 checks, ``lock`` and ``record`` included, against the figures that
``--record`` had written in the clone. Those figures are not committed,
because the grade is not signed off.

5 Open
======

The grade misses the clock insertion target by 0.010 ns on ``scan_clk`` in
shift mode, after two attempts. What remains in the packer's path is the
place for a third one: the two ``clock_restore`` buffers that the trim puts
on the trunk where it cuts a whole chain, and the ``buf_8`` leaves that
drive the packer's register-level gates. Neither was changed in this
record.
