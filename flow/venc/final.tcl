# ----------------------------------------------------------------------
# final.tcl   fill, final views and reports of venc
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

read_db $build_dir/8_route.odb
set ::clock_tree_built 1
read_constraints $func_sdc
source $platform_dir/setRC.tcl

# ======================================================================
# Fill
# ======================================================================

# Plain fill only, because the kit's decap cells break rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies

# ======================================================================
# Save
# ======================================================================

# Extraction drops the router's patches, so the database is written
# first. The routed hold ECO writes the final views from it.
save_stage 9_final

# ======================================================================
# Reports
# ======================================================================

file mkdir $report_dir
set report $report_dir/9_final.txt

define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/9_final.spef
read_spef -corner slow $build_dir/9_final.spef
read_spef -corner fast $build_dir/9_final.spef

tee -file $report -quiet {report_design_area}

set channel [open $report a]
puts $channel "\nFunctional mode, extracted parasitics, 5% derates"
puts $channel [format "%-6s %-6s %10s %12s %10s" corner check "worst ns" "total ns" failing]
foreach scene {slow fast} {
  foreach {check path_delay} {setup max hold min} {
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
    puts $channel [format "%-6s %-6s %10.3f %12.3f %10d" $scene $check $worst $total $failing]
  }
}
write_slack_table $channel "Setup slack per clock (worst corner)" {core_clk mem_clk tx_clk}
puts $channel "\nWorst core_clk setup paths"
puts $channel [worst_paths core_clk 10]
close $channel

foreach scene {slow fast} {
  report_checks -path_delay min -scenes $scene -group_path_count 5 -format end >> $report
}
report_checks -path_delay max -scenes slow -group_path_count 5 -format end >> $report
puts "report: $report"
