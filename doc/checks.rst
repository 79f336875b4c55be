=======================================
Houlton-VENC encoder block: own checks
=======================================

.. ----------------------------------------------------------------------
.. checks.rst   project checks beside the sign-off command
.. ----------------------------------------------------------------------

1 Checks
========

The sign-off command judges most targets of the block specification. Four
targets are left to scripts of the project, which run on the routed database
and on the files that a sign-off run leaves in ``build/signoff/venc``. Each
script prints what it read, a table of its figures and a last line of
``PASS``, ``FAIL`` or ``ERROR``. It exits with 0 on a pass, 1 on a fail and 2
when it could not judge, so a missing file, an unparsed line or a crashed
tool never counts as a pass. The table below lists the scripts.

=====================================  ==================================  ========================  ==================================================  ================
Script                                 Judges                              Limit                     Inputs                                              Make target
=====================================  ==================================  ========================  ==================================================  ================
``scripts/clock_tree_report.tcl``      clock skew and insertion delay of   0.6 ns and 2.7 ns         routed database, SDC of the mode, slow-corner SPEF  ``clock-report``
                                       each domain, slow corner
``scripts/hold_cell_report.tcl``       area of inserted hold cells, by     8% of standard-cell area  routed database, functional SDC, hold-cell prefix,  ``hold-report``
                                       domain, mode and corner                                       one instance list for each repair pass
``scripts/power_report.py``            idle against full-load standard-    15%                       routed database, functional SDC, slow-corner SPEF,  ``power-report``
                                       cell power, slow corner                                       idle and workload activity (VCD or SAIF)
``scripts/grid_em_check.py``           DC current density of every grid    technology LEF            ``NET.current.csv`` of the sign-off run, routed     ``em-check``
                                       wire and via                        ``DCCURRENTDENSITY``      database, technology LEF
=====================================  ==================================  ========================  ==================================================  ================

The OpenROAD scripts take their inputs from environment variables, because
``openroad`` passes no arguments to a script. The supporting scripts
``scripts/power_activity.tcl`` (power of one activity file) and
``scripts/grid_shapes.tcl`` (supply shapes of the database) are run by the
Python scripts. ``scripts/power_dump.sh`` builds the routed netlist in
Verilator and writes the two activity files.

2 Clock trees
=============

Each mode is timed in its own run at the slow corner, with the SDC's derates
and propagated clocks: ``func`` judges ``core_clk``, ``mem_clk`` and
``tx_clk``, and ``shift`` judges ``scan_clk``. The sinks are every register
clock pin and every SRAM clock pin, each assigned to the clock that reaches
it. Clock gates and multiplexers are not sinks. For each clock the script
takes the late arrival of the rising edge at every sink, measured from the
clock port. Insertion delay is the largest arrival, and skew is the largest
minus the smallest. A sink reached by two clocks fails the check, and a sink
reached by none is listed.

``report_clock_skew`` is not used, because it reports the worst pair of a
timing path with clock gates as targets and read far more than the spread of
the register arrivals on this kit.

3 Hold cells
============

Hold repair names every cell that it inserts with a common prefix, and the
flow writes one file for each repair pass with the names that the pass
inserted, one a line. A pass is given as its mode, its corner and its file.
Each hold cell takes the mode and corner of the first pass that lists it.
Its domain is the clock of the checked pins that its output reaches through
buffers and logic, read with the functional SDC, so that a cell inserted on
a shift path still counts in the domain of its chain. The table of the report
also says whether the cell feeds registers, SRAM pins or clock gates.

The share is the hold cells' area over the area of all standard cells, which
excludes macros, fill, decap and tap cells. The check fails when the share
is over 8%, when the prefix matches no cell, or when a hold cell appears in
no pass list.

4 Power
=======

Both activity runs use the routed netlist, the kit's typical Liberty models
and the SRAM models of the kit, and the power is computed on the routed
database with the slow-corner SPEF and Liberty. The table below gives the two
runs.

=========  ==========================================  ===================================================
Run        Stimulus                                    Activity window
=========  ==========================================  ===================================================
idle       ``tests/power/venc_idle_tb.sv``: the three  20 us, starting 2 us after the resets release
           functional clocks at their periods, no
           input, ``out_ready`` high
full load  ``tb/venc_tb.sv`` with ``+test=workload``,  the whole run (SAIF counts from time 0)
           wrapped by ``tests/power/venc_dump.sv``
=========  ==========================================  ===================================================

The configuration after ``core_rst_n`` counts as taken, so the idle run
sends no configuration packet. The idle bench fails if ``out_valid`` or a
status output moves. The check compares the power of the standard cells only
and lists the SRAM macros beside it. It cannot judge when an activity file
covers less than 95% of the cell pins or when the SPEF leaves a loaded
driver without parasitics.

5 Grid electromigration
=======================

The sign-off run writes, for each supply net, the current of every segment
of its resistor network. That file gives no width, so the script reads the
supply wires, vias, block pins and SRAM supply pins from the routed
database. A wire segment takes the width of the widest shape of its layer
that holds both ends, across the direction of the segment. A via row belongs
to the via array nearest to the line between its two nodes, and the rows of
one array are added and shared equally among its cuts. Segments from a rail
into a standard cell's own supply pin are counted and left to the cell
library.

The limits are the ``DCCURRENTDENSITY AVERAGE`` values of the technology LEF,
in mA per um of width for routing layers and mA per cut for cut layers. A
``WIDTH`` or ``CUTAREA`` table is interpolated linearly and held at its ends.
The LEF states no temperature, so its values are applied as written. The
check fails when any segment exceeds its limit, and cannot judge when a
segment lies on no shape of the grid or a layer has no limit.

6 Failure tests
===============

Each check has been seen to fail on a bad input. ``grid_em_check.py
--self-test`` runs six small cases without a layout and expects each verdict.
The others are run with a deliberately bad input and must exit with 1, as the
table below gives.

=========================  ============================================================  =========
Check                      Bad input                                                     Exit
=========================  ============================================================  =========
``clock_tree_report.tcl``  ``SKEW_LIMIT_NS=0.001``                                       1
``hold_cell_report.tcl``   a prefix that names no cell                                   1
``power_report.py``        the workload activity given as the idle activity              1
``grid_em_check.py``       self-test cases: a wire and a via over their limits, a        1 and 2
                           broken line, a layer without a limit, a segment off the grid
=========================  ============================================================  =========

7 Four-state reset check
========================

``tests/xprop/run_xprop.sh`` shows that no control output of the block is
unknown after the power-up reset. It simulates the synthesized netlist
(``build/venc/1_synth.v``, or the file given as its first argument) in Icarus
Verilog with four-state values, so every flop and SRAM word starts at X. The
testbench ``tests/xprop/venc_xprop_tb.sv`` runs the three functional clocks at
their periods and holds ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in``,
``in_data`` and ``in_valid`` low and ``out_ready`` high. The three raw resets
are asserted together from time 0, as the power-up rule requires, because the
synchronizer and handshake flops settle only while they are held. The table
below gives the phases of the run.

========  =================  ==============================================================
Phase     Time               Check
========  =================  ==============================================================
reset     0 to 1,000 ns      at the end, ``in_ready``, ``out_valid``, ``stat_frame_done``
                             and ``stat_overflow`` read 0
settling  1,000 to 2,000 ns  none
check     2,000 to 6,208 ns  for 500 ``core_clk`` cycles, each of the four outputs is 0 or 1
                             at every rising edge of the three clocks (1,372 samples)
========  =================  ==============================================================

The cells take the kit's models ``sg13g2_stdcell.v`` and ``sg13g2_udp.v``.
The netlist has no delays, so Icarus carries a clock through buffers and clock
gates in zero-time steps, and a flop late in the tree would capture the new
value of a flop early in it. The script therefore renames the kit's
``sg13g2_dfrbpq_1`` in a copy of the models, and the testbench wraps it with a
delay of 20 ps on Q. A netlist with any other flop or latch cell is not
judged. The SRAMs take the timing view of the kit's models (``FUNCTIONAL`` not
defined), compiled with ``-gspecify``, which gives 1 ns from clock to read
data. Icarus runs none of the timing checks of either model, so the run says
nothing about setup or hold.

The script follows the exit codes of section 1. It cannot judge, and exits
with 2, when a tool, ``PDK_ROOT``, the netlist or a model is missing, when
``iverilog`` fails, when the run exceeds 900 s or when the testbench prints no
verdict. Its files are written to ``build/xprop``. Compiling the netlist takes
about 18 s and the run about 18 s on one core.

A copy of the netlist in which the output of the cell that drives
``tx_reset_n`` is left unconnected fails with ``out_valid`` at X in all
1,372 samples, and the script exits with 1. Leaving the reset pin of the
``out_valid`` register alone unconnected is not found, because in idle the
register loads a defined value from its own logic at the first edge. The
check therefore finds a reset fault only where it leaves an X in held state.
It covers the power-up reset with no traffic. A reset of one domain alone,
``out_data`` and ``scan_out`` are not checked here.

8 Re-encode runs of the testbench
=================================

The block is built with one trial lane. A macroblock that misses its budget
is re-encoded once in full at the next coarser step, and falls back if that
pass misses too. The testbench runs in the table below cover these rules and
a reset of each domain while a re-encode is under way. Like every run of the
testbench, each compares every output word and status pulse with the
expected files of its case in ``tests/cases``.

==============================  ====================  ================================================================
Run                             Cases                 Checks
==============================  ====================  ================================================================
``test=reencode_fit``           ``reencode_fit``      at least ten misses, each re-encoded once at the next coarser
                                                      step and committed, in three slice positions, with no fallback
                                                      pass
``test=reencode_miss``          ``reencode_miss``     at least eight re-encodes that miss again and fall back, one
                                                      at a step clamped to ``q_max``, a miss at ``q_max`` that falls
                                                      back without a re-encode, ``out_ready`` high in 60% of cycles
``test=credit_out``             ``credit_out``        credit spent inside the frame by a re-encode that fits, one
                                                      that falls back and one at a credit of exactly 263, then misses
                                                      that fall back with less than 263
``test=reset_mem_reencode``     ``reencode_fit``,     ``mem_rst_n`` during a re-encode in the second frame, which is
                                ``reset_post``        dropped with one ``stat_overflow`` pulse, while the core
                                                      finishes the re-encode and sends the complete slices
``test=reset_core_reencode``    ``reencode_miss``,    ``core_rst_n`` during a re-encode that would miss, with a
                                ``reset_post``        slice held in flight by the sink, which is completed with
                                                      zero words
``test=reset_tx_reencode``      ``reencode_miss``,    ``tx_rst_n`` during a re-encode, with a slice held in flight,
                                ``reset_post``        which is cut, after which the core goes on and its output is
                                                      discarded until the next frame
==============================  ====================  ================================================================

In every run the testbench also follows, by hierarchical reference, the loop
interface of section 11.5 of the block specification (pairs with
``pass_full`` and ``pass_step``, ``dec_valid`` with ``dec_commit``,
``slice_start`` with ``slice_first``) and the configuration take of section
11.2. The credit is not visible at any interface, so the testbench keeps its
own from the configured credit of each frame and the decisions. It fails when
a macroblock takes a second full re-encode, when a fallback pass is rejected,
or when a full re-encode starts with less than 263 in the credit, so the
credit never goes below zero. With one lane it also fails when the pass after
a rejected first pass is not the one that the credit and the step call for,
and when a re-encode is not at ``min(q + stride, q_max)``. In a run without a
domain reset, the counts of macroblocks, full first passes, full re-encodes,
fallback passes and fallbacks from the start must equal lines 3 to 7 of the
case's stat file.

The three reset runs start from the point of ``test=reset_mem``,
``test=reset_core`` and ``test=reset_tx`` (the second frame half sent and its
first slice out). They then wait for the first pairs of a full re-encode and
assert the reset 16 ``core_clk`` cycles later, well inside the re-encode's 263
cycles. Before a core or tx reset the sink holds ``out_ready`` low while a
slice is being sent, so that the slice is still in flight at the reset. A run
fails when no re-encode comes within 80 us or when the re-encode has ended
before the reset. The port checks are those of the other reset runs: no beat
accepted and no word sent while a reset stands behind the port, slices kept
whole on ``out_data``, the beat offered in the first cycle after the release
taken once within its bound, a first-slice flag on the first slice after the
reset, and the output of ``reset_post`` after it.

Each of these checks has been seen to fail. The faults were put into a copy
of the RTL built beside the project, with the rate controller's own
assertions removed so that the testbench reports first. The table below gives
the first reports of each.

============================================  ==============================  ============================================================
Fault                                         Run                             First reports
============================================  ==============================  ============================================================
a second full re-encode after a missed one    ``test=reencode_miss``          full pass at step 18 where a fallback pass is due
                                                                              (credit 104952), macroblock 1 re-encoded in full 2 times
no credit test before a re-encode             ``test=credit_out``             full pass at step 3 where a fallback pass is due (credit 45),
                                                                              full re-encode of macroblock 12 with a credit of 45, and
                                                                              at the end count 5 of the stat file is 3, the passes seen
                                                                              give 5, while every output word matched
no re-encode with one lane                    ``test=reencode_miss``,         fallback pass where the credit (105215) and step 13 give a
                                              ``test=reset_core_reencode``    full re-encode
re-encode one step coarser, not one stride    ``test=reencode_miss``          re-encode at step 14 after a first pass at 13, expected 16
``reencode_miss`` replaced by ``workload``    ``test=reset_core_reencode``    no full re-encode within 80 us of the reset point
============================================  ==============================  ============================================================

A copy with the re-encode step left unclamped gives the same steps, because
the steps are clamped again where the lanes load them, so no check can fail
on it.
