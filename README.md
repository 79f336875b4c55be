# Houlton-VENC

Houlton-VENC (`venc`) is a constant-bitrate 4:2:2 DCT encoder for a broadcast camera head, built as one flat hard block in IHP SG13G2. It encodes 1080p50 10-bit video at 118.8 MHz into fixed-size slices of four macroblocks for the cable link. The block is built with one trial lane and holds 35,764 logic cells, 1,638 spare cells and six SRAM macros. A second speed grade, `venc_148`, runs `core_clk` at 148.5 MHz for 1080p59.94 and 1080p60; its sign-off command passes, but it is not signed off (one clock-tree figure open).

![venc layout, run rel12](runs/venc_layout.png)

Release 1.5 is one layout of the whole block, with the fill word in the block's own RTL and the output FIFO's flush mended: on a `core_rst_n`, a closed slice whose header has not been offered at the port is now flushed, where release 1.4 could send it cut to zero words (`runs/release-1.5.rst`, section 1). The layout is placed and routed afresh, so every mask differs from release 1.4, whose handed-off layout made the fill word in metal alone on spare cells. One `make release-signoff RECORD=1` from a clean clone of `ee0932e` with empty build and home folders (run rel12, 1 h 26 min 29 s at 8 threads) built the block from synthesis to GDS, gave **SIGNOFF PASS** with 29 checks (`lock` not applicable in the clone), wrote and loaded its views and passed every own check. Its figures are recorded in `runs/signoff.csv`, and `signoff run --release` on the same build, with the locked limits placed beside the clone, then gave SIGNOFF PASS with 31 checks, `lock` and `record` included. Later commits change the release's flow only by a clock-tree trim margin that the release leaves at 0: the tree stage at `fd6c3be` on rel12's stitched database writes a database byte for byte equal to rel12's, but the release was not rebuilt as a whole at those commits.

The table below gives the specification's targets against release 1.5 (run rel12).

| Target | Specification | Release 1.5 (rel12) | Verdict |
|---|---|---|---|
| Throughput | 263 cycles per macroblock pass | 263.00 (`bench_mb_cycles`) | met |
| Setup, slow corner, 5% OCV | no negative slack | +0.189 ns (func); +27.217 ns (shift, capture) | met |
| Hold, slow and fast corners, all three modes | no negative slack | +0.076 ns | met |
| Port budgets | input 3.4 / output 3.0 ns (mem_clk), input 5.4 / output 6.7 ns (tx_clk), output 3.4 ns (status); tester 8 ns on scan_clk | held in the SDC and timed in `slack`; `sdc` and `clocks` pass | met |
| Clock insertion delay | 2.7 ns per domain | core_clk 2.660, mem_clk 1.219, tx_clk 1.242, scan_clk (shift and capture) 2.675 ns | met |
| Clock skew | 0.6 ns per domain | core_clk 0.442, mem_clk 0.165, tx_clk 0.215, scan_clk 0.442 ns | met |
| Hold buffers | 8% of standard-cell area (spares included) | 2.198% | met |
| Idle power | 15% of full load | 12.01% | met |
| Grid electromigration | technology LEF limits | worst ratio 0.171 | met |
| Outline | 3:2, 53% utilization | die 2,075.52 x 1,383.48 um (1.500), 2,871,440 um2 against at most 2,925,000; 53.0% at the floorplan | met |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 (Metal1 only in pin access); `routing` passes | met |
| Static IR drop, power | 3% per rail | `ir` passes (0.119% VDD, 0.330% VSS); 51.43 mW | met |
| DRC, LVS | clean | `drc` and `lvs` pass | met |
| Size | about 32,000 cells (estimate), 64,000 ceiling | 35,764 logic cells in synthesis (buffers and ties aside), 1,638 spare cells apart | 12% over the estimate (specification, section 1) |
| Spare cells | specification, section 12.5: reach 200 um | 91 clusters, 19,483 um2, reach 186.9 um, spread 199.1 um, none used | met |

## 148.5 MHz grade

The grade `venc_148` runs `core_clk` at the camera's 148.5 MHz pixel clock (6.734 ns) for 1080p59.94 and 1080p60, with the function of the release (specification, section 16). It reads the slice buffer in two-cycle slots, with a multicycle path of 2 on the four macros' reads that a k-induction proof backs, and keeps every decision of the rate controller, so the model and the test cases serve both grades. Its changed modules are whole-file variants in `venc_148/rtl/`, and its other modules are the release's, the output FIFO's mend included. It has its own design description, functional constraints, flow settings and sign-off configuration (`signoff/venc_148.toml`, which includes the locked limits).

At 60 Hz the block keeps up only when the frame-memory controller delivers a beat in every `mem_clk` cycle in which `in_ready` is high, and when the configured credit is at most 28,000, set by a configuration packet before the first start of frame after power-up and after every `core_rst_n` (specification, section 16.4; integration notes, section 11.4). The reset configuration (credit 105,200) is not safe at 60 Hz. At the limit a frame can re-encode at most 571 macroblocks, 7.0%, against 10% at 1080p50 (worst-frame record, `runs/worst-frame-60hz.rst`).

**RTL freeze.** The grade's own modules are frozen at commit `b85e006` (`venc_148/rtl/`, unchanged since). With the release's other modules of release 1.5, its synthesis holds 37,238 logic cells (44,834 cells with buffers and ties) and 10,463 registers (runs g148-3 and g148-4), and its outline is 2,098.08 x 1,398.60 um, 2,934,400 um2, sized at 53% from its own cells (run g148-1). Later RTL changes of the grade need a reason from a report, a review finding or a failing test.

![venc_148 layout, run g148-4](runs/venc_148_layout.png)

**Closure.** The first full pass (runs g148-1 and g148-2, `runs/grade-148-first-pass.rst`) left setup 0.286 ns short at sign-off, on paths that the flow's nominal extraction read as passing. The grade's routed ECO now reads each corner's capacitance as sign-off scales it (1.12 slow, 0.88 fast), and run g148-3 met setup at sign-off (+0.053 ns) but missed the clock insertion target in its own checks (core_clk 2.709 ns, scan_clk 2.728 ns, against 2.7 ns). The grade's tree stage now trims padded branches to 0.10 ns under the latest unpadded sink. Run g148-4, one `make grade-signoff RECORD=1` from a clean clone of `fd6c3be` with empty build and home folders, gave **SIGNOFF PASS** with 29 checks (`lock` not applicable in the clone), and `signoff run --release` on the same build, with the locked limits placed beside the clone, gave SIGNOFF PASS with 31 checks. Its views loaded and every own check passed but one: the clock-tree report reads 2.710 ns of `scan_clk` insertion in shift mode against 2.7 ns, while `core_clk` meets it at 2.691 ns (`runs/grade-148-closure.rst`). The grade is therefore not signed off, and `signoff/pending` lists the miss. The table below gives the grade's figures from run g148-4.

| Target | Specification | Grade, run g148-4 | Verdict |
|---|---|---|---|
| Throughput | 263 cycles per macroblock pass | 263.00 (`bench_mb_cycles`, at the release's period as section 16.5 gives) | met |
| Setup, slow corner, 5% OCV | no negative slack | +0.043 ns (func) | met |
| Hold, all modes and corners | no negative slack | +0.076 ns | met |
| Pin slew, load, fanout | Liberty limits | `electrical` passes | met |
| Clock insertion delay | 2.7 ns per domain | core_clk 2.691 ns, mem_clk 1.214 ns, tx_clk 1.255 ns; scan_clk 2.710 ns in shift | missed by 0.010 ns on scan_clk |
| Clock skew | 0.6 ns per domain | core_clk 0.502 ns, mem_clk 0.161 ns, tx_clk 0.314 ns, scan_clk 0.502 ns | met |
| Hold buffers | 8% of standard-cell area | 2.065% | met |
| Idle power | 15% of full load | 12.90% (both runs at 6.734 ns; the full-load run fails its pass timing alone, so only its activity is used) | met |
| Grid electromigration | technology LEF limits | worst ratio 0.168 | met |
| Outline | 3:2, 53% utilization | 2,098.08 x 1,398.60 um (1.500), 53.1% at the floorplan | met |
| DRC, LVS | clean | `drc` and `lvs` pass | met |
| Static IR drop, power | 3% per rail | 0.100% VDD, 0.119% VSS; 44.30 mW on the re-encode run, which passes at 6.734 ns | met |
| Re-encode room at 60 Hz | (1080p50: 10%) | 7.0% at a credit of 28,000 | stated |

## Status

The RTL was frozen at commit `44a82ad` (one trial lane, register names kept by synthesis). Two later changes have their reasons: the fill word, which release 1.4 made as a metal-only change and which release 1.5 carries in `rtl/venc_parse.sv` and `rtl/venc_pkg.sv` (`fad1158`), and the output FIFO's flush of a slice that has not started (`e1fd303`), found by a failing case and covered by the bench's `reset_stall` and `reset_sweep` scenarios, which fail on the RTL before it. Later RTL changes need a reason from a report, a review finding or a failing test.

Closed:

- Specification, interface description, integration notes, scan and checks documents, and the design review table (`doc/`).
- Bit-exact reference model with its own decoder and self-test, the test cases it writes and its worst-frame script.
- Full RTL of every unit with all six macros behind wrappers, pipelined for 118.8 MHz, with one trial lane, the fill word and the output FIFO's flush by offered header.
- Testbench: twelve runs play every scenario against the model from the ports only, on the RTL and on both netlists, one of them (`test=capture`) with the block on `scan_clk` alone in scan capture, two with fill words (`test=fill`, `test=fill_reset`), and `test=reset_core` with a stalled link and resets placed across the read of the next slice's header; coverage (99.35% of lines, 98.60% of branches) and mutants (27 of 30 and 20 of 20) pass.
- Spare cells: 91 clusters of 12 gates and a scan flop with their ties on a 150 um grid found by query, fixed once legal, each flop on the clock of its neighbours and in a scan chain; the floorplan check judges clusters, cells, ties, reach (200 um, derived in specification section 12.5), spread and the flops' clocks.
- Formal proofs (`make formal`, part of CI): mutant survivors 0, 20 and 91 of the earlier draws change no output of their unit; survivor 13 changes the slice buffer's port-1 read data only in cycles that the quantizer does not take (`runs/mutants.rst`, section 5).
- Constraints for `func`, `shift` and `capture`; the flow from RTL to GDS with spare cells, the split register-level clock gates, the scan clock beside `core_clk`, scan port buffers and the routed hold ECO in all three modes; hand-off views and their load check; CI (`make ci`, 14 min 32 s from a clean clone with an empty home folder at `15a9029`, and 13 min 2 s at `193b4f4`; later commits change the README only).
- Release 1.5: SIGNOFF PASS of run rel12, its views and every own check, and the `drc` check with the kit's extra rules on its GDS (`make drc-extra`, 34 min) (`runs/release-1.5.rst`); the worst path of each mode, corner and check is in `runs/release-1.5/worst_paths.txt`.
- 148.5 MHz grade, up to its RTL freeze: the trial of the released RTL at 6.734 ns (run trial148, `runs/grade-148-trial.rst`), the two-cycle slice-buffer reads with their multicycle path and its k-induction proof (`formal/venc_148_slots.sby`, which fails on a mutant that moves a read slot), a unit test of every word that enters the quantizer (`make grade-reads`), the 60 Hz conditions and the credit limit of 28,000 derived by the worst-frame script (`runs/worst-frame-60hz.rst`), the grade's bench, coverage and mutants on the grade's RTL, with proofs on the grade's RTL for all three survivors (`runs/mutants.rst`, section 7), and the design review rows G1 to G5 and T1 (`doc/design_review.rst`, section 7).
- The grade's sign-off command: the routed ECO reads the capacitance that sign-off reads at each corner, and run g148-4 from a clean clone gave SIGNOFF PASS (setup +0.043 ns, hold +0.076 ns), with its views loaded and every own check passed but the clock-tree report (`runs/grade-148-closure.rst`).

Open:

- The 148.5 MHz grade is not signed off. Its sign-off command passes (run g148-4), but its clock-tree report reads 2.710 ns of `scan_clk` insertion in shift mode against the 2.7 ns target, on the packer's branch behind two restored trunk buffers and a `buf_8` leaf; two attempts have been made (runs g148-3 and g148-4). Its figures are not recorded in `runs/signoff.csv` until it is signed off.
- The grade's `power` check takes the re-encode run at 6.734 ns, because the sustained workload fails its pass timing at the grade's clock ratio; its power is therefore not that of the sustained workload.
- At the grade's clock ratio the reset scenarios `reset_mem`, `reset_tx`, `reset_core` and `fill_reset` are run only at the release's period, so no single-domain reset is simulated with `core_clk` faster than `mem_clk` (specification, section 16.5).
- The grade's re-encode room at 60 Hz is 7.0% of a frame's macroblocks at the credit limit, against 10% at 1080p50.
- The bench's placed resets name the case that each reaches from the reset handshake's timing, which the ports confirm only where the next slice is sent. With the link running, the output FIFO before its mend cannot be told apart at the ports, so only the stopped-link scenarios detect that fault (`runs/release-1.5.rst`, section 1).
- The documents' spare-cell, clock-tree and scan-chain figures are rel12's, but the integration notes' supply, IR-drop, grid and port-margin figures still come from release 1.3 (run rel-d) and say so; rel12's own figures for those are in `runs/release-1.5.rst` and its excerpts.
- The reach of 200 um rests on a chosen budget of 0.5 ns for the wire to a cluster, and the nearest spare of one type is 199.1 um from the farthest site, 0.9 um inside it.
- The 91 spare flops sit on the ungated clocks, and the idle power rose from 9.28% of full load in release 1.3 to 12.01% (limit 15%).
- Three mutants survive the draw on release 1.5's RTL (0, 13 and 20). Two are proven not to change their unit's outputs and one (13) only at the cycles where its output is used; the draw keeps all three (`runs/mutants.rst`, sections 5 and 8). No mutant of the fill word's term or of the output FIFO's header flags is in the draw; the fault `fill_word_pulses` fails `test=fill`, and the header flags are covered by the scenarios that fail on the RTL without them.
- The views load check was seen to fail on the release 1.2 models but not on a copy whose early arcs are the late ones, because the block's earliest and latest clock-to-output differ by at most 2 ps, inside the check's 10 ps tolerance (integration notes, section 12).
- No pattern generation or fault simulation of capture was run.
- The logic is 12% over the specification's size estimate of 32,000 cells (35,764 logic cells, within the 64,000 ceiling); specification, section 1, gives the cause.

## Build and test

`make ci` is the test command of every landing: the model self-test, the sign-off command's lock, design, bench, coverage and mutant checks, the formal proofs (the mutant survivors of both grades and the grade's read slots), the flow to the placed and stitched database, the early sign-off run, the floorplan check, the scan shift simulation and the four-state reset check, and for the grade its bench, read test, placed and stitched database, early sign-off run and floorplan check. `make gds` runs the flow to the GDS, `make views` writes the hand-off views (GDS, LEF with antenna figures, early and late Liberty per mode and corner, SPEF per corner, netlist, SDC per mode) and `make views-check` loads them as the integrator would. `make release-signoff` runs the flow to the GDS, the whole sign-off of `signoff/venc.toml`, the views and their load check and the own checks. `make signoff` runs it and, beside it, `make grade-signoff`: the grade's flow to its GDS (`make grade-gds`, the release's stage rules on `build/venc_148` with the grade's sources, settings and functional constraints), the whole sign-off of `signoff/venc_148.toml`, the grade's views and their load check, and its own checks. `RECORD=1` records the sign-off figures in `runs/signoff.csv`. `make grade-bench`, `make grade-coverage`, `make grade-mutants` and `make grade-reads` run the grade's bench, coverage, mutants and read test alone, and `make grade-check-floorplan` its floorplan check. `make drc-extra` runs the sign-off `drc` check alone with the kit's extra DRC rules, which the configuration leaves out as a release of over 10,000 cells does. Each stage reruns only when the content of its inputs changes.

The metal-only change of release 1.4 (the fill word on spare cells of the release 1.4 base) is kept in `eco/fill_word/`, with its base digest check (`scripts/digest.mk`, `scripts/base_digest.py`, `tests/digest/`) and its sign-off configuration (`signoff/venc_fill_word.toml`). The layout of release 1.5 no longer needs them, so they are outside the build, the sign-off and CI; they run at commit `9b278bb` (`make fill-word-signoff`).

The tools needed are the installed `signoff` command (the project's sign-off), Yosys with `read_slang`, SBY with Yices, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3, with the IHP SG13G2 PDK at `$PDK_ROOT`.

## Layout

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and the SRAM, clock and synchronizer wrappers |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model, its decoder and self-test, the case generator and the worst-frame script |
| `formal/` | formal proofs of the mutant survivors, of the grade's read slots and of the grade's survivors, and the script that writes each mutant |
| `tests/cases/` | test inputs and expected outputs written by the model |
| `tests/scan/`, `tests/xprop/`, `tests/power/` | scan shift simulation, four-state reset check, idle activity bench |
| `tests/floorplan/` | damaged copies for the floorplan check |
| `tests/digest/` | damaged copy for the base digest check of release 1.4's metal-only change (outside the build) |
| `constraints/` | SDC by mode |
| `flow/` | synthesis, scan, floorplan, power grid, placement, clock tree, routing and ECO scripts, and the grade's settings and make rules (`flow/venc_148/`) |
| `scripts/` | the project's own checks and the bench runner |
| `venc_148/` | the 148.5 MHz grade's design description and its changed RTL modules |
| `eco/fill_word/` | the metal-only change of release 1.4: patches, make fragments, cone and change scripts and the base digest; outside the build, run at `9b278bb` |
| `signoff/` | sign-off configurations of the release and the grade, locked limits and open items; `venc_fill_word.toml` belongs to release 1.4's metal-only change |
| `doc/` | specification, interface, integration notes, scan, checks and design review |
| `runs/` | table and records of the runs |
| `design.json` | sources, bench runs and clocks for sign-off |
