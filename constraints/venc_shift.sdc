# ----------------------------------------------------------------------
# venc_shift.sdc   scan shift mode constraints of venc
# ----------------------------------------------------------------------

# ======================================================================
# Clocks
# ======================================================================

create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

set_clock_uncertainty -setup 1.0  [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ======================================================================
# Mode
# ======================================================================

# Shift mode: every clock multiplexer passes scan_clk and every reset
# synchronizer is bypassed.
set_case_analysis 1 [get_ports scan_mode]

# Shift mode: every scan flop takes its scan input and every clock gate
# is open.
set_case_analysis 1 [get_ports scan_en]

# The tester holds every raw reset released while it shifts.
set_case_analysis 1 [get_ports {core_rst_n mem_rst_n tx_rst_n}]

# ======================================================================
# Derates and port electrical
# ======================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# ======================================================================
# Tester ports (scan_clk)
# ======================================================================

# The tester drives and strobes every signal port on scan_clk, with a
# fifth of the shift period on each side of the block.
set tester [at_mean_arrival scan_clk]
set tester_inputs [get_ports {scan_in[*] in_data[*] in_valid out_ready}]
set tester_outputs [get_ports {scan_out[*] in_ready out_data[*] out_valid stat_frame_done stat_overflow}]
set_input_delay  {*}$tester -max 8.0 $tester_inputs
set_input_delay  {*}$tester -min 0.0 $tester_inputs
set_output_delay {*}$tester -max 8.0 $tester_outputs
set_output_delay {*}$tester -min 0.0 $tester_outputs
