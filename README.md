# Houlton-VENC

Houlton-VENC (`venc`) is a constant-bitrate 4:2:2 DCT encoder for a broadcast camera head, built as one flat hard block in IHP SG13G2. It encodes 1080p50 10-bit video at 118.8 MHz into fixed-size slices of four macroblocks for the cable link. The block holds about 41,000 logic cells with two trial lanes and six SRAM macros.

![venc layout](runs/venc_layout.png)

The table below gives the specification's targets against the figures measured so far. Each figure names its run in `runs/runs.csv`. The block is **not signed off**.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 263 cycles per macroblock pass | 263.00 (`FIGURE mb_cycles`, workload run) | bench, commit `015fcc5` |
| Setup, slow corner, 5% OCV, `func` | no negative slack | core_clk +0.751 ns, mem_clk +3.022 ns, tx_clk +1.306 ns at detailed placement (ideal clocks) | place-4 |
| Hold, slow and fast corners | no negative slack | not yet measured on a routed database | |
| Port budgets | section 4 of the plan | constrained; not yet timed with a clock tree | |
| Clock skew and insertion delay | 0.6 ns and 2.7 ns per domain | not yet measured on a routed database | |
| Hold buffers | 8% of standard-cell area | not yet measured on a routed database | |
| Idle power | 15% of full load | not yet measured | |
| Outline | 3:2, 53% utilization | 2,092 x 1,395 um core (3:2), 53% at the floorplan | place-4 |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 routing layers set; not yet routed | |
| Static IR drop | 3% per rail | not yet measured | |
| Size | about 32,000 cells (plan), 64,000 ceiling | 41,123 logic cells at `TRIAL_LANES` = 2 | synth, RTL `1a151a01` |

## Status

Closed:

- Specification, interface description, integration notes and design review table (`doc/`).
- Bit-exact reference model with its own decoder and self-test, and the test cases it writes.
- Full RTL of every unit with all six macros behind wrappers, pipelined for 118.8 MHz.
- Testbench: all twelve runs pass against the model, coverage is 99.3% of lines and 98.6% of branches, and the mutant run catches 26 of 30 and 20 of 20 (`runs/mutants.rst`).
- Constraints for `func` and `shift`, the flow through placement and scan stitching, and CI (`make ci`, about 13 minutes).
- Own checks: floorplan targets, scan shift simulation of ten chains, four-state reset check, clock-tree, hold-cell, idle-power and grid electromigration scripts (`doc/checks.rst`).

Open (each stands in `signoff/pending` with its figure):

- Clock tree, routing, GDS and a whole sign-off run.
- Size: 41,123 logic cells against the planned 32,000. One lane gives 35,241 but removes pricing at a coarser step (`runs/first-synthesis.rst`).
- The design is flat, so flat timing across a hierarchy does not apply.

## Build and test

`make ci` is the test command of every landing: the model self-test, the sign-off command's lock, design, bench, coverage and mutant checks, the flow to the placed and stitched database, the early sign-off run, the floorplan check, the scan shift simulation and the four-state reset check. `make place` runs the flow to placement, and each stage reruns only when the content of its inputs changes.

The tools needed are the installed `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3, with the IHP SG13G2 PDK at `$PDK_ROOT`.

## Layout

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and the SRAM, clock and synchronizer wrappers |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model, its decoder and self-test, the case generator and the worst-frame script |
| `tests/cases/` | test inputs and expected outputs written by the model |
| `tests/scan/`, `tests/xprop/`, `tests/power/` | scan shift simulation, four-state reset check, idle activity bench |
| `constraints/` | SDC by mode |
| `flow/` | synthesis, scan, floorplan, power grid, placement, clock tree, routing and ECO scripts |
| `scripts/` | the project's own checks and the bench runner |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, scan, checks and design review |
| `runs/` | table and records of the runs |
| `design.json` | sources, bench runs and clocks for sign-off |
