# ----------------------------------------------------------------------
# eco.tcl   routed hold repair of venc in one mode
# ----------------------------------------------------------------------

source flow/venc/config.tcl
source flow/lib/flow.tcl
source flow/lib/report.tcl

set mode        $::env(MODE)
set stage_in    $::env(STAGE_IN)
set stage_out   $::env(STAGE_OUT)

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

# Each mode gets a session of its own, because an input delay that has
# a reference pin cannot be replaced once the SDC has set it.
read_db $build_dir/$stage_in.odb
set ::clock_tree_built 1
read_constraints $mode_sdc($mode)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# ======================================================================
# Parasitics
# ======================================================================

# The stage before wrote its extraction. Extracting here would leave
# wires that the detailed router then refuses as non-orthogonal.
# Where the settings give a factor for a corner, its capacitance is
# scaled as sign-off scales its own extraction, so that the repairs see
# the slack that sign-off will read.
foreach corner {slow fast} {
  set spef $build_dir/$stage_in.spef
  if {[dict exists $eco_cap_scale $corner]} {
    set scaled $build_dir/${stage_in}_${mode}_$corner.spef
    exec python3 flow/venc/scale_spef.py $spef $scaled [dict get $eco_cap_scale $corner] >@ stdout
    set spef $scaled
  }
  read_spef -corner $corner $spef
}

file mkdir $report_dir
set report [open $report_dir/10_eco_$mode.txt w]
proc hold_line {title} {
  set lines [list $title [format "%-6s %10s %10s %10s" corner "WHS ns" "THS ns" failing]]
  foreach scene {slow fast} {
    set worst 0.0
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max 0 \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      set worst [expr {min($worst, $slack)}]
      set total [expr {$total + $slack}]
      incr failing
    }
    lappend lines [format "%-6s %10.3f %10.3f %10d" $scene $worst $total $failing]
  }
  return [join $lines \n]
}
puts $report [hold_line "Hold on the routed database, mode $mode"]

# ======================================================================
# Repair
# ======================================================================

set block [ord::get_db_block]

# The tree builder gives its clock nets (809 in the one-lane block) a
# non-default rule of double spacing. A detailed route on the routed
# database holds their existing pin access to that rule, reports over
# 7,000 Metal1 spacing faults on wires that met it when they were made,
# and never converges. The rule is cleared, so that the router judges the
# existing wires by the kit's rules.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Sign-off extracts with its own via resistances and scales the
# capacitance by 0.88 at the fast corner, which the nominal extraction
# here does not repeat. On the integration run a slice-buffer data path
# that this extraction left above 0.05 ns read -0.013 ns at sign-off, so
# the repair keeps a margin of 0.10 ns.
set hold_margin 0.10

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# The incremental global route follows every edit from here on.
remove_fillers
global_route -start_incremental

# A routed net can still exceed a pin's load or slew limit at sign-off,
# whose extraction at the slow corner reads 12% more capacitance than
# this one (a 2,000 um scan and data net of release 1.0's successor read
# 324 fF against 300 fF). Such nets are buffered here with margins that
# cover that difference. A buffer that this repair adds drives a net that
# is sized on the global-route estimate and is extracted only after the
# pass, so it is never a buf_1, whose 300 fF limit such a net can exceed
# (one drove 290 fF here and 327 fF at sign-off in the first build with
# spare cells).
set design_before [llength [$block getInsts]]
set_dont_use sg13g2_buf_1
repair_design -slew_margin 15 -cap_margin 15
unset_dont_use sg13g2_buf_1
puts $report "\n[expr {[llength [$block getInsts]] - $design_before}] cells added by load and slew repair"

# Where the settings ask for it, setup is repaired in the functional
# session with a margin for the 12% of capacitance that sign-off's slow
# extraction adds.
if {$mode eq "func" && $eco_setup_margin ne ""} {
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -verbose
}

repair_timing -hold -hold_margin $hold_margin -verbose

set inserted {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]] && ![dict exists $before [$inst getName]]} {
    lappend inserted [$inst getName]
  }
}
set listing [open $build_dir/hold_eco_$mode.txt w]
puts $listing [join $inserted \n]
close $listing
puts $report "\n[llength $inserted] hold cells inserted"

# Every routed cell is locked while the new ones are legalized, so that
# only the new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $place_pad_detail -right $place_pad_detail
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ======================================================================
# Incremental route
# ======================================================================

# Wires of every net with a new, resized or moved pin are removed, so
# that the router connects them afresh.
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
puts $report "[dict size $touched] nets rerouted"

if {[dict size $touched]} {
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
if {[dict size $touched]} {
  detailed_route -output_drc $report_dir/10_eco_${mode}_drc.rpt -verbose 1
}

# Rerouted nets can break the antenna ratio, as on the routed database.
if {[repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10]} {
  detailed_route -output_drc $report_dir/10_eco_${mode}_drc.rpt -verbose 1
}

# ======================================================================
# Fill and save
# ======================================================================

filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies
save_stage $stage_out
if {$stage_out eq "final"} {
  write_def $build_dir/final.def
  write_verilog -remove_cells $fill_cells $build_dir/final.v
}

# ======================================================================
# Checks and reports
# ======================================================================

define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage_out.spef
read_spef -corner slow $build_dir/$stage_out.spef
read_spef -corner fast $build_dir/$stage_out.spef
puts $report "\n[hold_line "Hold after the ECO, mode $mode"]"
puts $report "Antenna violations: [check_antennas]"
close $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $report_dir/10_eco_$mode.txt
report_checks -path_delay max -scenes slow -group_path_count 3 -format end >> $report_dir/10_eco_$mode.txt
