# Houlton-VENC

Houlton-VENC (`venc`) is a constant-bitrate 4:2:2 DCT encoder for a broadcast camera head, built as one flat hard block in IHP SG13G2. It encodes 1080p50 10-bit video at 118.8 MHz into fixed-size slices of four macroblocks for the cable link. The block holds about 32,000 standard cells and six SRAM macros.

![venc layout](runs/venc_layout.png)

| Target | Specification | Measured |
|---|---|---|
| Setup, slow corner (1.08 V, 125 C), 5% OCV | no negative slack at 118.8, 133.33 and 74.25 MHz | not yet measured |
| Hold, slow and fast corners | no negative slack | not yet measured |
| Input stream budgets (`mem_clk`) | input 3.4 ns, `in_ready` output 3.0 ns | not yet measured |
| Output stream budgets (`tx_clk`) | output 6.7 ns, `out_ready` input 5.4 ns | not yet measured |
| Status budgets (`core_clk`) | output 3.4 ns | not yet measured |
| Clock skew | 0.6 ns in each domain | not yet measured |
| Clock insertion delay | 2.7 ns in each domain | not yet measured |
| Hold buffers | 8% of standard-cell area | not yet measured |
| Idle power | 15% of full load | not yet measured |
| Outline | 3:2, 53% utilization | not yet measured |
| Signal layers | Metal1 to Metal5 | not yet measured |
| Static IR drop | 3% per rail | not yet measured |
| Throughput | 263 cycles per macroblock pass | not yet measured |
| Size | 32,000 cells | not yet measured |

## Status

The block is not signed off. The specification, the reference model, the test cases and the testbench are written, and the RTL and the flow are being written. Every target above is open, and no run has reached placement yet.

## Build and test

`make ci` runs the tests of every landing. `make signoff` rebuilds the block from a clean checkout to GDS and the hand-off views, and runs the full sign-off. It takes hours.

The tools needed are the installed `signoff` command, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3, with the IHP SG13G2 PDK.

## Layout

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and the SRAM, clock and synchronizer wrappers |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model, its self-test and the worst-frame script |
| `tests/cases/` | test inputs and expected outputs written by the project |
| `constraints/` | SDC by mode |
| `flow/` | synthesis, scan, floorplan, power grid, placement, clock tree, routing and ECO scripts |
| `scripts/` | the project's own checks and bench runner |
| `signoff/` | sign-off configuration and limits |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table and records of the runs |
| `design.json` | sources, bench runs and clocks for sign-off |
