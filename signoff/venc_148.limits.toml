kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 6.734

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.734
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "mem_clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "tx_clk"
modes = ["func"]
period_ns = 13.468
uncertainty_ns = [0.05, 0.40]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = "scan_clk"
modes = ["capture"]
optional = true
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 6.7]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "stat_*"
modes = ["func"]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_2"
load_ff = 20

[[goal]]
figure = "bench_mb_cycles"
max = 263

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.49
max = 1.51
