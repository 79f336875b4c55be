=======================================
Houlton-VENC encoder block: scan chains
=======================================

.. ----------------------------------------------------------------------
.. scan.rst   scan chains of venc and their shift test
.. ----------------------------------------------------------------------

1 Chains
========

Every flop of ``venc`` outside the SRAM macros is a scan flop
(``sg13g2_sdfrbpq_1`` or ``sg13g2_sdfrbpq_2``). The flops are stitched into
ten chains on the placed database, before the clock tree is built. Each chain
holds the flops of one functional clock domain, as the block specification
requires in section 13.3, and the eight chains of ``core_clk`` differ in
length by one flop at most. The table below gives the chains of the placed
database of release 1.5 (run rel12), which holds 10,148 scan flops, 91 of
them the spare flops of the spare-cell clusters (block specification,
section 12.5), each in a chain of the domain of its own clock. The lengths follow the
netlist, so the stitching stage writes them for every build into its chain
list, together with the domain and the ordered flop names of each chain.

=====  ============  ======  ==================  ===================
Chain  Domain        Flops   Input               Output
=====  ============  ======  ==================  ===================
0      ``mem_clk``   92      ``scan_in[0]``      ``scan_out[0]``
1      ``core_clk``  1,235   ``scan_in[1]``      ``scan_out[1]``
2      ``core_clk``  1,235   ``scan_in[2]``      ``scan_out[2]``
3      ``core_clk``  1,235   ``scan_in[3]``      ``scan_out[3]``
4      ``core_clk``  1,235   ``scan_in[4]``      ``scan_out[4]``
5      ``core_clk``  1,234   ``scan_in[5]``      ``scan_out[5]``
6      ``core_clk``  1,235   ``scan_in[6]``      ``scan_out[6]``
7      ``core_clk``  1,235   ``scan_in[7]``      ``scan_out[7]``
8      ``core_clk``  1,235   ``scan_in[8]``      ``scan_out[8]``
9      ``tx_clk``    177     ``scan_in[9]``      ``scan_out[9]``
=====  ============  ======  ==================  ===================

Each flop shifts from its ``Q`` output into the scan input of the next one.
The last flop of a chain drives its ``scan_out`` port through a buffer
(``sg13g2_buf_2``) placed beside it, which keeps the port load off the flop's
functional net. Each ``scan_in`` port drives its chain's first flop through a
buffer of the same kind placed beside the pin, so the tester's driver sees one
cell pin. The scan enable of every flop and every clock gate reaches
``scan_en`` through one buffer tree, and the stitching stage stops if any
does not.

2 Order within a domain
=======================

The domain of a flop is found by tracing its clock pin back through buffers,
clock gates and the clock multiplexer to the functional clock port, so it
does not rest on instance names. On the way the trace collects the gates
above the flop, which are the root gate of its unit and the register-level
gate below it. Flops behind the same gates form a group. A clock path through
any other kind of cell, or through a multiplexer that does not select
``scan_clk`` on ``scan_mode``, stops the stage. It stopped, as it must, on a
copy of the placed database in which one flop was clocked from a NAND gate.

The flops of one root gate stand together in the domain's order. Within a
root gate the groups follow each other by the place of their centres, and
within a group the flops follow each other by location. The location order
starts at the southernmost flop and steps each time to the nearest flop not yet
taken, and it then reverses any stretch of up to 50 flops whose end stitches
are shorter the other way round. Neighbours in a chain therefore share a
gated clock net and, once the tree is built, mostly a leaf buffer, so the
shift paths see little skew and need few hold cells at the fast corner. The
domain's order is then cut into its chains at equal counts.

The first stage of a synchronizer (``venc_sync``) must drive its second stage
and nothing else, to keep its settling time. Each first stage is therefore
moved to stand just ahead of its own second stage, and a cut that would fall
after a first stage is moved one flop earlier. No chain ends on a first
stage.

On the placed database on which the stitching was first run, whose
``core_clk`` chains held 1,249 or 1,250 flops, the stitches added up to
404 mm, or 39 um a stitch on average, of which 60 mm were the 142 steps from
one group to the next. Groups are spread across the core, because their
flops sit beside the logic that they serve. The distances from each flop to
the nearest flop of its own group added up to 218 mm, against 95 mm to the
nearest flop of any group, so the grouping roughly doubles the scan wiring.
The steps between groups join flops behind different gates, and hold repair
in shift mode covers the skew across them.

3 Lockup latches
================

The chains have no lockup latches. A chain holds the flops of one domain
only, and in shift mode every flop of that domain is clocked by ``scan_clk``
through the same clock multiplexer and the same tree. No stitch crosses from
one tree to another, and the skew between neighbours is that of one tree,
which hold repair in shift mode covers.

4 Shift simulation
==================

The shift simulation proves that every chain is connected and as long as its
chain list says. It writes the stitched database as a Verilog netlist and
builds it in Verilator with the testbench. The standard cells are modelled
from the functions in the kit's Liberty, which Yosys reads. Liberty gives
the clock gate (``sg13g2_slgcp_1``) no function, so it has a model of its
own. The SRAMs are empty shells, because no flop takes their outputs while
the chains shift.

The testbench holds ``scan_mode`` and ``scan_en`` high, the functional clocks
low and the raw resets released, and clocks ``scan_clk`` at 25 MHz. Every
flop starts at a random value. Each ``scan_in[i]`` carries zeros up to cycle
``M``, a single one at cycle ``M``, zeros up to cycle ``2M`` and then ones
and zeros in turn for ``2M`` cycles, where ``M`` is the longest chain length
plus 8. From cycle ``L`` on, where ``L`` is the chain's length in the chain
list, ``scan_out[i]`` must equal the input of ``L`` cycles before, sampled
just ahead of each rising edge. A chain passes when every comparison matches
and the single one comes out exactly ``L`` cycles after it went in.

The script exits with 0 when every chain passes and with 1 when any chain
fails. It exits with 2 when it cannot judge, such as when the database, the
chain list or a tool is missing, or the testbench does not build. The table
below gives the pass on the stitched database of release 1.5 (run rel12) and
the two failure tests, which were run on an earlier placed database whose
``core_clk`` chains held 1,250 flops.

===========================================  ======================================  =========
Input                                        Result                                  Exit code
===========================================  ======================================  =========
Stitched netlist and its chain list          every chain passes in 4,972 cycles      0
Chain list with chain 3 one flop longer      chain 3 measures 1,249 against 1,250    1
Netlist with one flop of chain 5 bypassed    chain 5 measures 1,249 against 1,250    1
===========================================  ======================================  =========

Stitching takes about 15 s. The simulation takes 65 to 85 s, nearly all of
it to write the netlist and build it in Verilator, and shifts in under 0.1 s.

The simulation has no delays, so it does not judge shift timing, which the
sign-off timing of mode ``shift`` covers. It compares only the length of each
chain with its chain list, not the order of the flops in it. Capture has a
bench run of its own on the RTL (section 5).

5 Capture
=========

A pattern is loaded with ``scan_en`` high, captured with ``scan_en`` low and
unloaded with ``scan_en`` high again, while ``scan_mode`` stays high from the
first load to the last unload. The clock multiplexers then pass ``scan_clk``
to all three domains, so every register of the block, the SRAM macros
included, is clocked from the one ``scan_clk`` tree in capture. The table
below gives the pin states during capture.

==============================  ==================  ===========================================
Pin                             State               Reason
==============================  ==================  ===========================================
``scan_mode``                   1                   all domains on ``scan_clk``, reset
                                                    synchronizers bypassed
``scan_en``                     0                   every scan flop takes its functional input
``core_rst_n``, ``mem_rst_n``,  1                   with the bypass each raw reset is a direct
``tx_rst_n``                                        flop reset, so it is held released
``core_clk``, ``mem_clk``,      held still          not selected by the clock multiplexers
``tx_clk``
``scan_clk``                    capture pulses      at most 25 MHz (40 ns period)
``in_data``, ``in_valid``,      tester-driven       8 ns after a ``scan_clk`` edge at most
``out_ready``, ``scan_in``
outputs                         tester-strobed      8 ns before a ``scan_clk`` edge at most
==============================  ==================  ===========================================

``scan_en`` falls after the last shift edge and rises before the first
unload edge, with ``scan_clk`` low in between, because it is held by case
analysis and not timed as a signal. One or more ``scan_clk`` pulses at the
shift period then capture. The capture constraints time every path of the
block on ``scan_clk`` with the tester's 8 ns on each side, a setup
uncertainty of 1.0 ns, a hold uncertainty of 50 ps and 5% OCV, at every
corner. Paths that cross between the functional domains in ``func``, such
as the Gray pointers and the reset and flush flags into the synchronizers'
first stages, are single-clock paths in capture, and hold repair before
routing and in the routed ECO covers them with the other modes. The capture
constraints hold no timing exception.

The clock gates follow their own enables in capture, since their test
enable is ``scan_en``. A gate is a latch that opens while its clock is low,
so the enable that a capture pulse uses is the one loaded into the chain
ahead of it.

The SRAM macros are not in the chains and their contents are not set by a
pattern. In capture they are clocked through their gates like any register,
so a macro writes or reads whenever the loaded enables ask for it. Their
read data is therefore unknown to pattern generation, and the registers
below capture it. The output FIFO decodes its read data, so unknown values
also reach its read-side control registers.

=============================  ======================================================================
Macro                          Registers that capture its read data
=============================  ======================================================================
input FIFO                     ``u_in_fifo.head_data_q``, ``u_in_fifo.spare_data``
output FIFO                    ``u_out_fifo.out_data_q``, ``skid_head``, ``skid_tail``, and through
                               its decode ``read_ptr``, ``read_gray``, ``words_left``, ``code_left``,
                               ``phase``, ``zero_fill``, ``flight_zero``, ``flight_header``,
                               ``skid_head_header``, ``skid_tail_header``
slice buffer (four macros)     ``u_slice_buf.capture``
=============================  ======================================================================

The bench runs the block in capture configuration on the RTL, with
``scan_mode`` high, ``scan_en`` low and ``scan_clk`` as its only running
clock, and sends a short frame through the whole block, judged from the
ports as the other runs are (checks document, section 8). It resets the
block through the bypass first, with the three raw resets asserted and
released together while ``scan_clk`` runs, because the synchronizer and
handshake flops have no reset and settle only while clocked. No pattern
generation or fault simulation of capture was run.
