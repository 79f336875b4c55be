# ----------------------------------------------------------------------
# power_activity.tcl   cell and macro power from one activity file
# ----------------------------------------------------------------------

# Run by power_report.py, which reads the lines that start with a capital
# word. openroad passes no arguments to its script, so the inputs are read
# from the environment.

proc give_up {message} {
  puts "ERROR $message"
  exit 2
}

# Drivers of loaded nets that the SPEF leaves without parasitics. Outputs
# that drive nothing (dummy clock loads, unused macro outputs) are left out.
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text]} {
    error "no parasitic annotation summary"
  }
  set missing {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      lappend missing $name
      continue
    }
    set net [$pin net]
    if {$net eq "NULL"} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] || [llength $outputs]} {
      lappend missing $name
    }
  }
  return $missing
}

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} {
    give_up "$path cannot be read"
  }
  return $path
}

set failed [catch {

  # ====================================================================
  # Design and libraries
  # ====================================================================

  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set corner [required CORNER]
  switch -- $corner {
    slow    {lassign {slow_1p08V_125C slow_1p08V_125C} cell_suffix sram_suffix}
    typ     {lassign {typ_1p20V_25C typ_1p20V_25C} cell_suffix sram_suffix}
    fast    {lassign {fast_1p32V_m40C fast_1p32V_m55C} cell_suffix sram_suffix}
    default {give_up "unknown corner $corner"}
  }

  read_db [readable [required DATABASE]]
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    give_up "the database holds no block"
  }

  set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set library $kit/sg13g2_sram/lib/[$master getName]_$sram_suffix.lib
      if {$library ni $libraries} {
        lappend libraries $library
      }
    }
  }
  foreach library $libraries {
    read_liberty [readable $library]
    puts "READ liberty $library"
  }

  set ::clock_tree_built 1
  read_sdc [readable [required SDC]]
  puts "READ sdc $::env(SDC)"

  # ====================================================================
  # Parasitics and activity
  # ====================================================================

  set spef [readable [required SPEF]]
  read_spef $spef
  set unannotated [llength [unannotated_drivers]]
  puts "READ spef $spef $unannotated"

  set activity [readable [required ACTIVITY]]
  set scope [required SCOPE]
  switch -glob -- $activity {
    *.vcd   {read_vcd -scope $scope $activity}
    *.saif  {read_saif -scope $scope $activity}
    default {give_up "$activity is neither VCD nor SAIF"}
  }
  puts "READ activity $activity $scope"

  foreach clock [all_clocks] {
    puts "CLOCK [get_name $clock] [get_property $clock period]"
  }

  # ====================================================================
  # Power by instance
  # ====================================================================

  set scene [sta::cmd_scene]
  set sums(cells) {0.0 0.0 0.0 0.0}
  set sums(macros) {0.0 0.0 0.0 0.0}
  set counts(cells) 0
  set counts(macros) 0
  set pins 0
  set annotated 0
  set sources {}
  foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} {
      give_up "[get_full_name $inst] has no Liberty cell"
    }
    set group cells
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
      set group macros
    }
    incr counts($group)
    set power [sta::instance_power $inst $scene]
    set sums($group) [lmap sum $sums($group) value $power {expr {$sum + $value}}]
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
      incr pins
      set source [lindex [get_property $pin activity] 2]
      dict incr sources $source
      if {$source in {user vcd saif}} {
        incr annotated
      }
    }
  }
  puts "PINS $pins $annotated"
  dict for {source count} $sources {
    puts "SOURCE $source $count"
  }
  foreach group {cells macros} {
    puts "POWER $group $counts($group) [join $sums($group)]"
  }
  puts "DONE"

} message]

if {$failed} {
  give_up $message
}
