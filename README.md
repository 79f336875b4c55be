# Houlton-VENC

Houlton-VENC (`venc`) is a constant-bitrate 4:2:2 DCT encoder for a broadcast camera head, built as one flat hard block in IHP SG13G2. It encodes 1080p50 10-bit video at 118.8 MHz into fixed-size slices of four macroblocks for the cable link. The block is built with one trial lane and holds 35,615 logic cells and six SRAM macros.

![venc layout](runs/venc_layout.png)

Release 1.3, commit `513aa42` (run rel-d, `runs/release-1.3.rst`): one `make signoff RECORD=1` from a clean clone with empty build and home folders, in a single pass of 120 minutes, gave **SIGNOFF PASS** (30 checks passed; `record` not applicable, as that run wrote `runs/signoff.csv`) with setup and hold timed in all three modes, `func`, `shift` and the new scan `capture`, and every own check passed: clock trees, hold cells, idle power, grid electromigration, floorplan, scan shift simulation, four-state reset and the views load check (18 of 18). `signoff run signoff/venc.toml --release` on the same build then gave SIGNOFF PASS with 31 checks, `record` included (every figure equal to the committed `runs/signoff.csv`). The block is signed off at every target of the specification below; what the checks leave out is listed in `runs/release-1.3.rst`, section 5. Release 1.2 (`b9b6d03`, run rel-c, `runs/release-1.2.rst`) was signed off in modes `func` and `shift`, without capture timing, early timing models, antenna figures in the LEF or proofs for its mutant survivors.

The table below gives the specification's targets against the figures of rel-d.

| Target | Specification | Measured (release 1.3, rel-d) | Verdict |
|---|---|---|---|
| Throughput | 263 cycles per macroblock pass | 263.00 (`bench_mb_cycles`) | met |
| Setup, slow corner, 5% OCV | no negative slack | +0.399 ns (func); +26.909 ns (shift, capture) | met |
| Hold, slow and fast corners, all three modes | no negative slack | +0.083 ns (func, shift and capture) | met |
| Port budgets | input 3.4 / output 3.0 ns (mem_clk), input 5.4 / output 6.7 ns (tx_clk), output 3.4 ns (status); tester 8 ns on scan_clk | held in the SDC and timed in `slack`; `sdc` and `clocks` pass | met |
| Clock insertion delay | 2.7 ns per domain | core_clk 2.630, mem_clk 1.211, tx_clk 1.260, scan_clk (shift and capture) 2.646 ns | met |
| Clock skew | 0.6 ns per domain | core_clk 0.354, mem_clk 0.161, tx_clk 0.179, scan_clk 0.354 ns | met |
| Hold buffers | 8% of standard-cell area | 1.627% (func 1.518, shift 0.105, capture 0.003) | met |
| Idle power | 15% of full load | 9.28% | met |
| Grid electromigration | technology LEF limits | worst ratio 0.209 | met |
| Outline | 3:2, 53% utilization | die 2,075.52 x 1,383.48 um (1.500), 2,871,440 um2 against at most 2,925,000 | met |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5; `routing` passes | met |
| Static IR drop, power | 3% per rail | `ir` passes; 50.15 mW | met |
| DRC, LVS | clean | `drc` and `lvs` pass | met |
| Size | about 32,000 cells (estimate), 64,000 ceiling | 35,615 logic cells | 11% over the estimate (specification, section 1) |

## Status

The RTL is frozen at commit `44a82ad` (one trial lane, register names kept by synthesis). The only later RTL change is an assertion in the single-port SRAM wrapper, which leaves the synthesized netlist unchanged. Later RTL changes need a reason from a report, a review finding or a failing test.

Closed:

- Specification, interface description, integration notes, scan and checks documents, and the design review table with the review of the one-lane rate control (`doc/`).
- Bit-exact reference model with its own decoder and self-test, the test cases it writes and its worst-frame script.
- Full RTL of every unit with all six macros behind wrappers, pipelined for 118.8 MHz, with one trial lane.
- Testbench: ten runs play every scenario against the model from the ports only, on the RTL and on both netlists, one of them (`test=capture`) with the block on `scan_clk` alone in scan capture; coverage and mutants pass (27 of 30 and 19 of 20).
- Formal proofs (`make formal`, part of CI): mutant survivors 0, 20 and 91 change no output of their unit; survivor 13 changes the slice buffer's port-1 read data only in cycles that the quantizer does not take (`runs/mutants.rst`, section 5).
- Constraints for `func`, `shift` and `capture` (scan document, section 5, gives the capture protocol); the flow from RTL to GDS with the split register-level clock gates, the scan clock beside `core_clk`, scan port buffers and the routed hold ECO in all three modes; hand-off views (early and late Liberty models per mode and corner, capture-mode views, antenna figures on every LEF signal pin) and their load check, which compares the parent's hold through the models with the block's flat hold; CI (`make ci`, 8 min 29 s from a clean clone with an empty home folder, at `48600b3`).
- Sign-off: SIGNOFF PASS on release 1.3 in one clean `make signoff` (`runs/release-1.3.rst`); the worst path of each mode, corner and check is in `runs/release-1.3/worst_paths.txt`.
- Clock trees in every domain and mode: clock wires estimated as fitted to routed trees, delay-buffer trim to the latest unpadded sink, `scan_clk` straight to the `core_clk` multiplexer, and its branches to the `mem_clk` and `tx_clk` multiplexers estimated as clock nets (`runs/clock-trees.rst`, sections 5 and 6).
- Own checks: floorplan targets, scan shift simulation of ten chains, four-state reset check, clock-tree, hold-cell, idle-power and grid electromigration reports (`doc/checks.rst`).

Open:

- No sign-off item or own check is open (`signoff/pending` lists none).
- Four mutants survive the draw. Three are proven not to change their unit's outputs and one (13) only at the cycles where its output is used; the draw keeps all four (`runs/mutants.rst`, section 5).
- The views load check was seen to fail on the release 1.2 models but not on a copy whose early arcs are the late ones, because the block's earliest and latest clock-to-output differ by at most 2 ps, inside the check's 10 ps tolerance (integration notes, section 12).
- No pattern generation or fault simulation of capture was run.
- The logic is 11% over the specification's size estimate of 32,000 cells (35,615 logic cells, within the 64,000 ceiling); specification, section 1, gives the cause.
- The design is flat, so flat timing across a hierarchy does not apply.

## Build and test

`make ci` is the test command of every landing: the model self-test, the sign-off command's lock, design, bench, coverage and mutant checks, the formal proofs of the mutant survivors, the flow to the placed and stitched database, the early sign-off run, the floorplan check, the scan shift simulation and the four-state reset check. `make gds` runs the flow to the GDS, `make views` writes the hand-off views (GDS, LEF with antenna figures, early and late Liberty per mode and corner, SPEF per corner, netlist, SDC per mode) and `make views-check` loads them as the integrator would. `make signoff` runs the flow to the GDS, the whole sign-off, the views and their load check, and the own checks; `make hold-report` and `make power-report` write the two hand-off reports. `RECORD=1` records the sign-off figures in `runs/signoff.csv`. `make drc-extra` runs the sign-off `drc` check alone with the kit's extra DRC rules, which the configuration leaves out as a release of over 10,000 cells does (about 40 to 46 minutes; passed on release 1.2 and on release 1.3, rel-d's GDS, in 2,124 s). Each stage reruns only when the content of its inputs changes.

The tools needed are the installed `signoff` command (the project's sign-off), Yosys with `read_slang`, SBY with Yices, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3, with the IHP SG13G2 PDK at `$PDK_ROOT`.

## Layout

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and the SRAM, clock and synchronizer wrappers |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model, its decoder and self-test, the case generator and the worst-frame script |
| `formal/` | formal proofs of the mutant survivors and the script that writes each mutant |
| `tests/cases/` | test inputs and expected outputs written by the model |
| `tests/scan/`, `tests/xprop/`, `tests/power/` | scan shift simulation, four-state reset check, idle activity bench |
| `constraints/` | SDC by mode |
| `flow/` | synthesis, scan, floorplan, power grid, placement, clock tree, routing and ECO scripts |
| `scripts/` | the project's own checks and the bench runner |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, scan, checks and design review |
| `runs/` | table and records of the runs |
| `design.json` | sources, bench runs and clocks for sign-off |
