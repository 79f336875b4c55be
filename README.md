# Houlton-VENC

Houlton-VENC (`venc`) is a constant-bitrate 4:2:2 DCT encoder for a broadcast camera head, built as one flat hard block in IHP SG13G2. It encodes 1080p50 10-bit video at 118.8 MHz into fixed-size slices of four macroblocks for the cable link. The block holds about 41,000 logic cells with two trial lanes and six SRAM macros.

![venc layout](runs/venc_layout.png)

The table below gives the specification's targets against the measured figures. They come from the first whole sign-off run (`runs/signoff-1.rst`) on the routed block of run `route-2` (RTL of commit `2aa259a`, flow scripts of commit `4d9f2bf`), and from the project's own checks on the same database. The block is **not signed off**: the sign-off verdict of that run is SIGNOFF FAIL.

| Target | Specification | Measured | Verdict |
|---|---|---|---|
| Throughput | 263 cycles per macroblock pass | 263.00 (`bench_mb_cycles`) | met |
| Setup, slow corner, 5% OCV | no negative slack | +0.595 ns (func) | met |
| Hold, slow and fast corners, both modes | no negative slack | func -0.049 ns typical, -0.077 ns fast (3 endpoints); shift -0.300 ns fast (48 endpoints) | **missed** |
| Port budgets | input 3.4 / output 3.0 ns (mem_clk), input 5.4 / output 6.7 ns (tx_clk), output 3.4 ns (status) | held in the SDC, timed in `slack`; sign-off `sdc` and `clocks` pass | met |
| Clock skew | 0.6 ns per domain | core_clk 0.789 ns, mem_clk 0.032 ns, tx_clk 0.230 ns | **missed** (core_clk) |
| Clock insertion delay | 2.7 ns per domain | core_clk 3.403 ns, mem_clk 1.153 ns, tx_clk 1.256 ns; scan_clk 5.68 ns in shift (run `route-1`) | **missed** (core_clk, scan_clk) |
| Hold buffers | 8% of standard-cell area | 2.51% (1,719 cells over both corners and modes) | met |
| Idle power | 15% of full load | 8.39% (2.71 of 32.29 mW, slow corner) | met |
| Outline | 3:2, 53% utilization | 2,092 x 1,395 um core (1.500), 53.1% at the floorplan | met |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5; sign-off `routing` passes | met |
| Static IR drop | 3% per rail | 0.12% (1.46 mV) | met |
| Grid electromigration | technology LEF limits | worst ratio 0.113 | met |
| DRC, LVS | clean | 0 markers, LVS clean | met |
| Size | about 32,000 cells (plan), 64,000 ceiling | 41,122 logic cells at `TRIAL_LANES` = 2 | over the plan, within the ceiling |

## Status

The RTL is frozen at commit `2aa259a`. Later RTL changes need a reason from a report, a review finding or a failing test.

Closed:

- Specification, interface description, integration notes and design review table (`doc/`).
- Bit-exact reference model with its own decoder and self-test, and the test cases it writes.
- Full RTL of every unit with all six macros behind wrappers, pipelined for 118.8 MHz.
- Testbench: all twelve runs pass against the model on the RTL and on both netlists; coverage is 99.3% of lines and 98.6% of branches; the mutant run catches 26 of 30 and 20 of 20 (`runs/mutants.rst`).
- Constraints for `func` and `shift`, the flow from RTL to GDS and hand-off views in make, and CI (`make ci`, about 13 minutes).
- Own checks: floorplan targets, scan shift simulation of ten chains, four-state reset check, clock-tree, hold-cell, idle-power and grid electromigration reports (`doc/checks.rst`).

Open (each stands in `signoff/pending` with its figure):

- Hold misses after routing in both modes, and the ECO script that would repair them does not converge in its incremental detailed route.
- Electrical: one SRAM data pin over the slew limit, five clock buffers with 16 loads against the fanout limit of 8, eight `scan_in` ports without a port buffer.
- The `rtl` check reports 142 registers of the DCT transpose with next states that differ from the RTL, although `equiv` and gate simulation of both netlists pass. The cause is not found.
- `core_clk` skew and insertion delay, and `scan_clk` insertion delay in shift mode (`runs/first-route.rst`).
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
