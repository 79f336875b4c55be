# ----------------------------------------------------------------------
# venc_148_func.sdc   functional mode of the 148.5 MHz grade
# ----------------------------------------------------------------------

# ======================================================================
# Clocks
# ======================================================================

create_clock -name core_clk -period 6.734  [get_ports core_clk]
create_clock -name mem_clk  -period 7.5    [get_ports mem_clk]
create_clock -name tx_clk   -period 13.468 [get_ports tx_clk]

set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -setup 0.22 [get_clocks mem_clk]
set_clock_uncertainty -setup 0.40 [get_clocks tx_clk]
set_clock_uncertainty -hold  0.05 [get_clocks {core_clk mem_clk tx_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ======================================================================
# Mode
# ======================================================================

# Functional mode: every clock multiplexer passes its functional clock.
set_case_analysis 0 [get_ports scan_mode]

# Functional mode: every scan flop takes its functional input and every
# clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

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
# Input stream (mem_clk)
# ======================================================================

set mem_outside [at_mean_arrival mem_clk]
set_input_delay  {*}$mem_outside -max 3.4 [get_ports {in_data[*] in_valid}]
set_input_delay  {*}$mem_outside -min 0.0 [get_ports {in_data[*] in_valid}]
set_output_delay {*}$mem_outside -max 3.0 [get_ports in_ready]
set_output_delay {*}$mem_outside -min 0.0 [get_ports in_ready]

# ======================================================================
# Output stream (tx_clk)
# ======================================================================

set tx_outside [at_mean_arrival tx_clk]
set_input_delay  {*}$tx_outside -max 5.4 [get_ports out_ready]
set_input_delay  {*}$tx_outside -min 0.0 [get_ports out_ready]
set_output_delay {*}$tx_outside -max 6.7 [get_ports {out_data[*] out_valid}]
set_output_delay {*}$tx_outside -min 0.0 [get_ports {out_data[*] out_valid}]

# ======================================================================
# Status (core_clk)
# ======================================================================

set core_outside [at_mean_arrival core_clk]
set_output_delay {*}$core_outside -max 3.4 [get_ports {stat_frame_done stat_overflow}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {stat_frame_done stat_overflow}]

# ======================================================================
# Scan ports (functional mode)
# ======================================================================

# Each scan port takes the clock of its chain's domain (chain 0 mem_clk,
# chains 1 to 8 core_clk, chain 9 tx_clk). With scan_en held at 0 no
# scan_in reaches a register, so its delay bounds nothing here.
set scan_mem  [get_ports {scan_in[0]}]
set scan_core [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set scan_tx   [get_ports {scan_in[9]}]
set_input_delay {*}$mem_outside  -max 1.0 $scan_mem
set_input_delay {*}$mem_outside  -min 0.0 $scan_mem
set_input_delay {*}$core_outside -max 1.0 $scan_core
set_input_delay {*}$core_outside -min 0.0 $scan_core
set_input_delay {*}$tx_outside   -max 1.0 $scan_tx
set_input_delay {*}$tx_outside   -min 0.0 $scan_tx

set scan_mem  [get_ports {scan_out[0]}]
set scan_core [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set scan_tx   [get_ports {scan_out[9]}]
set_output_delay {*}$mem_outside  -max 1.0 $scan_mem
set_output_delay {*}$mem_outside  -min 0.0 $scan_mem
set_output_delay {*}$core_outside -max 1.0 $scan_core
set_output_delay {*}$core_outside -min 0.0 $scan_core
set_output_delay {*}$tx_outside   -max 1.0 $scan_tx
set_output_delay {*}$tx_outside   -min 0.0 $scan_tx

# scan_out follows the last flop of its chain, which no functional
# receiver samples. Its timing is the tester's, in shift mode, so the
# functional paths to it are not timed.
set_false_path -to [get_ports {scan_out[*]}]

# ======================================================================
# Slice-buffer reads (core_clk)
# ======================================================================

# Each slice-buffer macro is read in the first cycle of a two-cycle slot and
# never in the next, and its capture register loads only at the end of the
# slot's second cycle, as the formal proof formal/venc_148_slots.sby shows.
# Its clock-to-output (6.38 to 6.55 ns at the slow corner) then has two
# cycles, and hold stays checked at the launch edge.
set slice_macro_clocks [get_pins {u_slice_buf.g_macro*.u_sram.u_macro/A_CLK}]
set slice_captures     [get_cells {u_slice_buf.capture[*}]
set_multicycle_path 2 -setup -from $slice_macro_clocks -to $slice_captures
set_multicycle_path 1 -hold  -from $slice_macro_clocks -to $slice_captures

# ======================================================================
# Clock crossings
# ======================================================================

# The three functional clocks are asynchronous to each other. Each pair
# below crosses only into two-flop synchronizers, so its delay is bounded
# to the shorter period of the two clocks, 6.734 ns, and hold is not
# checked.

# mem_clk to core_clk: input FIFO write pointer (Gray) and reset flags
set_max_delay 6.734 -ignore_clock_latency -from [get_clocks mem_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks mem_clk] -to [get_clocks core_clk]

# core_clk to mem_clk: input FIFO read pointer (Gray), flush and reset flags
set_max_delay 6.734 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mem_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mem_clk]

# core_clk to tx_clk: closed-slice count (Gray), flush and reset flags
set_max_delay 6.734 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]

# tx_clk to core_clk: output FIFO read pointer (Gray), flush and reset flags
set_max_delay 6.734 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]

# ======================================================================
# Resets
# ======================================================================

# Each raw reset is sampled by its own domain's synchronizer. The zero
# input delay gives the timer an arrival, and the bound below replaces it.
set_input_delay {*}$mem_outside 0.0 [get_ports mem_rst_n]
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
set_input_delay {*}$tx_outside 0.0 [get_ports tx_rst_n]

# The raw resets are asynchronous to every clock and reach only reset
# synchronizers, so they are bounded like a crossing with no hold check.
set reset_ports [get_ports {core_rst_n mem_rst_n tx_rst_n}]
set_max_delay 6.734 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
