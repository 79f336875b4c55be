# ----------------------------------------------------------------------
# route.tcl   global and detailed routing of venc
# ----------------------------------------------------------------------

source flow/venc/config.tcl
source flow/lib/flow.tcl
source flow/lib/report.tcl

# ======================================================================
# Libraries at both corners
# ======================================================================

set cell_lib_fast   $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_libs_fast  [lmap name $sram_masters {string cat $sram_dir/lib/${name}_fast_1p32V_m55C.lib}]

define_corners slow fast
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
foreach lib [concat $cell_lib_slow $sram_libs_slow] {
  read_liberty -corner slow $lib
}
foreach lib [concat $cell_lib_fast $sram_libs_fast] {
  read_liberty -corner fast $lib
}

read_db $build_dir/7_cts.odb
set ::clock_tree_built 1
read_constraints $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

file mkdir $report_dir
set report $report_dir/8_route.txt
set channel [open $report w]
close $channel

# Worst slack, total negative slack and failing endpoints at each corner
proc corner_summary {title path_delay} {
  set lines [list "\n$title" [format "%-6s %10s %12s %10s" corner "WNS ns" "TNS ns" failing]]
  foreach scene {slow fast} {
    set worst 0.0
    set total 0.0
    set failing 0
    set paths [find_timing_paths -path_delay $path_delay -scenes $scene -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1]
    foreach path $paths {
      set slack [get_property $path slack]
      set worst [expr {min($worst, $slack)}]
      set total [expr {$total + $slack}]
      incr failing
    }
    lappend lines [format "%-6s %10.3f %12.3f %10d" $scene $worst $total $failing]
  }
  set channel [open $::report a]
  puts $channel [join $lines \n]
  close $channel
}

# ======================================================================
# Global route
# ======================================================================

# Metal2 and Metal3 carry most of the demand, so they keep the larger
# share of their tracks in reserve, which shortens detailed routing.
set_routing_layers -signal $route_layer_min-$route_layer_max -clock $route_layer_min-$route_layer_max
foreach {layer adjustment} $route_adjust {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $report_dir/8_global_route_congestion.rpt

estimate_parasitics -global_routing
corner_summary "Setup at global route" max
corner_summary "Hold at global route" min
set channel [open $report a]
write_slack_table $channel "Setup slack per clock at global route" {core_clk mem_clk tx_clk}
close $channel

# ======================================================================
# Repair at global route
# ======================================================================

# The global route's wires are longer than the placement estimate, and
# the quantizer's multiply paths lose about 0.2 ns of setup on them. The
# last release read 0.666 ns at sign-off on slice-buffer data pins whose
# limit is 0.595 ns, 12% over a slew that this estimate had passed, so
# slews and loads are repaired with a margin of 20%, with the test ports
# freed as at placement.
set test_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $test_ports
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 $test_ports
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose

proc hold_cells {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# Extraction after the detailed route took up to 0.12 ns of hold from
# the SRAM inputs that the pass had left at a margin of 0.03 ns.
set before [hold_cells]
repair_timing -hold -hold_margin 0.1 -verbose
set listing [open $build_dir/hold_func_route.txt w]
foreach name [hold_cells] {
  if {$name ni $before} {
    puts $listing $name
  }
}
close $listing

global_route -start_incremental
set_placement_padding -global -left $place_pad_detail -right $place_pad_detail
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
corner_summary "Setup after repair at global route" max
corner_summary "Hold after repair at global route" min

# ======================================================================
# Antennas
# ======================================================================

# Diodes go in after global route, while the router can still take
# the nets around them.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose

# ======================================================================
# Detailed route
# ======================================================================

detailed_route \
  -output_drc $report_dir/8_route_drc.rpt \
  -verbose 1

# Nets that the router took higher than the guides can break the ratio
# again, so the diodes are checked once more on the final wires.
if {[repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10]} {
  detailed_route \
    -output_drc $report_dir/8_route_drc.rpt \
    -verbose 1
}

# ======================================================================
# Save
# ======================================================================

# Extraction drops the router's patches, so the database is written first.
save_stage 8_route

# ======================================================================
# Checks and reports
# ======================================================================

set antenna_nets [check_antennas -report_file $report_dir/8_route_antennas.txt]
set channel [open $report a]
puts $channel "\nAntenna violations: $antenna_nets nets"
close $channel

define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/8_route.spef
read_spef -corner slow $build_dir/8_route.spef
read_spef -corner fast $build_dir/8_route.spef

corner_summary "Setup after extraction" max
corner_summary "Hold after extraction" min
set channel [open $report a]
write_slack_table $channel "Setup slack per clock after extraction" {core_clk mem_clk tx_clk}
puts $channel "\nWorst core_clk setup paths"
puts $channel [worst_paths core_clk 10]
close $channel
report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $report
report_design_area >> $report
puts "report: $report"
