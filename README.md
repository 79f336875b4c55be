# Houlton-VENC

Houlton-VENC (`venc`) is a constant-bitrate 4:2:2 DCT encoder for a broadcast camera head, built as one flat hard block in IHP SG13G2. It encodes 1080p50 10-bit video at 118.8 MHz into fixed-size slices of four macroblocks for the cable link. The block holds about 41,000 logic cells with two trial lanes and six SRAM macros.

![venc layout](runs/venc_layout.png)

The table below gives the specification's targets against the measured figures. They come from `make signoff` run from a clean checkout of commit `4d9f2bf` (`runs/release-1.rst`): the flow from RTL to GDS, the whole sign-off and the project's own checks. The block is **not signed off**: the sign-off verdict of that run is SIGNOFF FAIL (27 checks passed, `rtl` failed, `slack`, `electrical` and `record` open).

| Target | Specification | Measured | Verdict |
|---|---|---|---|
| Throughput | 263 cycles per macroblock pass | 263.00 (`bench_mb_cycles`) | met |
| Setup, slow corner, 5% OCV | no negative slack | +0.553 ns (func) | met |
| Hold, slow and fast corners, both modes | no negative slack | func +0.038 ns slow, -0.037 ns fast (5 endpoints); shift -0.302 ns fast (49 endpoints) | **missed** |
| Port budgets | input 3.4 / output 3.0 ns (mem_clk), input 5.4 / output 6.7 ns (tx_clk), output 3.4 ns (status) | held in the SDC and timed in `slack`; `sdc` and `clocks` pass | met |
| Clock skew | 0.6 ns per domain | core_clk 0.764 ns, mem_clk 0.032 ns, tx_clk 0.226 ns, scan_clk 0.764 ns | **missed** (core_clk, scan_clk) |
| Clock insertion delay | 2.7 ns per domain | core_clk 3.324 ns, mem_clk 1.159 ns, tx_clk 1.246 ns, scan_clk 5.480 ns | **missed** (core_clk, scan_clk) |
| Hold buffers | 8% of standard-cell area | 2.14% (1,463 cells over both corners and modes) | met |
| Idle power | 15% of full load | 8.37% (2.69 of 32.11 mW, slow corner) | met |
| Outline | 3:2, 53% utilization | 2,092 x 1,395 um core (1.500), 53.1% at the floorplan | met |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5; `routing` passes | met |
| Static IR drop | 3% per rail | 0.33% (3.97 mV) | met |
| Grid electromigration | technology LEF limits | worst ratio 0.131 | met |
| DRC, LVS | clean | 0 markers, LVS clean | met |
| Size | about 32,000 cells (plan), 64,000 ceiling | 41,122 logic cells at `TRIAL_LANES` = 2 | over the plan, within the ceiling |

## Status

The RTL is frozen at commit `44a82ad` (one trial lane, register names kept by synthesis). Later RTL changes need a reason from a report, a review finding or a failing test.

Closed:

- Specification, interface description, integration notes and design review table (`doc/`).
- Bit-exact reference model with its own decoder and self-test, and the test cases it writes.
- Full RTL of every unit with all six macros behind wrappers, pipelined for 118.8 MHz.
- Testbench: all twelve runs pass against the model on the RTL and on both netlists; coverage is 99.3% of lines and 98.6% of branches; the mutant run catches 26 of 30 and 20 of 20 (`runs/mutants.rst`).
- Constraints for `func` and `shift`, the flow from RTL to GDS and hand-off views in make, and CI (`make ci`, about 13 minutes).
- Own checks: floorplan targets, scan shift simulation of ten chains, four-state reset check, clock-tree, hold-cell, idle-power and grid electromigration reports (`doc/checks.rst`).

Open (each stands in `signoff/pending` with its figure):

- Hold misses after routing (func fast -0.037 ns, shift -0.302 ns), and the ECO script that would repair them does not converge in its incremental detailed route.
- Electrical: three SRAM data pins over the slew limit, five clock buffers with 16 loads against the fanout limit of 8, nine `scan_in` ports without a port buffer.
- The `rtl` check reports 142 registers of the DCT transpose with next states that differ from the RTL, although `equiv` and gate simulation of both netlists pass. The cause is not found.
- `core_clk` skew and insertion delay, and `scan_clk` skew and insertion delay in shift mode (`runs/first-route.rst`, `runs/release-1.rst`).
- Size: 41,122 logic cells against the planned 32,000. One lane gives 35,241 but removes pricing at a coarser step (`runs/first-synthesis.rst`).
- `runs/signoff.csv` is not recorded yet.
- The design is flat, so flat timing across a hierarchy does not apply.

## Build and test

`make ci` is the test command of every landing: the model self-test, the sign-off command's lock, design, bench, coverage and mutant checks, the flow to the placed and stitched database, the early sign-off run, the floorplan check, the scan shift simulation and the four-state reset check. `make gds` runs the flow to the GDS, `make views` writes the hand-off views (GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode), and `make signoff` does both and then runs the whole sign-off and the own checks. Each stage reruns only when the content of its inputs changes.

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
