# ----------------------------------------------------------------------
# clock_tree_report.tcl   clock skew and insertion delay per domain
# ----------------------------------------------------------------------

# openroad passes no arguments to its script, so the inputs are read from
# the environment below.

# ======================================================================
# Settings
# ======================================================================

set skew_limit       0.6
set insertion_limit  2.7
set stdcell_lib      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram_lib_suffix  _slow_1p08V_125C.lib

set lines {}
proc say {text} {
  lappend ::lines $text
  puts $text
}

proc write_report {} {
  if {![info exists ::env(REPORT)] || $::env(REPORT) eq ""} return
  file mkdir [file dirname $::env(REPORT)]
  set channel [open $::env(REPORT) w]
  puts $channel [join $::lines \n]
  close $channel
}

# A check that cannot run fails with exit code 2
proc give_up {message} {
  say "CLOCK TREE ERROR: $message"
  write_report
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

proc readable {name} {
  set path [required $name]
  if {![file readable $path]} {
    give_up "$name $path cannot be read"
  }
  return $path
}

set failed [catch {

  set database [readable DATABASE]
  set sdc [readable SDC]
  set mode [required MODE]
  set clocks [required CLOCKS]
  set spef ""
  set basis ""
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    set spef [readable SPEF]
  }
  if {[info exists ::env(SKEW_LIMIT_NS)] && $::env(SKEW_LIMIT_NS) ne ""} {
    set skew_limit $::env(SKEW_LIMIT_NS)
  }
  if {[info exists ::env(INSERTION_LIMIT_NS)] && $::env(INSERTION_LIMIT_NS) ne ""} {
    set insertion_limit $::env(INSERTION_LIMIT_NS)
  }

  say "Clock tree report, mode $mode, slow corner"
  say [format "%-10s %s" database $database]
  say [format "%-10s %s" sdc $sdc]

  # ====================================================================
  # Design and libraries
  # ====================================================================

  read_db $database
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    give_up "$database holds no block"
  }

  set libraries [list $stdcell_lib]
  set macro_masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $macro_masters} {
      lappend macro_masters [$master getName]
      lappend libraries $sram_lib_dir/[$master getName]$sram_lib_suffix
    }
  }
  foreach library $libraries {
    if {![file readable $library]} {
      give_up "no slow-corner Liberty $library"
    }
    read_liberty $library
    say [format "%-10s %s" liberty $library]
  }

  # ====================================================================
  # Constraints and parasitics
  # ====================================================================

  set ::clock_tree_built 1
  read_sdc $sdc

  if {$spef ne ""} {
    read_spef $spef
    set missing [unannotated_drivers]
    if {[llength $missing]} {
      give_up "$spef leaves [llength $missing] loaded drivers without parasitics: [join [lrange $missing 0 4] {, }]"
    }
    say [format "%-10s %s (every loaded driver annotated)" spef $spef]
  } else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    say [format "%-10s %s" spef "none given, placement estimate"]
    set basis ", placement estimate"
  }
  say [format "%-10s skew %.3f ns, insertion %.3f ns" limits $skew_limit $insertion_limit]

  foreach name $clocks {
    set clock [get_clocks -quiet $name]
    if {[llength $clock] != 1} {
      give_up "$sdc defines no clock $name"
    }
    if {![get_property $clock is_propagated]} {
      give_up "clock $name is not propagated, so its arrivals would be ideal"
    }
  }

  # ====================================================================
  # Sinks
  # ====================================================================

  # Register clock pins, and the clock pins of macros in case all_registers
  # leaves them out
  set sinks [all_registers -clock_pins]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
      if {[get_property $pin is_register_clock]} {
        lappend sinks $pin
      }
    }
  }
  set sinks [lsort -unique $sinks]

  # The rising edge's arrival is used at every sink, so a falling-edge or
  # latch sink is measured by the same tree delay as the others.
  set unclocked {}
  set ambiguous {}
  set arrivals [dict create]
  foreach pin $sinks {
    set pin_clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $pin_clocks] == 0} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    if {[llength $pin_clocks] > 1} {
      lappend ambiguous "[get_full_name $pin] ([join $pin_clocks {, }])"
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      give_up "no clock arrival at [get_full_name $pin]"
    }
    set is_macro [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
    dict lappend arrivals [lindex $pin_clocks 0] [list $arrival [get_full_name $pin] $is_macro]
  }

  # ====================================================================
  # Report
  # ====================================================================

  say ""
  say "Arrival of the rising clock edge at each sink, late, with the SDC's derates."
  say [format "%-10s %7s %7s %10s %10s %9s %10s  %s" clock sinks macros "min ns" "max ns" "skew ns" "insert ns" verdict]
  set faults {}
  set extremes [dict create]
  foreach name $clocks {
    if {![dict exists $arrivals $name]} {
      lappend faults "$name reaches no sink"
      say [format "%-10s %7d %7s %10s %10s %9s %10s  %s" $name 0 - - - - - FAIL]
      continue
    }
    set entries [lsort -real -index 0 [dict get $arrivals $name]]
    set macros 0
    foreach entry $entries {
      incr macros [lindex $entry 2]
    }
    set earliest [lindex $entries 0]
    set latest [lindex $entries end]
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    set insertion [lindex $latest 0]
    set verdict pass
    if {$skew > $skew_limit} {
      set verdict FAIL
      lappend faults [format "%s skew %.3f ns over %.3f" $name $skew $skew_limit]
    }
    if {$insertion > $insertion_limit} {
      set verdict FAIL
      lappend faults [format "%s insertion %.3f ns over %.3f" $name $insertion $insertion_limit]
    }
    say [format "%-10s %7d %7d %10.3f %10.3f %9.3f %10.3f  %s" $name [llength $entries] $macros \
      [lindex $earliest 0] [lindex $latest 0] $skew $insertion $verdict]
    dict set extremes $name [list $earliest $latest]
  }

  say ""
  say "Earliest and latest sink of each clock"
  dict for {name pair} $extremes {
    lassign $pair earliest latest
    say [format "%-10s earliest %8.3f ns  %s" $name [lindex $earliest 0] [lindex $earliest 1]]
    say [format "%-10s latest   %8.3f ns  %s" $name [lindex $latest 0] [lindex $latest 1]]
  }

  foreach name [dict keys $arrivals] {
    if {$name ni $clocks} {
      say "note: $name clocks [llength [dict get $arrivals $name]] sinks and is not judged in this mode"
    }
  }
  if {[llength $unclocked]} {
    say "note: [llength $unclocked] sink pins see no clock: [join [lrange $unclocked 0 9] {, }]"
  }
  if {[llength $ambiguous]} {
    lappend faults "[llength $ambiguous] sinks see several clocks"
    say "sinks with several clocks: [join [lrange $ambiguous 0 9] {; }]"
  }

  say ""
  if {[llength $faults]} {
    say "CLOCK TREE FAIL ($mode$basis): [join $faults {; }]"
  } else {
    say "CLOCK TREE PASS ($mode$basis)"
  }
  write_report
  exit [expr {[llength $faults] ? 1 : 0}]

} message]

# OpenROAD's own errors arrive as a bare code, with the text printed above
if {$failed} {
  if {[regexp {^[A-Z]+-\d+$} $message]} {
    set message "openroad stopped with $message, whose text is printed above"
  }
  give_up $message
}
