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
  # Groups and domains
  # ====================================================================

  # Registers and clock gates take the clocks at their clock pin, and
  # clock-tree cells those at their output. A clock gate is a cell on the
  # clock network with a setup check on one of its inputs.
  set group_of [dict create]
  set domain_of [dict create]
  set launch [dict create]
  foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} {
      give_up "[get_full_name $inst] has no Liberty cell"
    }
    set pins [get_pins -quiet -of_objects $inst]
    set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
    set clock_pin ""
    foreach pin $pins {
      if {[get_property $pin is_register_clock]} {
        set clock_pin $pin
        break
      }
    }
    set clock_output ""
    foreach pin $outputs {
      if {[sta::is_clock $pin]} {
        set clock_output $pin
        break
      }
    }
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
      set group macro
      set clocks {}
      foreach pin $pins {
        if {[sta::is_clock $pin] && [get_property $pin direction] eq "input"} {
          lappend clocks {*}[lmap clock [get_property $pin clocks] {get_name $clock}]
        }
      }
      foreach pin $outputs {
        foreach edge [get_timing_edges -to $pin] {
          if {[$edge role] eq "Reg Clk to Q"} {
            set source [get_property $edge from_pin]
            foreach clock [get_property $source clocks] {
              dict lappend launch [get_name $clock] $pin
            }
            break
          }
        }
      }
    } elseif {![llength $outputs]} {
      set group other
      set clocks {}
    } elseif {$clock_pin ne ""} {
      set group register
      set clocks [lmap clock [get_property $clock_pin clocks] {get_name $clock}]
      foreach clock $clocks {
        dict lappend launch $clock {*}$outputs
      }
    } elseif {$clock_output ne ""} {
      set group clock_tree
      foreach pin $pins {
        if {[get_property $pin direction] ne "input"} continue
        foreach edge [get_timing_edges -to $pin] {
          if {[$edge role] eq "setup"} {
            set group clock_gate
          }
        }
      }
      set clocks [lmap clock [get_property $clock_output clocks] {get_name $clock}]
    } else {
      set group combinational
      set clocks {}
    }
    dict set group_of $inst $group
    dict set domain_of $inst [lsort -unique $clocks]
  }

  # Combinational cells take the clocks of the registers and macros that
  # launch into them, found by tracing each domain's outputs forward.
  dict for {clock sources} $launch {
    foreach inst [get_fanout -from $sources -flat -only_cells -trace_arcs all] {
      if {[dict exists $group_of $inst] && [dict get $group_of $inst] eq "combinational"} {
        dict set domain_of $inst [lsort -unique [concat [dict get $domain_of $inst] $clock]]
      }
    }
  }

  # ====================================================================
  # Power by instance
  # ====================================================================

  set scene [sta::cmd_scene]
  set sums(cells) {0.0 0.0 0.0 0.0}
  set sums(macros) {0.0 0.0 0.0 0.0}
  set counts(cells) 0
  set counts(macros) 0
  set groups [dict create]
  set pin_count(cells) 0
  set pin_count(macros) 0
  set annotated_count(cells) 0
  set annotated_count(macros) 0
  set sources {}
  set missing [dict create]
  dict for {inst group} $group_of {
    set clocks [dict get $domain_of $inst]
    switch [llength $clocks] {
      0       {set domain none}
      1       {set domain $clocks}
      default {set domain several}
    }
    set kind [expr {$group eq "macro" ? "macros" : "cells"}]
    incr counts($kind)
    set power [sta::instance_power $inst $scene]
    set sums($kind) [lmap sum $sums($kind) value $power {expr {$sum + $value}}]
    if {$group eq "macro"} {
      set master [[[sta::sta_to_db_inst $inst] getMaster] getName]
      puts "MACRO [get_full_name $inst] $master [join [expr {[llength $clocks] ? $clocks : "none"}] +] [join $power]"
    } else {
      set key [list $group $domain]
      if {![dict exists $groups $key]} {
        dict set groups $key [list 0 0.0 0.0 0.0 0.0]
      }
      set figures [dict get $groups $key]
      set count [expr {[lindex $figures 0] + 1}]
      dict set groups $key [concat $count [lmap sum [lrange $figures 1 end] value $power {expr {$sum + $value}}]]
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
      incr pin_count($kind)
      set source [lindex [get_property $pin activity] 2]
      dict incr sources $source
      if {$source in {user vcd saif}} {
        incr annotated_count($kind)
      } else {
        dict lappend missing [list $kind [get_property $pin direction] $source] [get_full_name $pin]
      }
    }
  }
  foreach kind {cells macros} {
    puts "PINS $kind $pin_count($kind) $annotated_count($kind)"
  }
  dict for {source count} $sources {
    puts "SOURCE $source $count"
  }
  dict for {key names} $missing {
    puts "MISSING [join $key -] [llength $names] [lindex $names 0]"
  }
  dict for {key figures} $groups {
    puts "GROUP [join $key] [join $figures]"
  }
  foreach kind {cells macros} {
    puts "POWER $kind $counts($kind) [join $sums($kind)]"
  }
  puts "DONE"

} message]

if {$failed} {
  give_up $message
}
