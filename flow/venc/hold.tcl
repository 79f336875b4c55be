# ----------------------------------------------------------------------
# hold.tcl   hold repair of venc in one mode and corner
# ----------------------------------------------------------------------

source flow/venc/config.tcl
source flow/lib/flow.tcl

set mode        $::env(MODE)
set corner      $::env(CORNER)
set stage_in    $::env(STAGE_IN)
set stage_out   $::env(STAGE_OUT)

# ======================================================================
# Libraries
# ======================================================================

# The slow pass loads the slow corner alone, so that each hold cell is
# charged to the corner whose path needed it. The fast pass loads both,
# so that its cells keep the slow corner's setup slack.
set cell_lib_fast   $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_libs_fast  [lmap name $sram_masters {string cat $sram_dir/lib/${name}_fast_1p32V_m55C.lib}]
set corners         [expr {$corner eq "slow" ? "slow" : "slow fast"}]

define_corners {*}$corners
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
foreach lib [concat $cell_lib_slow $sram_libs_slow] {
  read_liberty -corner slow $lib
}
if {$corner eq "fast"} {
  foreach lib [concat $cell_lib_fast $sram_libs_fast] {
    read_liberty -corner fast $lib
  }
}

# Each mode gets a session of its own, because an input delay that has
# a reference pin cannot be replaced once the SDC has set it.
read_db $build_dir/$stage_in.odb
set ::clock_tree_built 1
read_constraints $mode_sdc($mode)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
estimate_parasitics -placement

# ======================================================================
# Hold figures
# ======================================================================

proc hold_cells {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# Worst hold slack and failing endpoints at each loaded corner
proc hold_summary {title} {
  set lines [list $title [format "%-6s %10s %10s %10s" corner "WHS ns" "THS ns" failing]]
  foreach scene $::corners {
    set worst 0.0
    set total 0.0
    set failing 0
    set paths [find_timing_paths -path_delay min -scenes $scene -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1]
    foreach path $paths {
      set slack [get_property $path slack]
      set worst [expr {min($worst, $slack)}]
      set total [expr {$total + $slack}]
      incr failing
    }
    lappend lines [format "%-6s %10.3f %10.3f %10d" $scene $worst $total $failing]
  }
  return [join $lines \n]
}

set report [open $report_dir/7_hold_${mode}_$corner.txt w]
puts $report [hold_summary "Hold slack before repair, mode $mode"]

# ======================================================================
# Hold repair
# ======================================================================

# Routing and extraction took 0.087 ns from the worst functional hold
# path of the last release (+0.050 ns here, -0.037 ns at sign-off), so the
# functional passes leave 0.10 ns. A margin of 0.3 ns on the shift paths
# took a hold cell for every scan flop, so they keep 0.05 ns, and what
# routing takes from them is left to the routed ECO. Capture adds only
# the paths into the synchronizers' first stages, which routing moved by
# -0.136 to +0.293 ns in release 1.2, so capture keeps the functional
# 0.10 ns. At 0.15 ns it would have buffered 1,533 paths that it shares
# with func, and the routed ECO takes the rest.
set hold_margin [expr {$mode in {func capture} ? 0.10 : 0.05}]
set before [hold_cells]

repair_timing -hold -hold_margin $hold_margin -verbose

set inserted {}
foreach name [hold_cells] {
  if {$name ni $before} {
    lappend inserted $name
  }
}
set listing [open $build_dir/hold_${mode}_$corner.txt w]
puts $listing [join $inserted \n]
close $listing

set_placement_padding -global -left $place_pad_detail -right $place_pad_detail
detailed_placement
check_placement -verbose

# ======================================================================
# Checks and reports
# ======================================================================

estimate_parasitics -placement
puts $report "\n[hold_summary "Hold slack after repair"]"
puts $report "\n[llength $inserted] hold cells inserted"
puts $report "\nSetup slack at the slow corner, mode $mode"
close $report
report_checks -path_delay max -scenes slow -group_path_count 1 -format end >> $report_dir/7_hold_${mode}_$corner.txt
report_design_area >> $report_dir/7_hold_${mode}_$corner.txt

global_connect
save_stage $stage_out
