# ----------------------------------------------------------------------
# hold_cell_report.tcl   inserted hold cells by domain, mode and corner
# ----------------------------------------------------------------------

# openroad passes no arguments to its script, so the inputs are read from
# the environment below.

# ======================================================================
# Settings
# ======================================================================

set area_limit_pct   8.0
set stdcell_lib      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram_lib_suffix  _slow_1p08V_125C.lib
set trace_limit      5000
set not_cells        {BLOCK CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT
                      ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT COVER COVER_BUMP RING PAD PAD_INPUT PAD_OUTPUT
                      PAD_INOUT PAD_POWER PAD_SPACER PAD_AREAIO}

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
  say "HOLD CELLS ERROR: $message"
  write_report
  exit 2
}

proc required {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    give_up "$name is not set"
  }
  return $::env($name)
}

proc readable {path what} {
  if {![file readable $path]} {
    give_up "$what $path cannot be read"
  }
  return $path
}

set cut_short 0

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Clocks of the checked pins (registers, macros and clock gates) that a
# hold cell's output reaches through buffers and logic. A check arc is the
# only edge that ends on an input pin and starts on an input of the same
# instance. Each item is "clock kind".
proc sink_domains {inst} {
  set domains {}
  set queue [get_pins -of_objects $inst -filter "direction == output"]
  set seen [dict create]
  while {[llength $queue]} {
    if {[dict size $seen] >= $::trace_limit} {
      incr ::cut_short
      break
    }
    set queue [lassign $queue pin]
    if {[dict exists $seen $pin]} continue
    dict set seen $pin 1
    if {[get_property $pin is_port]} {
      lappend domains [list port output]
      continue
    }
    set checked 0
    if {[get_property $pin direction] eq "input"} {
      foreach edge [get_timing_edges -to $pin] {
        set from [get_property $edge from_pin]
        if {[get_property $from is_port] || [get_property $from direction] ne "input"} continue
        set checked 1
        if {[[[sta::sta_to_db_inst [$from instance]] getMaster] isBlock]} {
          set kind macro
        } elseif {[get_property $from is_register_clock]} {
          set kind register
        } else {
          set kind gate
        }
        set clocks [lsort -unique [lmap clock [get_property $from clocks] {get_name $clock}]]
        if {![llength $clocks]} {
          set clocks unclocked
        }
        lappend domains [list [join $clocks +] $kind]
      }
    }
    if {$checked} continue
    foreach edge [get_timing_edges -from $pin] {
      set to [get_property $edge to_pin]
      lappend queue $to
    }
  }
  return [lsort -unique $domains]
}

set failed [catch {

  set database [readable [required DATABASE] database]
  set sdc [readable [required SDC] SDC]
  set prefix [required HOLD_PREFIX]

  # One "mode corner file" triple for each repair pass, whose file lists
  # the instances that the pass inserted, one name a line
  set passes [required HOLD_PASSES]
  if {[llength $passes] % 3} {
    give_up "HOLD_PASSES must hold mode, corner and file for each pass"
  }
  if {[info exists ::env(AREA_LIMIT_PCT)] && $::env(AREA_LIMIT_PCT) ne ""} {
    set area_limit_pct $::env(AREA_LIMIT_PCT)
  }

  say "Hold cell report"
  say [format "%-10s %s" database $database]
  say [format "%-10s %s (domains)" sdc $sdc]
  say [format "%-10s %s" prefix $prefix]

  # ====================================================================
  # Repair passes
  # ====================================================================

  set listed [dict create]
  set pass_order {}
  set repeated 0
  foreach {mode corner file} $passes {
    readable $file "pass list"
    set channel [open $file]
    set count 0
    foreach line [split [read $channel] \n] {
      set name [plain [string trim $line]]
      if {$name eq "" || [string index $name 0] eq "#"} continue
      if {[llength $name] != 1} {
        close $channel
        give_up "$file: unparsed line '$line'"
      }
      incr count
      if {[dict exists $listed $name]} {
        incr repeated
        continue
      }
      dict set listed $name [list $mode $corner]
    }
    close $channel
    lappend pass_order [list $mode $corner]
    say [format "%-10s %-6s %-5s %6d names  %s" pass $mode $corner $count $file]
  }

  # ====================================================================
  # Design and libraries
  # ====================================================================

  read_db $database
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    give_up "$database holds no block"
  }
  set libraries [list $stdcell_lib]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set library $sram_lib_dir/[$master getName]$sram_lib_suffix
      if {$library ni $libraries} {
        lappend libraries $library
      }
    }
  }
  foreach library $libraries {
    read_liberty [readable $library Liberty]
  }
  set ::clock_tree_built 1
  read_sdc $sdc

  # ====================================================================
  # Cells and areas
  # ====================================================================

  set cell_area 0.0
  set cell_count 0
  set hold_cells {}
  set units [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in $not_cells} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    set name [plain [$inst getName]]
    if {[string match $prefix* $name]} {
      lappend hold_cells [list $name $area [$inst getName]]
    }
  }
  if {$cell_count == 0} {
    give_up "$database holds no standard cells"
  }
  say [format "%-10s %d cells, %.1f um2 (no macros, fill, decap or taps)" "std cells" $cell_count $cell_area]

  set faults {}
  if {![llength $hold_cells]} {
    lappend faults "prefix $prefix matches no cell although [expr {[llength $passes] / 3}] repair passes ran"
  }

  # ====================================================================
  # Classification
  # ====================================================================

  set table [dict create]
  set unrecorded {}
  set untraced {}
  set hold_area 0.0
  set present [dict create]
  foreach entry $hold_cells {
    lassign $entry name area raw_name
    dict set present $name 1
    set hold_area [expr {$hold_area + $area}]
    if {[dict exists $listed $name]} {
      lassign [dict get $listed $name] mode corner
    } else {
      lappend unrecorded $name
      lassign {unrecorded -} mode corner
    }
    set instance [sta::find_instance $raw_name]
    if {$instance eq "NULL" || $instance eq ""} {
      give_up "the timer has no instance $raw_name"
    }
    set domains [sink_domains $instance]
    if {![llength $domains]} {
      lappend untraced $name
      set domains [list {none -}]
    }
    set clocks [join [lsort -unique [lmap item $domains {lindex $item 0}]] +]
    set kinds [join [lsort -unique [lmap item $domains {lindex $item 1}]] +]
    set key [list $mode $corner $clocks $kinds]
    if {![dict exists $table $key]} {
      dict set table $key [list 0 0.0]
    }
    lassign [dict get $table $key] count sum
    dict set table $key [list [incr count] [expr {$sum + $area}]]
  }
  set removed 0
  foreach name [dict keys $listed] {
    if {![dict exists $present $name]} {
      incr removed
    }
  }

  # ====================================================================
  # Report
  # ====================================================================

  say ""
  say "Hold cells by the pass that inserted them and the domain of the sinks they feed."
  say [format "%-8s %-6s %-22s %-20s %7s %12s %8s" mode corner domain feeds cells "area um2" "share %"]
  foreach key [lsort -dictionary [dict keys $table]] {
    lassign $key mode corner clocks kinds
    lassign [dict get $table $key] count sum
    say [format "%-8s %-6s %-22s %-20s %7d %12.1f %8.3f" $mode $corner $clocks $kinds $count $sum \
      [expr {100.0 * $sum / $cell_area}]]
  }

  say ""
  say "Totals by mode and corner"
  foreach pass $pass_order {
    set count 0
    set sum 0.0
    dict for {key figures} $table {
      if {[lrange $key 0 1] eq $pass} {
        incr count [lindex $figures 0]
        set sum [expr {$sum + [lindex $figures 1]}]
      }
    }
    say [format "%-8s %-6s %7d %12.1f %8.3f" {*}$pass $count $sum [expr {100.0 * $sum / $cell_area}]]
  }

  set share [expr {100.0 * $hold_area / $cell_area}]
  say ""
  say [format "hold cells %d, %.1f um2, %.3f%% of standard-cell area (limit %.1f%%)" \
    [llength $hold_cells] $hold_area $share $area_limit_pct]
  if {$removed} {
    say "note: $removed listed cells are no longer in the database"
  }
  if {$repeated} {
    say "note: $repeated names are listed by more than one pass, and count for the first"
  }
  if {$cut_short} {
    say "note: the trace of $cut_short hold cells stopped after $trace_limit pins"
  }
  if {[llength $untraced]} {
    say "note: [llength $untraced] hold cells reach no register or port: [join [lrange $untraced 0 9] {, }]"
  }
  if {[llength $unrecorded]} {
    lappend faults "[llength $unrecorded] hold cells are in no pass list"
    say "unrecorded: [join [lrange $unrecorded 0 9] {, }]"
  }
  if {$share > $area_limit_pct} {
    lappend faults [format "hold cells take %.3f%% of standard-cell area, over %.1f%%" $share $area_limit_pct]
  }

  say ""
  if {[llength $faults]} {
    say "HOLD CELLS FAIL: [join $faults {; }]"
  } else {
    say [format "HOLD CELLS PASS: %.3f%% of %.1f%%" $share $area_limit_pct]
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
