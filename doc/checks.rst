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

The hold-cell check is the hold-cell report of section 9.1. It fails when
the hold cells take more than 8% of the standard-cell area over both
corners and all three modes, when a pass list names a cell that is not in the
database, or when a hold cell is in no pass list.

4 Power
=======

The idle-power check is the power report of section 9.2. It compares the
standard-cell power of the idle run with that of the sustained workload at
the slow corner, and fails when the ratio is over 15% or when it cannot
judge (an activity file from another netlist, too few annotated pins, or a
driver without parasitics).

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
The others are run with a deliberately bad input and must fail, as the
table below gives (1 for a miss, 2 for a check that cannot judge).

=========================  ============================================================  =========
Check                      Bad input                                                     Exit
=========================  ============================================================  =========
``clock_tree_report.tcl``  ``SKEW_LIMIT_NS=0.001``                                       1
``hold_cell_report.tcl``   a pass list naming a cell that is not in the database         2
``power_report.py``        idle activity simulated on another netlist                    2
``grid_em_check.py``       self-test cases: a wire and a via over their limits, a        1 and 2
                           broken line, a layer without a limit, a segment off the grid
``views_check.tcl``        release 1.2 timing models, whose clock-to-output reads        1
                           about 30 ps late at the fast corner, as the early models of
                           release 1.3 (4 of 20 items fail at func, fast)
``lef_antenna_check.py``   the LEF with one ``ANTENNAGATEAREA`` line removed             1
``formal/run.sh``          survivor 0's mutant with the reset of ``pipe_slice_last``     1
                           also removed
``formal/survivor13``      the slice buffer with ``A_REN`` stuck at 0 in its proof       1
``check_floorplan.tcl``    placed copies with one spare-cell fault each (section 10.1)   1
``power_dump.sh``          with ``ACTIVITY_ONLY=1``, a full-load log with a data         2
                           mismatch among its pass-timing lines (section 12.4)
``power_report.py``        with ``--full-activity-only``, a full-load log without the    2
                           line that the run failed its pass timing only
``views_check.tcl``        the grade's settings with the release's functional SDC        2
                           (section 12.4)
=========================  ============================================================  =========

The views check's flat hold compare does not fail on a copy of the models
whose early arcs are the late ones, because the block's earliest and latest
clock-to-output differ by at most 2 ps, inside its 10 ps tolerance. The
mutant record, section 5, gives the bad input of every other proof.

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

8 Testbench runs
================

The testbench ``tb/venc_tb.sv`` drives the block from its ports only. A run
plays one or more scenarios in sequence, and each scenario starts from a
reset of all three domains, because the staging backlog carries over
between frames and every case is generated from ``core_rst_n``. Every
scenario compares each output word and status pulse with the files of its
case in ``tests/cases``, checks the port rules during and after every reset,
and times the passes of the rate controller (section 8.1). The table below
lists the runs of ``design.json``.

==============================  ==========================  ===============================================================
Run                             Scenarios                   Stimulus and purpose
==============================  ==========================  ===============================================================
``test=workload``               ``workload``                full input rate, ``out_ready`` high, prints ``FIGURE
                                                            mb_cycles``
``test=config``                 ``config_midframe``,        packets inside and between frames with pauses after each frame,
                                ``min_budget``,             budget 12 and 57 with a pause inside a packet, illegal packets
                                ``bad_packet``              and a dropped frame
``test=backlog +seed=3``        ``dense_backlog``,          ``out_ready`` held low and then high in 50% of cycles, input
                                ``reencode_backlog``,       valid in 75% of cycles with pauses between slices, long codes
                                ``long_codes``
``test=reencode +seed=9``       ``reencode_fit``,           re-encodes that fit, then re-encodes that miss and fall back
                                ``reencode_miss``           with ``out_ready`` high in 60% of cycles
``test=credit``                 ``credit``,                 credit spent by re-encodes, including a re-encode at a credit
                                ``credit_out``              of exactly 263
``test=random +seed=7``         ``random``                  the workload with input valid in 60% and ``out_ready`` high in
                                                            55% of cycles
``test=reset_mem``              ``reset_mem``,              ``mem_rst_n`` in the middle of the workload's second frame,
                                ``reset_mem_reencode``      then during a re-encode of ``reencode_fit``
``test=reset_tx``               ``reset_tx``,               ``tx_rst_n`` with a slice in flight, then during a re-encode
                                ``reset_tx_reencode``       of ``reencode_miss``
``test=reset_core``             ``reset_core``,             ``core_rst_n`` with a slice in flight, then during a re-encode
                                ``reset_core_reencode``,    of ``reencode_miss``, then with both slices of a
                                ``reset_stall_N``,          ``reencode_backlog`` frame closed behind a stopped link and N
                                ``reset_sweep_stop_N``,     words of slice 0 left (1 to 3), and with ``core_rst_n`` placed
                                ``reset_sweep_run_N``       N ``tx_clk`` edges after the read of slice 1's header (0 to 2
                                                            with the link stopped before slice 0's last word, 1 and 2
                                                            with it running)
``test=capture``                ``capture``                 ``reencode_backlog`` in scan capture, every domain on
                                                            ``scan_clk``, full input rate, ``out_ready`` high
``test=fill``                   ``fill_words``,             fill words outside packets and in a packet's payload, unknown
                                ``fill_full``               types beside them, then runs of 3,000 and 1,000 fill words
                                                            that fill the input FIFO and must pass one a cycle
``test=fill_reset``             ``reset_mem_fill``,         the resets of ``reset_mem``, ``reset_tx`` and ``reset_core``,
                                ``reset_tx_fill``,          each followed by ``fill_post``, whose beat in the first cycle
                                ``reset_core_fill``         after the release is a fill word
==============================  ==========================  ===============================================================

A scenario can be played alone with ``+test=NAME``, except ``credit`` and
the three workload resets, whose names open the runs of the same name.
``+test=reset_stall`` and ``+test=reset_sweep`` play the three stalls and
the five placed resets alone.
After each domain reset the scenario goes on with ``reset_post``, or with
``fill_post`` in ``test=fill_reset``. Every ``stat_overflow`` pulse must
follow a word, packet or frame that the stream syntax drops. The port
checks are those of section 6.5 of the block interface: no beat accepted
and no word sent while a reset stands behind the port, slices kept whole on
``out_data``, the beat offered in the first cycle after the release taken
once within its bound, and a first-slice flag on the first slice after the
reset.

After ``core_rst_n`` asserts, a slice whose header had not been offered
must never be offered, and the first header after the release must carry
the first-slice flag. The placed resets count on the core's request
reaching the read side on the fourth ``tx_clk`` edge after the third
``core_clk`` edge after the assertion. Where slice 1 is completed with zero
words, its first zero word must fall on the placed edge, and the run fails
if no placed reset shows its edge at the ports or none has the header in
the flight register when the flush begins. On the output FIFO before the
flight and skid words carried header flags, ``reset_stall_1``,
``reset_stall_2``, ``reset_sweep_stop_1`` and ``reset_sweep_stop_2``
failed with the header of slice 1 offered after the reset, and
``reset_stall_3``, ``reset_sweep_stop_0`` and both running-link resets
passed, because there the header is not yet read or the link hides the
difference.

``test=capture`` runs the block in scan capture. The testbench holds
``core_clk``, ``mem_clk`` and ``tx_clk`` low, ``scan_mode`` high and
``scan_en`` low, and clocks ``scan_clk`` at 40 ns. Every domain then runs on
``scan_clk``, every scan flop takes its functional input and each clock gate
follows its own enable. Scan mode takes each raw reset to its domain without
the synchronizer, so the three raw resets are asserted together, held for 64
``scan_clk`` cycles beyond the usual 600 ns while the synchronizer and
handshake flops settle, and released together on a falling edge of
``scan_clk``. The scenario is judged like the others, with its pass times
counted in ``scan_clk`` cycles. With the ``scan_clk`` input of the ``tx_clk``
multiplexer stuck at 0, no word leaves the block and the run fails at its
watchdog.

8.1 Pass timing
---------------

The rate controller's decisions are not visible at the ports, and a full
re-encode that misses and falls back leaves the same output words as a
fallback pass alone. The testbench therefore times the passes. The model
writes the list of passes of each case (``NAME.passes.hex``), and every
pass takes a fixed number of pipeline cycles: 263 for a full pass and 15
for a fallback pass (block specification, section 7.1). When a case is
loaded, the counts of the pass list must match the stat file (frames,
slices, macroblocks, full re-encodes and fallback passes).

A slice is timed by the header that opens it on ``out_data``. The header's
time is taken at the ``tx_clk`` edge at which ``out_valid`` rises with it,
so that the link waited for the close and not the other way round. The
header follows the close by a fixed delay, by the staging words ahead of it
(one ``core_clk`` cycle each) and by up to one ``tx_clk`` period (1.6
``core_clk`` cycles) of the closed-count crossing. The interval between
two headers, in ``core_clk`` cycles, is therefore compared with the pass
cycles of the later slice plus the change in its staging words, with a
slack of 3 cycles. A missing or extra fallback pass changes the interval by
15 cycles and a missing or extra re-encode by 263.

The quantizer waits at a slice start only for a full bank or for room in
the output FIFO (block specification, sections 7.1, 14.6 and 14.7). At full
input rate the DCT fills a bank in 1,024 cycles, so no wait occurs when the
slice ahead took at least four full passes (1,052 cycles). Such a slice is
timed exactly. Every other slice, and every slice of a scenario with input
pauses, input below full rate or ``out_ready`` held low, is timed as a lower
bound, since a wait only adds cycles. ``stat_frame_done`` is timed in the
same way from frame to frame, on ``core_clk`` and with no slack. A scenario
without a domain reset fails when a slice that can be timed exactly was
not. The table below gives the timed slices and frames of each
scenario without a domain reset.

====================  ============  ==============  ============  ==============
Scenario              Exact slices  Bounded slices  Exact frames  Bounded frames
====================  ============  ==============  ============  ==============
``workload``          31            0               3             0
``config_midframe``   9             1               2             1
``min_budget``        0             11              0             2
``bad_packet``        4             2               0             2
``dense_backlog``     0             1               0             0
``reencode_backlog``  0             1               0             0
``long_codes``        1             0               0             0
``reencode_fit``      15            0               1             0
``reencode_miss``     7             0               1             0
``credit``            7             0               0             0
``credit_out``        4             0               0             0
``random``            0             31              0             3
``capture``           1             0               0             0
``fill_words``        0             5               0             2
``fill_full``         0             7               0             1
====================  ============  ==============  ============  ==============

The largest difference in an exact slice check is 1.5 cycles, and every
exact frame check matches to the cycle. The first slice of each case is
not timed, because nothing at the ports marks the start of its first pass.

8.2 Resets during a re-encode
-----------------------------

The three re-encode scenarios place the reset in the middle of a full
re-encode. The target is the first re-encode of the case's second frame
after that frame's first slice. With the input at full rate and
``out_ready`` high, the passes run back to back from the close of the first
frame, which ``stat_frame_done`` marks. The pass list gives the re-encode's
start in ``core_clk`` cycles from that pulse, and the reset is asserted 131
cycles after it. Before a core or tx reset the sink holds ``out_ready`` low
once the slice ahead of the re-encode's is being sent, so that slice is
still in flight at the reset.

At the reset the run recomputes the position inside the re-encode from the
observed header of the slice before the re-encode's, referred to the header
of the first frame's last slice. It fails when that position is not within
cycles 32 to 231 of the 263, when that slice has not closed by then, or
when a slice on the way could not be timed. The pulse follows the first
pair of the second frame by a few cycles of coder and packer pipeline, which
the margin of 32 cycles covers. In a build that printed the loop interface,
the pulse came 5 cycles after that pair, and the reset fell at pair 136 of
the re-encode in all three scenarios, against computed positions of 129.7 to
131.3.

8.3 Failure tests
-----------------

Each check was seen to fail on a faulty copy of ``venc_rate.sv`` built
beside the project, with that module's own assertions removed so that the
testbench reports first. The table below gives the first report of each
run that plays the case alone.

============================================  ===========================  ============================================================
Fault                                         Scenario                     First report
============================================  ===========================  ============================================================
no re-encode with one lane                    ``reencode_miss``            slice 1 closed 1,081.7 cycles after the one before, its passes
                                                                           take 1,608
no re-encode with one lane                    ``reset_core_reencode``,     the same, and the reset falls at cycle 393.7 of the
                                              ``reset_tx_reencode``        re-encode, outside cycles 32 to 231
a second full re-encode after a missed one    ``reencode_miss``            slice 1 closed 1,872.1 cycles after the one before, its passes
                                                                           take 1,608
a second full re-encode after a missed one    ``reset_tx_reencode``        the same, and the reset falls at cycle -132.7 of the re-encode
no credit test before a re-encode             ``credit_out``               slice 3 closed 1,329.7 cycles after the one before, its passes
                                                                           take 1,066, while every output word matched
no credit test before a re-encode             ``credit``                   slice 2 closed 1,315.3 cycles after the one before, its passes
                                                                           take 1,067
re-encode one step coarser, not one stride    ``reencode_fit``             mismatch in slice 0 word 0, the header's count of code words
============================================  ===========================  ============================================================

A re-encode at a wrong step that misses anyway leaves the same words and
the same passes, so it is found only where such a re-encode would have
fitted, as in ``reencode_fit`` and ``credit``. Passes of the re-encode's own
slice ahead of it are not seen before the reset, because no header marks
them, and they rest on the scenario that plays the same case without a
reset.

A copy with the re-encode step left unclamped gives the same steps, because
the steps are clamped again where the lanes load them, so no check can fail
on it.

9 Hand-off reports
==================

Two reports go to chip integration beside the GDS: the hold-cell report and
the power report. Make writes both from the final routed database into
``BUILD_DIR/checks``, and both follow the exit codes of section 1. The table
below lists the targets and their files.

==================  ==================================  ===========================================================
Target              Files                               Inputs
==================  ==================================  ===========================================================
``hold-report``     ``hold_cells.txt``,                 routed database, functional SDC, the list of every hold
                    ``hold_cells_by_cell.txt``          repair pass
``power-activity``  ``power/idle.vcd``, ``idle.log``,   final netlist, ``tests/power/venc_idle_tb.sv``, the
                    ``power/workload.saif``,            top-level testbench with ``+test=workload``
                    ``workload.log``
``power-report``    ``power.txt``, one tool log a run   routed database, functional SDC, slow-corner SPEF of the
                                                        sign-off run, the two activity files and their logs
==================  ==================================  ===========================================================

The reports are run as below. ``SIGNOFF_OUT`` names the sign-off run whose
extraction is used, and ``power-activity`` reruns the two simulations only
when the netlist's content or a testbench file has changed.

.. code-block:: sh

   make hold-report
   make -j 2 power-activity
   make power-report SIGNOFF_OUT=build/signoff/venc

9.1 Hold-cell report
--------------------

Hold repair runs in three stages of the flow, and every pass writes the
names of the cells that it inserted to a list in the build folder. The table
below gives the passes as the report labels them.

=====  =====================================  ======  =========  ============================================
Stage  Pass                                   Mode    Corner     List
=====  =====================================  ======  =========  ============================================
cts    placed database after the clock trees  func    slow       ``hold_func_slow.txt``
cts    placed database after the clock trees  func    fast       ``hold_func_fast.txt``
cts    placed database after the clock trees  shift   slow       ``hold_shift_slow.txt``
cts    placed database after the clock trees  shift   fast       ``hold_shift_fast.txt``
route  global route                           func    slow+fast  ``hold_func_route.txt``
eco    routed ECO on the extracted database   func    slow+fast  ``hold_eco_func.txt``
eco    routed ECO on the extracted database   shift   slow+fast  ``hold_eco_shift.txt``
=====  =====================================  ======  =========  ============================================

The clock-tree passes run one corner after the other, so each of their cells
is charged to the corner of its pass. The route and ECO passes time both
corners together, and their cells are counted under ``slow+fast``. A list of
the cts or route stage must exist. A routed ECO list may be missing, on a
database built before that stage, and the report then prints ``absent``
for its pass wherever the pass would appear, never a zero. A total that
lacks an absent list says so. A hold cell that a missing list should have
named is in no list and fails the check.

Each hold cell takes the stage, mode and corner of the first list that names
it, and its area from its master. Two traces through the timing graph give
the rest:

- forward from its output, through buffers and logic, to the checked pins
  (pins with a hold, setup, removal or recovery arc from a clock pin of
  their own instance) and to output ports
- backward from its input to the launch points (register and SRAM outputs,
  which have an arc from a clock pin), to input ports and to tie cells

In mode ``func`` the domain of a cell is the clock that the functional SDC
brings to the clock pins of its checked pins. In mode ``shift`` every
register runs on ``scan_clk``. The report confirms it by tracing the
``scan_clk`` port through the clock multiplexers, gates and buffers to the
clock pin of each checked pin, and it gives the functional domain of the
chain in a table of its own. The report gives the cells by stage, mode,
corner and domain, with totals for each domain, mode, corner and stage.

The path set of a cell follows from the kinds of its launch and checked pins
and from the mode of its pass. Ports A and B of a two-port macro are its
write and read ports. The table below gives the sets in the order in which
they are tried, and a cell takes the first that matches. The sets marked as
risks are the three that the requirements name as hold risks at the fast
corner, split by macro and side, and the report marks them with ``*``.

==========================================  ====  ===============================================================
Path set                                    Risk  Match
==========================================  ====  ===============================================================
input FIFO, write side, flop to macro       yes   a checked pin on port A of ``RM_IHPSG13_2P_256x32``
input FIFO, read side, macro to flop        yes   launched by the port B read data of ``RM_IHPSG13_2P_256x32``
input FIFO, read side, flop to macro        yes   a checked pin on port B of ``RM_IHPSG13_2P_256x32``
output FIFO, write side, flop to macro      yes   a checked pin on port A of ``RM_IHPSG13_2P_512x32``
output FIFO, read side, macro to flop       yes   launched by the port B read data of ``RM_IHPSG13_2P_512x32``
output FIFO, read side, flop to macro       yes   a checked pin on port B of ``RM_IHPSG13_2P_512x32``
slice buffer, read, macro to flop           yes   launched by the read data of an ``RM_IHPSG13_1P_512x32``
slice buffer, flop to macro                 no    a checked pin on an ``RM_IHPSG13_1P_512x32``
flop to flop, shift                         yes   mode ``shift``, launched by registers and checked at registers
                                                  only
port to flop or flop to port, shift         no    mode ``shift``, with an input port among the launch points or an
                                                  output port among the checked pins
shift, other                                no    any other cell of mode ``shift``
port to flop or flop to port, functional    no    mode ``func``, with a port as above
flop to clock-gate enable, functional       no    mode ``func``, checked at a clock-gate enable
flop to reset pin, functional               no    mode ``func``, checked at reset pins only
flop to flop, functional                    no    any other cell of mode ``func``
==========================================  ====  ===============================================================

A cell is not attributed when a trace stops after 20,000 pins, when it
reaches no checked pin or no launch point, when it is in no list, or when
its checked pins have no clock or more than one in the mode of its pass. The
report lists these cells by reason with their count, and counts the cells
that touch more than one FIFO or slice-buffer pin group.
``hold_cells_by_cell.txt`` gives every cell with its pass, domain, set,
launch and checked kinds and its first checked pin.

The share is the hold cells' area over the area of every placed standard
cell, spare cells, ties and antenna diodes included, without macros, fill or
decap. The report gives the number and area of the spare cells in a line of
its own. The limit of 8% applies to the sum over all three modes and both corners. The check
fails when the share exceeds it, when the prefix ``hold`` matches no cell or
when a hold cell is in no list. It cannot judge, and exits with 2, when a
required list is missing or has a line that is not one name, when a list
names a cell that the database lacks, or when a macro master has no role in
the script's settings.

9.2 Power report
----------------

The specification's idle target is standard-cell power with the clocks
running and no input, against the power at full load. Both figures are
computed on the routed database with the slow-corner Liberty of the
standard cells and the SRAM macros (1.08 V, 125 C) and with the slow-corner
SPEF of the sign-off extraction. Only the activity differs between them. The
two runs simulate the final netlist without delays in Verilator, as the
table below gives.

=========  =============================================  =================================================
Run        Stimulus                                       Activity
=========  =============================================  =================================================
idle       ``tests/power/venc_idle_tb.sv``, the three     VCD of 20 us, from 2 us after the resets release,
           functional clocks at their periods, no input,  must end with ``IDLE PASS``
           ``out_ready`` high
full load  ``tb/venc_tb.sv`` with ``+test=workload``,     SAIF of the whole run, must end with ``BENCH PASS``
           wrapped by ``tests/power/venc_dump.sv``        and print ``FIGURE mb_cycles``
=========  =============================================  =================================================

The full-load activity includes the reset and the first frame's start, so
its average is at most the sustained load and the ratio errs high. Each
activity file has a log beside it that starts with the SHA-256 of the
netlist that was simulated. The report cannot judge when that checksum
differs from the final netlist, when a run's verdict line is missing, when
the activity covers less than 95% of the pins, or when the SPEF leaves a
loaded driver without parasitics.

Standard-cell power is given in the five groups of the table below, each
with its idle and full-load power and their ratio.

======================  ===================================================================
Group                   Cells
======================  ===================================================================
clock tree              non-register cells whose output is on a clock network (buffers,
                        inverters, clock multiplexers)
registers               cells with a register clock pin, synchronizers included
clock gates             cells on a clock network with a setup check on an input
combinational           every other cell with an output, hold cells and tie cells included
fill, taps and diodes   cells without an output
======================  ===================================================================

The same power is also given by domain. Registers and clock gates take the
clock at their clock pin, and clock-tree cells the clock at their output.
Combinational cells take the clocks of the registers and macros that launch
into them. A cell reached from two domains is counted under ``several``, and
one reached from none (ties, scan-enable buffers, fill) under ``none``.
Switching power is charged to the cell that drives the net.

The six SRAM macros are listed one by one, outside the standard-cell totals.
Their figures are estimates, because they rest on the scalar energy per
access and the leakage of the kit's SRAM Liberty models. The standard-cell
figures rest on the SRAM models only through the input capacitance of the
macro pins.

The report gives the share of pins with a value from the activity file, for
cells and macros separately, and lists the others by kind. Verilator records
the outputs of an SRAM model only inside the model, so the read-data pins of
the macros are not found in either file, and a few cell pins are not found
either. These pins count as static, so the switching power of the
read-data nets and the internal power at the other pins are missing from
both runs. The check fails when idle standard-cell power exceeds 15% of
full load.

9.3 Figures of the integration run
----------------------------------

The reports were run on the final database of the integration run of the
one-lane block, after its routed ECO, with the slow-corner SPEF of a
sign-off extraction of that database. The workload run of that netlist
reported ``mb_cycles`` 263.00 and covered 309.2 us, and the idle run 20 us.
The table below gives the main figures. Hold-cell percentages are of the
standard-cell area of 1,060,577 um2 (52,159 cells). They predate mode
``capture``; release 1.3 gives 1,113 cells and 1.627% over all three modes
(run record "Release 1.3", section 3).

=============================================  =========================  =======
Figure                                         Value                      Limit
=============================================  =========================  =======
hold cells, both modes and corners             1,295 cells, 1.994%        8%
hold cells, cts / route / eco stage            980 / 296 / 19
hold cells, mode func / shift                  1,256 / 39
hold cells, corner slow / fast / slow+fast     168 / 812 / 315
hold cells, core / mem / tx / scan clock       1,148 / 95 / 13 / 39
hold cells in the three risk sets              201 cells, 0.309%
hold cells not attributed                      0
standard cells, idle, slow corner              2.404 mW
standard cells, full load, slow corner         30.81 mW
standard cells, idle over full load            7.80%                      15%
clock trees, idle / full load                  1.470 / 9.003 mW
SRAM macros, idle / full load (estimate)       0.008 / 6.872 mW
pins with activity, cells / macros             99.8% / 86.6%
=============================================  =========================  =======

Most hold cells are on functional flop-to-flop paths at the fast corner
(981 cells, 1.510%), and 797 of them end at the quantizer's weight
registers (``u_quant.luma`` and ``u_quant.chroma``). Of the risk sets, the
flop-to-macro paths of the two FIFOs take 174 cells and the shift
flop-to-flop paths 27. No cell was needed on a macro-to-flop path, neither
at the FIFO read data nor at the slice-buffer read data.

The clock trees draw most of the idle power. The ``mem_clk`` and ``tx_clk``
domains draw 66% and 71% of their full-load power when idle, against 4.9%
for ``core_clk``. The 192 read-data pins of the six macros and 314 cell pins
had no activity in either run, as section 9.2 describes. No other corner
was run for power.

9.4 Failure tests
-----------------

The hold-cell report was seen to stop on a list that names a cell that the
database lacks. A copy of ``hold_func_slow.txt`` with the added line
``hold999999`` was given in ``HOLD_PASSES`` on the database of section 9.3,
and ``make hold-report`` exited with an error after the line below.

.. code-block:: text

   HOLD CELLS ERROR: 1 listed hold cells are not in the database, first hold999999 (build/int1/checks/bad_list/hold_func_slow.txt)

With both routed ECO lists pointed at files that do not exist, the report
printed ``absent`` for the ECO stage and failed with ``HOLD CELLS FAIL: 19
hold cells are in no pass list``, so ECO cells without a list are never
dropped. The power report stopped with ``POWER ERROR: idle: the activity
was simulated on another netlist`` when given the idle activity of an older
netlist.

10 Floorplan check
==================

``scripts/check_floorplan.tcl`` holds the flow's settings and the placed
block to the floorplan targets of the specification (section 12), and runs
in CI as ``make check-floorplan PLACED=6_placed``. It reads
``3_floorplan.odb`` for the starting utilization and the outline, and the
database named by ``PLACED`` for the rest. It builds nothing, so a damaged
copy can be checked too. Each item prints one line with ``PASS`` or
``FAIL``, and the script exits with 1 when an item fails or when the tool
stops on a database that it cannot read.

The spare-cell items are given in the table below. Two lines without a
verdict give the spare area with its share of the standard-cell area, and
the utilization as placed with and without the spares beside the figure at
the floorplan, which is taken before the spares exist (specification,
section 12.5).

=====================  =========================================================================
Item                   Fails when
=====================  =========================================================================
``spares/clusters``    the cluster numbers are not exactly 0 to N - 1, where N is the number of
                       grid points that the spare insertion's region query gives on this
                       floorplan
``spares/cells``       a cluster lacks a gate or the scan flop of the cluster table, holds a
                       cell of another type, or has no ``sg13g2_tielo`` or no ``sg13g2_tiehi``
``spares/inputs``      an input of a free gate, or the ``D`` or ``RESET_B`` of a free flop, is
                       open or driven by anything but a tie of the right kind in its own cluster
``spares/ties``        a spare tie drives more than 8 inputs
``spares/outputs``     the number of spares in use differs from ``SPARES_USED`` (0 unless set)
``spares/dont_touch``  a spare gate or tie is not dont_touch, or a spare flop is
``spares/reach``       a site of any row is farther than 200 um (Manhattan) from the middle of
                       the nearest cluster
``spares/spread``      a site of any row is farther than 200 um from the nearest spare of some
                       type, or a type is missing from every cluster
``spares/clock``       a spare flop's clock is not the clock of most of its 8 nearest functional
                       flops, or cannot be traced to a port
=====================  =========================================================================

A gate is in use when its output drives a load, and a flop when its ``D`` is
driven by anything but a tie, because its ``Q`` is always in a scan chain. A
spare in use is not held to the input rule. The check can therefore run on
a database in which a change has used spares, with ``SPARES_USED`` set to
their number.

The distance to the nearest cluster is taken over every site of every row,
1,179,620 sites in 432 rows, and not only over placed cells. Along one row
it is the lowest of one V-shaped function of x for each cluster, so between
two neighbouring clusters its peak is found in closed form and then taken
at the nearest site centres. The middle of a cluster is the mean of its
cells' centres. ``spares/spread`` repeats this for the cells of each type
alone, so that a cluster spread by legalization is judged by the spares
that a change would use. It also prints the largest offset of a spare from
its grid point.

A clock is traced from a flop's clock pin back through buffers, delay cells,
clock gates and the functional input of the clock multiplexers to its port.
The functional flops are every flop of the scan mapping that is not a spare.
A vote that ends in a tie accepts either clock. The line of every spare
flop that is not on ``core_clk``, or that fails, names its clock and the
clocks of its 8 neighbours.

The check takes about 20 s. On the placed database of release 1.5 (run
rel12, commit ``ee0932e``) it reports 91 complete clusters, 19,483 um2
of spares (1.98%), a placed utilization of 55.1% with the spares against
53.0% at the floorplan, a reach of 186.9 um (155.9 um within the band),
199.1 um to the nearest ``sg13g2_xor2_1`` and 87, 1 and 3 spare flops on
``core_clk``, ``mem_clk`` and ``tx_clk``. Legalization moved spares up to
27.9 um from their grid points, against about 15 um for the two rows in
which the insertion lays out a cluster. The spares are fixed once legal,
so the routed database of that build gives the same reach and spread. In
the first build with spares (run rel7), which did not fix them, the later
legalizations moved them up to 44.0 um and the routed database failed
``spares/spread`` at 201.1 um. CI and ``make own-checks`` run it on the
placed database.

10.1 Failure tests
------------------

Each spare-cell item was seen to fail on a copy of the placed database of
commit ``40ef667`` with one fault, written by
``tests/floorplan/damage_spares.tcl`` and checked as below.

.. code-block:: sh

   DATABASE_IN=build/venc/6_placed.odb DATABASE_OUT=build/venc/damaged_cluster.odb FAULT=cluster \
     openroad -no_init -exit tests/floorplan/damage_spares.tcl
   make check-floorplan PLACED=damaged_cluster

The table below gives the item that each fault was made for and the figure
that it printed. Every run exited with 1. The ``cluster`` copy also failed
``spares/spread`` (380.5 um to the nearest ``sg13g2_xor2_1``), the ``cell``
copy ``spares/spread`` (226.4 um) and the ``output`` copy ``spares/inputs``
(``spare_7_buf/A``), and no copy failed any other item.

=====================  ==============  ========================================  ==================================
Item                   ``FAULT``       Damage                                    Figure
=====================  ==============  ========================================  ==================================
``spares/clusters``    ``cluster``     the one cluster of the south-west corner  90 clusters, 91 grid points
                                       (``spare_84``) removed
``spares/cells``       ``cell``        ``spare_3_xor2`` removed                  ``spare_3`` incomplete
``spares/inputs``      ``input``       ``spare_5_nand2_0/A`` moved to            1 input not on a tie of its
                                       ``spare_6_tie_3``                         cluster
``spares/ties``        ``tie``         the inputs of ``spare_8_tie_1`` moved to  16 loads on ``spare_8_tie_0``
                                       ``spare_8_tie_0``
``spares/outputs``     ``output``      ``spare_7_inv_0`` drives                  1 spare in use, 0 expected
                                       ``spare_7_buf/A``
``spares/dont_touch``  ``dont_touch``  dont_touch cleared on ``spare_9_mux2``    ``spare_9_mux2`` free
``spares/reach``       ``cluster``     as above                                  366.4 um at (12, 9) um
``spares/spread``      ``spread``      ``spare_84_xor2`` moved 120 um north      offset 130.5 um, 268.3 um to the
                                                                                 nearest ``sg13g2_xor2_1``
``spares/clock``       ``clock``       ``spare_45_flop`` on the output of the    on ``tx_clk``, nearest flops
                                       ``tx_clk`` multiplexer                    ``core_clk`` 8
=====================  ==============  ========================================  ==================================

With ``SPARES_USED=1`` the ``output`` copy passes ``spares/outputs`` and
still fails ``spares/inputs``, because the buffer that the inverter drives
is not in use itself. A cluster removed inside the band is found by
``spares/clusters`` alone, because its neighbours keep every site within
157.2 um. The placed database of release 1.3, which has no spares, fails
seven of the spare-cell items.

11 Base digest
==============

A change in metal only must fit the base that was released, so its build
stops when the rebuilt base differs from the released one.
``scripts/base_digest.py`` writes a digest of the placement and fill of a
routed database, and compares a database with a committed digest. It served
the fill word change of release 1.4 and is outside the build, sign-off and
CI. It runs at commit ``9b278bb``, whose Makefile includes the fragment
``scripts/digest.mk`` and whose ``make fill-word-signoff`` checks the base
before the change is built. The fragment gives the two targets below, with
the variables ``DATABASE`` (default ``build/venc/final.odb``) and ``DIGEST``
(default ``eco/fill_word/base_digest.txt``).

=====================  ==================================================================
Target                 Action
=====================  ==================================================================
``base-digest``        writes the digest of ``DATABASE`` to ``DIGEST``, and the full list
                       beside it
``check-base-digest``  compares ``DATABASE`` with ``DIGEST``
=====================  ==================================================================

The digest takes every instance of the block, fill, antenna diodes and
macros included, as a line of name, master, origin in database units and
orientation, and sorts the lines by name. It records the number of
instances, a SHA-256 hash of all lines and, for each master, its count and
a hash of its instances' lines. The full list is written beside the digest,
compressed with xz (``base_digest.list.xz``). For the routed block of
release 1.3 the digest has 54 masters and 151,726 instances, of which 99,674
are fill, in 64 lines, and the list takes 569 kB.

The check passes when the count and the total hash match. Otherwise it
lists the masters whose count or hash differ. When the list is present and
matches the recorded total, it also names the first 10 differing instances
by name, as missing, added or changed with the old and new master, origin
and orientation. It follows the exit codes of section 1, and cannot judge
when the database or the digest cannot be read, when a line of the digest
is not parsed, or when its counts do not add up. The check takes about 4 s
on the routed block.

11.1 Failure test
-----------------

The digest of release 1.3's routed database (``final.odb`` of that build)
was written to a scratch folder and checked against the same database,
which passed, and against a copy in which one flop was moved one site east,
which failed as below.

.. code-block:: text

   instances  151726 recorded, 151726 in the database

   Masters that differ (instance counts).
   master                        recorded  database
   sg13g2_sdfrbpq_1                 10028     10028

   Instances that differ: 1, the first 1 by name.
     changed  u_quant.s2_low\[16\]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 1071360 721980 MX  ->  sg13g2_sdfrbpq_1 1071840 721980 MX
   BASE DIGEST FAIL: 1 of 54 masters differ (1 instance)

Without the list the same copy failed with the master line alone. A digest
with an unparsed line and a database that does not exist each stopped the
check with exit code 2. The routed database of the first build with spare cells (run rel7)
(151,785 instances, a list of 574 kB) passed against its own digest and
failed with ``spare_45_nand2_0`` moved one site. Against the digest of
release 1.3 it failed with 40 of 54 masters and 23,022 instances differing.

12 The 148.5 MHz grade
======================

The grade ``venc_148`` (block specification, section 16) is judged by the
same scripts on its own layout in ``build/venc_148`` and on its own
sign-off output in ``build/signoff/venc_148``. Three scripts take the
grade's figures from settings that make passes. Without those settings
they behave as for the release. The table below gives the settings.

===================  ========================  ==================  ==================================
Script               Setting                   Release             Grade
===================  ========================  ==================  ==================================
``power_dump.sh``    ``DESIGN``                ``design.json``     ``venc_148/design.json``
``power_dump.sh``    ``ACTIVITY_ONLY``         unset, empty or 0   1
``power_report.py``  ``--full-activity-only``  not given           given
``views_check.tcl``  ``GRADE_SETTINGS``        unset (8,417 ps)    ``flow/venc_148/settings.tcl``
                                                                   (6,734 ps)
===================  ========================  ==================  ==================================

12.1 Activity runs
------------------

Both activity runs take the macros and the ``core_clk`` period from the
design description, whose first clock must be ``core_clk``. The idle
testbench takes the period as ``+period_ns`` and runs at 8.417 ns without
it. At 6.734 ns the input and not the core sets the pace, because
``mem_clk`` delivers at most 0.898 beats per ``core_clk`` cycle. A bank
then fills in about 1,141 cycles against the 1,052 of four full passes, so
every exact slice check of the workload (section 8.1) fails. The testbench
stops after its tenth error and prints no ``FIGURE mb_cycles``.

With ``ACTIVITY_ONLY=1``, ``power_dump.sh`` keeps the activity of a
full-load run that failed in this way alone. It accepts the run when all of
the following hold:

- every ``BENCH FAIL`` line with a time is a pass-timing line of a slice or
  a frame (``closed`` or ``done`` a number of ``core_clk`` cycles after the
  one before)
- the testbench's closing error count equals the number of those lines,
  because it prints only its first 10 errors
- no other line reports a fault (a data mismatch, a watchdog, an assertion,
  ``%Error``, ``%Fatal`` or any other failure or error)
- the testbench states the period of the design description

It then appends the line below to the run log. Any other failure stops the
script with ``POWER DUMP ERROR`` and exit code 2. Without ``ACTIVITY_ONLY``
the rules of section 9.2 apply unchanged.

.. code-block:: text

   ACTIVITY ONLY: the workload run failed its pass timing only, 10 pass-timing failures at a core_clk period of 6.734 ns

With ``--full-activity-only`` the power report accepts a full-load log
without ``BENCH PASS`` and ``FIGURE mb_cycles`` only when it carries this
line. It counts the pass-timing lines of the log again, refuses any other
fault, and requires both runs and the functional SDC to give the same
``core_clk`` period. The report then shows ``BENCH FAIL`` as the full-load
verdict, says that only the activity of that run is used, and gives the
period, the number of pass-timing failures and the simulated window, in
the run table and again beside the idle share. Every other figure and the
limit of 15% are those of section 9.2.

The full-load window is shorter than at the release period. The run stops
at 93.0 us, after the start-up and 10 of the 32 slices of the workload,
against 309.2 us for the whole workload at 8.417 ns. The start-up then
weighs more in the average, which lowers the full-load power, so the idle
share errs high.

OpenROAD's VCD reader stops with ``stoll`` on a real value whose identifier
code starts with ``#``, and the report then stops with
``POWER ERROR: idle: stoll`` and never passes. The idle testbench keeps its
``core_clk`` period variable out of the trace, but the SRAM models trace
real variables of their own (``time_a`` and ``time_b``). On the release's
netlist in a clean run at ``2a308b5`` one of them got the code ``#])`` and
the report stopped. Reals carry no activity, so the power dump removes every
real variable's declaration and value from the VCD, and fails if any is
left.

12.2 Views check
----------------

The views check holds the status ports to the ``core_clk`` period of the
flow settings, ``synth_period_ps``. It is 8,417 ps in
``flow/venc/config.tcl`` and 6,734 ps in the grade's settings, which
``config.tcl`` reads when ``GRADE_SETTINGS`` names them. Every other
figure of the check is the same for both: the port budgets, the periods and
uncertainties of ``mem_clk``, ``tx_clk`` and ``scan_clk``, the hold
uncertainty, the port load, the pin edges and layers, and the two macro
rows. The flat check of mode ``func`` cannot judge, and exits with 2, when
the SDC of the views sets another ``core_clk`` period than the settings,
so that the views of one build are never held to the period of another.

12.3 Runs on the trial synthesis
--------------------------------

No routed layout of either build was available when the scripts were
changed. The activity runs were therefore made on the grade's trial
synthesis (``build/trial148/1_synth.v``, the RTL of release 1.4 with the
fill word's patch, synthesized at 6.734 ns), with the commands below and
the results in the table after them. Each Verilator build took about 220 s
on 2 cores.

.. code-block:: sh

   DESIGN=venc_148/design.json ACTIVITY_ONLY=1 \
     scripts/power_dump.sh build/trial148/1_synth.v workload build/powertest/grade/workload.saif
   DESIGN=venc_148/design.json scripts/power_dump.sh build/trial148/1_synth.v idle build/powertest/grade2/idle.vcd
   scripts/power_dump.sh build/trial148/1_synth.v workload build/powertest/release/workload.saif
   scripts/power_dump.sh build/trial148/1_synth.v idle build/powertest/release2/idle_rel.vcd

======================  =========  ==================================================  ========
Run                     Period     Result                                              Window
======================  =========  ==================================================  ========
grade, full load        6.734 ns   10 pass-timing failures and no other fault,         93.0 us
                                   activity kept (exit 0)
grade, idle             6.734 ns   ``IDLE PASS`` (exit 0)                              20 us
release, full load      8.417 ns   ``BENCH PASS``, ``mb_cycles`` 263.00 (exit 0)       309.2 us
release, idle           8.417 ns   ``IDLE PASS`` (exit 0)                              20 us
======================  =========  ==================================================  ========

The grade's slices closed 1,140 to 1,142 ``core_clk`` cycles apart, as the
first failure shows.

.. code-block:: text

   BENCH FAIL 23901.9 ns: slice 1 of workload closed 1140.0 core_clk cycles after the one before, its passes take 1052

The release's idle activity was compared with that of the idle testbench
before the change, run by the script before the change on the same
netlist. Both files hold the same 279,680 signals with the same 1,450,699
value changes, and only their identifier codes differ. OpenROAD read both
idle files of this section, and annotated 140,175 pins from the grade's
full-load SAIF.

The power report's own figures were not computed, because its tool runs
need a routed database and its SPEF. Its log checks were run on the logs of
the grade's runs, and its text was produced from stand-in tool results. On
the release's logs that text matched the unchanged script line for line.

12.4 Failure tests
------------------

The acceptance of ``power_dump.sh`` was seen to fail on copies of the
grade's full-load run log, each with one change. A stand-in for
``verilator`` on the ``PATH`` built a bench that printed the copy, and the
script ran unchanged with ``DESIGN=venc_148/design.json ACTIVITY_ONLY=1``.
The unchanged log was accepted. The table below gives the changes and what
the script printed before ``POWER DUMP ERROR``. Every run exited with 2.

=========================================================  ==========================================================
Change                                                     Printed
=========================================================  ==========================================================
slice 5 line replaced by a data mismatch                   the workload run reports faults other than pass timing
slice 10 line replaced by a watchdog                       the same
``%Error`` line of a failed assertion added                the same
closing count 11 against 10 printed lines                  the bench counted 11 errors against 10 pass-timing
                                                           failures
closing count and stop lines removed                       the bench counted no errors against 10 pass-timing
                                                           failures
unchanged, with the release's ``design.json``              the bench ran core_clk at 6.734 ns, not 8.417 ns
unchanged, without ``ACTIVITY_ONLY``                       its first five failure lines, as before the change
=========================================================  ==========================================================

The power report was given the grade's activity files with copies of the
full-load log beside them. Each run below stopped before its tool runs
with exit code 2.

=========================================================  ==========================================================
Log and option                                             Report
=========================================================  ==========================================================
unchanged, without ``--full-activity-only``                ``workload.log has no 'BENCH PASS' line``
``ACTIVITY ONLY`` line removed                             ``workload.log has no 'BENCH PASS' and 'FIGURE
                                                           mb_cycles', and no line that it failed its pass timing
                                                           only``
slice 5 line replaced by a data mismatch                   ``workload.log holds a fault other than pass timing``
line states 9 failures                                     ``workload.log states 9 pass-timing failures, but holds
                                                           10``
line states 8.417 ns                                       ``workload.log states a core_clk period of 8.417 ns, the
                                                           bench ran 6.734 ns``
=========================================================  ==========================================================

A functional SDC at 8.417 ns against the grade's runs gave ``POWER ERROR:
idle: the run clocked core_clk at 6.734 ns, the SDC at 8.417 ns`` in a
call of the period check alone. The flat views check was run on the trial
netlist with a SPEF of one net. With the grade's SDC and the grade's
settings it passed its 5 items, and with the release's SDC and the grade's
settings it stopped as below (exit 2). The grade's SDC with the release's
settings stopped in the same way.

.. code-block:: text

   ERROR flat/core_clk                build/powertest/views_rel/venc_func.sdc sets core_clk to 8.417 ns, the flow settings to 6.734 ns

Not run: the power report on a routed database of either build, the views
check on views of the grade, whose layout does not exist yet, and the
Liberty and LEF items of the views check after the change. The release's
port groups of the views check were compared with those before the change
in Tcl and are equal.
