# ----------------------------------------------------------------------
# flow.tcl   shared procedures of the block flow
# ----------------------------------------------------------------------

# ======================================================================
# Libraries and databases
# ======================================================================

proc read_kit_views {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::sram_lefs {
    read_lef $lef
  }
  read_liberty $::cell_lib_slow
  foreach lib $::sram_libs_slow {
    read_liberty $lib
  }
}

proc load_stage {name} {
  set_thread_count $::thread_count
  read_kit_views
  read_db $::build_dir/$name.odb
  read_constraints $::func_sdc
  source $::platform_dir/setRC.tcl
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
}

# ======================================================================
# Constraints
# ======================================================================

set func_sdc $mode_sdc(func)

# Read an SDC and stop on any object query that matches nothing, which
# OpenSTA reports only as a warning.
proc read_constraints {sdc} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::flow_raw_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::flow_raw_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "constraint query QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $sdc} message]
  foreach query $queries {
    rename ::$query {}
    rename ::flow_raw_$query ::$query
  }
  if {$failed} {
    error "$sdc: $message"
  }
}

# ======================================================================
# Stage checks
# ======================================================================

# Every endpoint constrained, every register clocked, every input given
# an arrival and every output a required time. Scan ports are left out,
# because functional mode does not time them and the chains are stitched
# after placement.
proc check_constrained {} {
  set faults {}
  foreach problem [sta::check_timing_cmd 1 0 0 1 1 0 0] {
    set items {}
    foreach item [lrange $problem 1 end] {
      if {![string match scan_* $item]} {
        lappend items $item
      }
    }
    if {[llength $items]} {
      lappend faults "[lindex $problem 0] [lrange $items 0 9]"
    }
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    if {[string match scan_* $name]} continue
    if {![llength [find_timing_paths -to $port -path_delay max]]} {
      lappend faults "output $name has no timed path"
    }
  }
  foreach fault $faults {
    puts "check_constrained: $fault"
  }
  if {[llength $faults]} {
    error "constraints leave [llength $faults] kinds of unconstrained logic"
  }
  puts "check_constrained: every endpoint constrained"
}

# Macros placed and fixed, inside the core, on the manufacturing grid and
# clear of each other
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $inst || [$other getName] < $name} continue
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "illegal macros: [join $faults {; }]"
  }
  puts "check_macros: [llength $macros] macros legal"
}

# Every supply pin on a supply net, and each net connected as one grid
proc check_supplies {{mode ""}} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        incr unconnected
      }
    }
  }
  if {$unconnected} {
    error "$unconnected supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$mode
  }
  puts "check_supplies: every supply pin connected"
}
