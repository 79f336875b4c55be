# Houlton-VENC

Houlton-VENC (`venc`) is a constant-bitrate 4:2:2 DCT encoder for a broadcast camera head, built as one flat hard block in IHP SG13G2. It encodes 1080p50 10-bit video at 118.8 MHz into fixed-size slices of four macroblocks for the cable link. The block is built with one trial lane and holds 35,615 logic cells, 1,638 spare cells and six SRAM macros. A second speed grade, `venc_148`, runs `core_clk` at 148.5 MHz for 1080p59.94 and 1080p60: its RTL is frozen and its first full pass is made (runs g148-1 and g148-2), but it is not signed off.

![venc layout](runs/venc_layout.png)

Release 1.4 adds spare cells to the base layers and makes the first functional change, the fill word, in the metal and via layers alone (run rel9 at `b756006`, `runs/release-1.4.rst`). One `make signoff RECORD=1` from a clean clone of `b756006` with empty build and home folders built the base layout (RTL of release 1.3 and 91 clusters of spare cells) from synthesis to GDS, signed it off, wrote and loaded its views and ran its own checks, then checked the base digest, built the fill word change on the base's routed database and signed off, wrote views of and checked the changed block; it ended with exit code 0 after 3 h 10 min 31 s at 8 threads. Both configurations gave **SIGNOFF PASS**: the base (`signoff/venc.toml`) with 30 checks and the changed block (`signoff/venc_fill_word.toml`) with 31 checks, `frozen` included (no cell added, removed, moved or resized; 26 nets rerouted; masks Metal1 to Metal4 and Via1 to Via3 changed, Via4 to TopMetal2 and every base layer unchanged). Every own check passed on both layouts. `signoff run --release` on the same build then gave SIGNOFF PASS for both, with 31 and 32 checks, `record` included (17 of 17 figures equal to the committed `runs/signoff.csv`, which the make's `--record` rewrote unchanged). The `drc` check with the kit's extra rules, run alone afterwards, passed on both GDS files (`runs/release-1.4.rst`, section 7). An earlier build made in steps over several commits, run rel8, gave the same GDS files (KLayout's `strmcmp`). The changed block is the one handed off. Release 1.3 (`513aa42`, run rel-d, `runs/release-1.3.rst`) remains recorded; it has no spare cells. A second `make release-signoff RECORD=1` from a clean clone of `2a308b5` with empty build and home folders (run rel11, 2 h 15 min at 8 threads, beside other runs) gave SIGNOFF PASS for the base (29 checks; `lock` not applicable outside the project's folder) and for the changed block (30 checks), `BASE DIGEST PASS` (151,863 instances as recorded), figures equal to the committed `runs/signoff.csv`, and every own check passed except the base's power report, which stopped on a real variable in its idle trace. After the power dump was mended (`f220784`), the power report on that same build passed with an idle share of 12.03%. Runs rel11 and rel9 were not compared as GDS files. The flow's later commits add grade settings that the release leaves off. The release rebuilt from synthesis to its clock trees at `953136a` gave the same placement digest after the tree as rel11 (`scripts/base_digest.py` on `7_cts.odb`), but the later stages were not rebuilt as a whole release at that commit.

The table below gives the specification's targets against the changed block of release 1.4, with the base layout's figure beside it where it differs.

| Target | Specification | Changed block (release 1.4, rel9) | Base layout (rel9) | Verdict |
|---|---|---|---|---|
| Throughput | 263 cycles per macroblock pass | 263.00 (`bench_mb_cycles`) | 263.00 | met |
| Setup, slow corner, 5% OCV | no negative slack | +0.463 ns (func); +26.845 ns (shift, capture) | same | met |
| Hold, slow and fast corners, all three modes | no negative slack | +0.080 ns (func, shift and capture) | same | met |
| Port budgets | input 3.4 / output 3.0 ns (mem_clk), input 5.4 / output 6.7 ns (tx_clk), output 3.4 ns (status); tester 8 ns on scan_clk | held in the SDC and timed in `slack`; `sdc` and `clocks` pass | same | met |
| Clock insertion delay | 2.7 ns per domain | core_clk 2.638, mem_clk 1.206, tx_clk 1.258, scan_clk (shift and capture) 2.654 ns | same | met |
| Clock skew | 0.6 ns per domain | core_clk 0.351, mem_clk 0.162, tx_clk 0.175, scan_clk 0.351 ns | same | met |
| Hold buffers | 8% of standard-cell area (spares included) | 1.695% (hold cells of the base; the change adds none) | 1.695% | met |
| Idle power | 15% of full load | 12.03% (9.28% in release 1.3, before the spare flops on the ungated clocks) | same | met |
| Grid electromigration | technology LEF limits | worst ratio 0.164 | same | met |
| Outline | 3:2, 53% utilization | die 2,075.52 x 1,383.48 um (1.500), 2,871,440 um2 against at most 2,925,000 | same | met |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 (Metal1 only in pin access); `routing` passes | same | met |
| Static IR drop, power | 3% per rail | `ir` passes (0.19%); 51.57 mW | same | met |
| DRC, LVS | clean | `drc` and `lvs` pass | same | met |
| Size | about 32,000 cells (estimate), 64,000 ceiling | 35,696 logic cells in the changed synthesis, 1,638 spare cells apart | 35,615 logic cells | 12% over the estimate (specification, section 1) |
| Spare cells | specification, section 12.5: reach 200 um | 91 clusters, 19,483 um2 (1.71% of standard-cell area), reach 185.7 um, 9 spares used | 91 clusters, none used | met |

## 148.5 MHz grade

The grade `venc_148` runs `core_clk` at the camera's 148.5 MHz pixel clock (6.734 ns) for 1080p59.94 and 1080p60, with the function of release 1.4 and the fill word (specification, section 16). It reads the slice buffer in two-cycle slots, with a multicycle path of 2 on the four macros' reads that a k-induction proof backs, and keeps every decision of the rate controller, so the model and the test cases serve both grades. Its changed modules are whole-file variants in `venc_148/rtl/`. It has its own design description, functional constraints, flow settings and sign-off configuration (`signoff/venc_148.toml`, which includes the locked limits).

At 60 Hz the block keeps up only when the frame-memory controller delivers a beat in every `mem_clk` cycle in which `in_ready` is high, and when the configured credit is at most 28,000, set by a configuration packet before the first start of frame after power-up and after every `core_rst_n` (specification, section 16.4; integration notes, section 11.4). The reset configuration (credit 105,200) is not safe at 60 Hz. At the limit a frame can re-encode at most 571 macroblocks, 7.0%, against 10% at 1080p50 (worst-frame record, `runs/worst-frame-60hz.rst`).

**RTL freeze.** The grade's RTL is frozen at commit `b85e006` (`venc_148/rtl/`, unchanged since), with the fill word copy's other modules. Its synthesis holds 36,526 logic cells (43,723 cells with buffers and ties) and 10,460 registers, and its outline is 2,098.08 x 1,398.60 um, 2,934,400 um2, sized at 53% from its own cells (run g148-1). Later RTL changes of the grade need a reason from a report, a review finding or a failing test.

![venc_148 layout, run g148-2](runs/venc_148_layout.png)

**First full pass.** Run g148-1 took the grade from synthesis to GDS with the release's flow and the grade's settings, and ran the whole sign-off in modes `func`, `shift` and `capture` (SIGNOFF FAIL, 25 checks passed). Two of its causes were then mended as grade settings: each macro's clock gate stands at its clock pin, and the functional routed ECO repairs setup with a margin. Run g148-2 rebuilt the grade with them at `d65b528`. Its whole sign-off, run again with the pending list brought to it, gave **SIGNOFF OPEN**: 29 checks passed, and `slack` and `record` are open (`runs/grade-148-first-pass.rst`). Its views loaded and every own check passed. `signoff/pending` lists both with their figures. The grade is not signed off. The table below gives the grade's figures from run g148-2.

| Target | Specification | Grade, run g148-2 | Verdict |
|---|---|---|---|
| Throughput | 263 cycles per macroblock pass | 263.00 (`bench_mb_cycles`, at the release's period as section 16.5 gives) | met |
| Setup, slow corner, 5% OCV | no negative slack | -0.286 ns (func, 3 endpoints of the input FIFO's read pointer); +26.716 ns (shift, capture) | missed |
| Hold, all modes and corners | no negative slack | +0.072 ns | met |
| Pin slew, load, fanout | Liberty limits | `electrical` passes | met |
| Clock insertion delay, skew | 2.7 ns, 0.6 ns per domain | core_clk 2.669 / 0.390 ns, mem_clk 1.222 / 0.153 ns, tx_clk 1.257 / 0.241 ns, scan_clk 2.689 / 0.390 ns | met |
| Hold buffers | 8% of standard-cell area | 2.000% | met |
| Idle power | 15% of full load | 12.82% (both runs at 6.734 ns; the full-load run fails its pass timing alone, so only its activity is used) | met |
| Grid electromigration | technology LEF limits | worst ratio 0.163 | met |
| Outline | 3:2, 53% utilization | 2,098.08 x 1,398.60 um (1.500), 53.0% at the floorplan | met |
| DRC, LVS | clean | `drc` and `lvs` pass | met |
| Static IR drop, power | 3% per rail | 0.107%; 44.79 mW on the re-encode run, which passes at 6.734 ns | met |
| Re-encode room at 60 Hz | (1080p50: 10%) | 7.0% at a credit of 28,000 | stated |

## Status

The RTL is frozen at commit `44a82ad` (one trial lane, register names kept by synthesis). The only later RTL change is an assertion in the single-port SRAM wrapper, which leaves the synthesized netlist unchanged. The fill word is not an edit of `rtl/`: it is kept as patches in `eco/fill_word/`, which make applies to a copy. Later RTL changes need a reason from a report, a review finding or a failing test.

Closed:

- Specification, interface description, integration notes, scan and checks documents, and the design review table with the review of the spare cells and the metal-only change (`doc/`).
- Bit-exact reference model with its own decoder and self-test, the test cases it writes and its worst-frame script.
- Full RTL of every unit with all six macros behind wrappers, pipelined for 118.8 MHz, with one trial lane.
- Testbench: ten runs play every scenario against the model from the ports only, on the RTL and on both netlists, one of them (`test=capture`) with the block on `scan_clk` alone in scan capture; coverage and mutants pass (27 of 30 and 19 of 20).
- Fill word: patches of the RTL, model, cases and bench; twelve runs of the changed copy, among them fill words between frames, between samples, after a start of frame, behind a full input FIFO, after each domain's reset and as packet payload, with a bench assertion that no fill word pulses `stat_overflow`; coverage and mutants of the copy equal the base's (specification, section 3.6).
- Spare cells: 91 clusters of 12 gates and a scan flop with their ties on a 150 um grid found by query, fixed once legal, each flop on the clock of its neighbours and in a scan chain; the floorplan check judges clusters, cells, ties, reach (200 um, derived in specification section 12.5), spread and the flops' clocks.
- Metal-only change: the changed cone found by comparing the base and changed syntheses and proven by SAT, mapped onto nine spares of two clusters and routed with every other wire held; the base digest stops a change on a base that differs from the released one (`runs/fill-word-change.rst`).
- Formal proofs (`make formal`, part of CI): mutant survivors 0, 20 and 91 change no output of their unit; survivor 13 changes the slice buffer's port-1 read data only in cycles that the quantizer does not take (`runs/mutants.rst`, section 5).
- Constraints for `func`, `shift` and `capture`; the flow from RTL to GDS with spare cells, the split register-level clock gates, the scan clock beside `core_clk`, scan port buffers and the routed hold ECO in all three modes; hand-off views of each layout and their load check; CI (`make ci`, 13 min 38 s from a clean clone with an empty home folder at `3613563` and 17 min 11 s at `953136a`, with the grade's bench, read test, placement, early sign-off run and floorplan check; 7 min 12 s at `eadaf60` before the grade).
- Sign-off: SIGNOFF PASS of both layouts of release 1.4 (`runs/release-1.4.rst`); the worst path of each mode, corner and check of both layouts is in `runs/release-1.4/worst_paths.txt`.
- Own checks on both layouts: floorplan targets and spare cells, scan shift simulation of ten chains, four-state reset check, clock-tree, hold-cell, idle-power and grid electromigration reports (`doc/checks.rst`).
- 148.5 MHz grade, up to its RTL freeze: the trial of the released RTL at 6.734 ns (run trial148, `runs/grade-148-trial.rst`), the two-cycle slice-buffer reads with their multicycle path and its k-induction proof (`formal/venc_148_slots.sby`, which fails on a mutant that moves a read slot), a unit test of every word that enters the quantizer (`make grade-reads`), the 60 Hz conditions and the credit limit of 28,000 derived by the worst-frame script (`runs/worst-frame-60hz.rst`), the grade's bench (nine runs at the release's period, `reencode` and `random` at 6.734 ns, `capture`), coverage (99.49% of lines, 98.82% of branches) and mutants (27 of 30, 20 of 20) on the grade's RTL, with proofs on the grade's RTL for all three survivors (`runs/mutants.rst`, section 7), and the design review rows G1 to G5 and T1 (`doc/design_review.rst`, section 7).
- First full pass of the grade (runs g148-1 and g148-2): synthesis to GDS on its own outline, the whole sign-off in all three modes, its views written and loaded, and its own checks (`runs/grade-148-first-pass.rst`).

Open:

- Release 1.4: no sign-off item or own check is open.
- The 148.5 MHz grade is not signed off. Run g148-2 misses setup by 0.286 ns on three endpoints of the input FIFO's read pointer, fed by `u_core_reset.flush_q[0]` over a long buffered fanout, and the grade has no recorded figures; `signoff/pending` lists both. The flow's extraction reads the failing paths well above sign-off's slow extraction (0.38 ns apart on one path of g148-1), so its routed setup repair did not see them.
- The grade's `power` check takes the re-encode run at 6.734 ns, because the sustained workload fails its pass timing at the grade's clock ratio; its 44.79 mW (run g148-2) is therefore not the power of the sustained workload.
- At the grade's clock ratio the reset scenarios `reset_mem`, `reset_tx`, `reset_core` and `fill_reset` are run only at the release's period, so no single-domain reset is simulated with `core_clk` faster than `mem_clk` (specification, section 16.5).
- The grade's re-encode room at 60 Hz is 7.0% of a frame's macroblocks at the credit limit, against 10% at 1080p50.
- The change needed Metal4 and Via3: its route with Metal3 as the top layer left one Metal2 spacing fault on a base net that had to give way.
- The change script stops on a hold or slew miss but has no repair for one with a spare buffer, and its antenna repair by a layer change has never been exercised, as neither was needed.
- The reach of 200 um rests on a chosen budget of 0.5 ns for the wire to a cluster, and the nearest spare of one type is 199.1 um from the farthest site, 0.9 um inside it.
- The 91 spare flops sit on the ungated clocks, and the idle power of the base rose from 9.28% to 12.03% of full load (limit 15%).
- Four mutants survive the draw. Three are proven not to change their unit's outputs and one (13) only at the cycles where its output is used; the draw keeps all four (`runs/mutants.rst`, section 5). No mutant of the fill word's term is in the draw; a compare bit held at 0 by hand failed `test=fill`.
- The views load check was seen to fail on the release 1.2 models but not on a copy whose early arcs are the late ones, because the block's earliest and latest clock-to-output differ by at most 2 ps, inside the check's 10 ps tolerance (integration notes, section 12).
- No pattern generation or fault simulation of capture was run.
- The logic is 11% over the specification's size estimate of 32,000 cells (35,615 logic cells in the base, 35,696 in the changed synthesis, within the 64,000 ceiling); specification, section 1, gives the cause.

## Build and test

`make ci` is the test command of every landing: the model self-test, the sign-off command's lock, design, bench, coverage and mutant checks, the bench of the fill word copy, the formal proofs (the mutant survivors of both grades and the grade's read slots), the flow to the placed and stitched database, the early sign-off run, the floorplan check, the scan shift simulation and the four-state reset check, and for the grade its bench, read test, placed and stitched database, early sign-off run and floorplan check. `make gds` runs the flow to the GDS, `make views` writes the hand-off views (GDS, LEF with antenna figures, early and late Liberty per mode and corner, SPEF per corner, netlist, SDC per mode) and `make views-check` loads them as the integrator would. `make signoff` runs the flow to the GDS, the whole sign-off, the views and their load check and the own checks of the base, and then `make fill-word-signoff`: the base digest check, the patched copy and its synthesis, the change on the base's routed database and its GDS, and the same sign-off, views and own checks of the changed block. `make check-base-digest` compares a routed database with `eco/fill_word/base_digest.txt`, and `make fill-word-bench` runs the bench of the changed copy. `RECORD=1` records the sign-off figures in `runs/signoff.csv`. `make signoff` also runs `make grade-signoff` beside the release's half: the grade's flow to its GDS (`make grade-gds`, the release's stage rules on `build/venc_148` with the grade's sources, settings and functional constraints), the whole sign-off of `signoff/venc_148.toml`, the grade's views and their load check, and its own checks. `make grade-bench`, `make grade-coverage`, `make grade-mutants` and `make grade-reads` run the grade's bench, coverage, mutants and read test alone, and `make grade-check-floorplan` its floorplan check. `make drc-extra` runs the sign-off `drc` check alone with the kit's extra DRC rules, which the configuration leaves out as a release of over 10,000 cells does (31 to 46 minutes; passed on releases 1.2, 1.3 and 1.4, both layouts of 1.4 in run rel9), and `make fill-word-drc-extra` runs them on the changed block's GDS. Each stage reruns only when the content of its inputs changes.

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
| `tests/floorplan/`, `tests/digest/` | damaged copies for the floorplan and base digest checks |
| `constraints/` | SDC by mode |
| `flow/` | synthesis, scan, floorplan, power grid, placement, clock tree, routing and ECO scripts, and the grade's settings and make rules (`flow/venc_148/`) |
| `scripts/` | the project's own checks and the bench runner |
| `venc_148/` | the 148.5 MHz grade's design description and its changed RTL modules |
| `eco/fill_word/` | the fill word: patches, their make fragment, the cone and change scripts and the base digest |
| `signoff/` | sign-off configurations of the base, the changed block and the grade, locked limits and open items |
| `doc/` | specification, interface, integration notes, scan, checks and design review |
| `runs/` | table and records of the runs |
| `design.json` | sources, bench runs and clocks for sign-off |
