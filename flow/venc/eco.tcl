# ----------------------------------------------------------------------
# eco.tcl   timing ECO on the signed-off database of venc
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

read_db $build_dir/final.odb
set ::clock_tree_built 1
read_constraints $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Sign-off's own extraction, one file a corner, so that the repair sees
# the slack that sign-off reported
set signoff_dir build/signoff/venc
if {[info exists ::env(SIGNOFF_DIR)]} {
  set signoff_dir $::env(SIGNOFF_DIR)
}
read_spef -corner slow $signoff_dir/parasitics/slow_1p08V_125C.spef
read_spef -corner fast $signoff_dir/parasitics/fast_1p32V_m40C.spef

file mkdir $report_dir
set report $report_dir/10_eco.txt
tee -file $report -quiet {report_checks -path_delay min_max -group_path_count 5 -format end}

# ======================================================================
# Repair
# ======================================================================

set block [ord::get_db_block]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

remove_fillers

# Each cell's master and place before the repair, so that the nets whose
# pins change can be found afterwards
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set hold_before [lsearch -all -inline -glob [dict keys $before] hold*]

global_route -start_incremental

repair_design
repair_timing -setup -setup_margin 0.02 -verbose
repair_timing -hold -hold_margin 0.03 -verbose

set hold_after {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]] && [$inst getName] ni $hold_before} {
    lappend hold_after [$inst getName]
  }
}
set listing [open $build_dir/hold_func_eco.txt w]
puts $listing [join $hold_after \n]
close $listing

# Unchanged cells are locked while the new and resized ones are
# legalized, so that no routed cell moves.
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ======================================================================
# Incremental route
# ======================================================================

# Wires of every net whose pins were added, resized or moved are
# removed, so that the router connects them afresh.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets rerouted"

global_route -end_incremental
detailed_route \
  -output_drc $report_dir/10_eco_drc.rpt \
  -verbose 1

# Rerouted long nets can break the antenna ratio again.
if {[repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10]} {
  detailed_route \
    -output_drc $report_dir/10_eco_drc.rpt \
    -verbose 1
}

# ======================================================================
# Fill and views
# ======================================================================

filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies

save_stage 10_eco
write_def $build_dir/eco.def
write_verilog -remove_cells $fill_cells $build_dir/eco.v

set channel [open $report a]
puts $channel "\n[llength $hold_after] hold cells inserted, [dict size $touched] nets rerouted"
puts $channel "Antenna violations: [check_antennas]"
close $channel
puts "report: $report"
