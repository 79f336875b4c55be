=========================
First synthesis of venc
=========================

.. ----------------------------------------------------------------------
.. first-synthesis.rst   trial synthesis record of venc
.. ----------------------------------------------------------------------

1 Run
=====

The whole RTL was synthesized with ``make synth`` at the slow corner
(1.08 V, 125 C) for each value of ``TRIAL_LANES``, from one snapshot of the
working tree (``rtl`` column ``5fe6082c`` of the run table, the first eight
digits of the SHA-256 of the RTL lines in the stage's hash file). Logic cells
leave out buffers and tie cells, as the size check of the sign-off does.

The counts are given in the table below.

=============  ===========  ===========  ========  =====  ===========  ===========
TRIAL_LANES    All cells    Logic cells  Buffers   Flops  Clock gates  Logic area
=============  ===========  ===========  ========  =====  ===========  ===========
1              40,258       33,587       6,663     8,871  147          666,421 um2
2              46,254       38,677       7,569     9,114  149          724,908 um2
3              87,320       43,783       43,529    9,321  150          791,113 um2
=============  ===========  ===========  ========  =====  ===========  ===========

All cells include the six macros and two tie cells. Each lane adds about
5,100 logic cells, against the 4,000 of the plan. The value nearest the
planned 32,000 cells is 1, which is 5% over it. The RTL keeps 2 as its
default, and the placement record uses that, because one lane prices only
the current step. It would remove the pricing at a coarser step and every
full re-encode, and leave fallback as the only answer to a miss
(Houlton-VENC specification, section 2). Two lanes is the smallest count that
keeps that function, at 38,677 logic cells, 21% over the planned 32,000 and
within the specification's ceiling of 64,000. With 3 lanes ABC added one
buffer for each logic cell. The floorplan stage removes them, so they do not
count.

With 2 lanes the flops are 24% of the logic cells and 62% of the logic area
(446,484 um2). Of them, 5,551 have no reset, and each of those gets its own
tie cell on the reset pin at the floorplan, because every flop of the kit has
one.

2 Register names
================

The first netlist named the registers of the FIFO pointers after the
synchronizer input that they drive, for example

.. code-block:: text

   u_in_fifo.g_write_sync[0].u_sync.d$_DFF_PN0_

because ``opt -purge`` chose the port name of the submodule for the net, and
``rename -wire`` then named the flop after it. The synthesis script now
renames the flops before the purge, so they keep the RTL names.

===========================  =================================================
Netlist                      Name of the register of bit 0 of the write pointer
===========================  =================================================
before                       ``u_in_fifo.g_write_sync[0].u_sync.d$_DFF_PN0_``
after                        ``u_in_fifo.write_gray[0]$_DFF_PN0_``
===========================  =================================================

Synthesis still merges the top bit of each Gray count with the equal top bit
of its binary count. The crossings check then found two crossings with no
entry, from ``u_out_fifo.closed_count[5]`` and ``u_out_fifo.read_ptr[9]``.
Both registers were added to their entries in the sign-off configuration,
and the crossings check passed 7 of 7 items on the placed netlist.

3 Not checked
=============

The RTL was still changing, so the counts hold for this snapshot only.
Equivalence and gate simulation of the netlist were not run.
