# ----------------------------------------------------------------------
# venc_capture.sdc   scan capture mode constraints of venc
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

# Capture mode: every clock multiplexer passes scan_clk, so the three
# domains share one clock, and every reset synchronizer is bypassed.
set_case_analysis 1 [get_ports scan_mode]

# Capture mode: every scan flop takes its functional input and every
# clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

# The tester holds every raw reset released while it captures, as in
# shift, because the bypass would make each one a direct flop reset.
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
# fifth of the capture period on each side of the block, as in shift.
set tester [at_mean_arrival scan_clk]
set tester_inputs [get_ports {scan_in[*] in_data[*] in_valid out_ready}]
set tester_outputs [get_ports {scan_out[*] in_ready out_data[*] out_valid stat_frame_done stat_overflow}]
set_input_delay  {*}$tester -max 8.0 $tester_inputs
set_input_delay  {*}$tester -min 0.0 $tester_inputs
set_output_delay {*}$tester -max 8.0 $tester_outputs
set_output_delay {*}$tester -min 0.0 $tester_outputs
