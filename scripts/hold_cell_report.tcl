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
set scan_clock_port  scan_clk
set trace_limit      20000
set spare_prefix     spare_
set not_cells        {BLOCK CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT
                      ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT COVER COVER_BUMP RING PAD PAD_INPUT PAD_OUTPUT
                      PAD_INOUT PAD_POWER PAD_SPACER PAD_AREAIO}

# Macro masters by function. Port A of a two-port macro only writes and
# port B only reads. The single-port macro does both on port A.
set macro_roles {
  RM_IHPSG13_2P_256x32_c2_bm_bist {input_fifo  two_port}
  RM_IHPSG13_2P_512x32_c2_bm_bist {output_fifo two_port}
  RM_IHPSG13_1P_512x32_c2_bm_bist {slice       one_port}
}

# Path sets in report order. The risk sets are the three groups of hold
# paths that the requirements name for the fast corner, split by macro and
# side. The others give every remaining cell a row.
set path_sets {
  shift_flop               {risk   "flop to flop, shift"}
  input_fifo_write_in      {risk   "input FIFO 256x32, write side, flop to macro"}
  input_fifo_read_out      {risk   "input FIFO 256x32, read side, macro to flop"}
  input_fifo_read_in       {risk   "input FIFO 256x32, read side, flop to macro"}
  output_fifo_write_in     {risk   "output FIFO 512x32, write side, flop to macro"}
  output_fifo_read_out     {risk   "output FIFO 512x32, read side, macro to flop"}
  output_fifo_read_in      {risk   "output FIFO 512x32, read side, flop to macro"}
  slice_read_out           {risk   "slice buffer 512x32, read, macro to flop"}
  slice_in                 {other  "slice buffer 512x32, flop to macro"}
  shift_port               {other  "port to flop or flop to port, shift"}
  shift_other              {other  "shift, other"}
  func_flop                {other  "flop to flop, functional"}
  func_port                {other  "port to flop or flop to port, functional"}
  func_gate                {other  "flop to clock-gate enable, functional"}
  func_reset               {other  "flop to reset pin, functional"}
  capture_flop             {other  "flop to flop, capture"}
  capture_port             {other  "port to flop or flop to port, capture"}
  capture_other            {other  "capture, other"}
}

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

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc share {area} {
  return [expr {100.0 * $area / $::cell_area}]
}

# Adds a cell's count and area to one row of a table
proc tally {table_name key area} {
  upvar #0 $table_name table
  if {![dict exists $table $key]} {
    dict set table $key [list 0 0.0]
  }
  lassign [dict get $table $key] count sum
  dict set table $key [list [incr count] [expr {$sum + $area}]]
}

proc is_macro {inst} {
  return [[[sta::sta_to_db_inst $inst] getMaster] isBlock]
}

# Kind of a macro pin, from its master's role and port letter
proc macro_pin_kind {pin direction} {
  set master [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]
  if {![dict exists $::macro_roles $master]} {
    give_up "macro master $master has no role in the report's settings"
  }
  lassign [dict get $::macro_roles $master] unit ports
  set port [string index [get_property $pin lib_pin_name] 0]
  if {$ports eq "one_port"} {
    set side ""
  } elseif {$port eq "A"} {
    set side _write
  } else {
    set side _read
  }
  return [expr {$direction eq "out" ? "${unit}${side}_out" : "${unit}${side}_in"}]
}

# ======================================================================
# Traces
# ======================================================================

set cut_short [dict create]

# Checked pins that a hold cell's output reaches through buffers and
# logic. A checked pin has a hold, setup, removal or recovery arc from a
# clock pin of its own instance. Each item is "kind clocks clock_pin pin".
proc trace_forward {inst name} {
  set found {}
  set queue [get_pins -of_objects $inst -filter "direction == output"]
  set seen [dict create]
  while {[llength $queue]} {
    if {[dict size $seen] >= $::trace_limit} {
      dict set ::cut_short $name forward
      break
    }
    set queue [lassign $queue pin]
    if {[dict exists $seen $pin]} continue
    dict set seen $pin 1
    if {[get_property $pin is_port]} {
      lappend found [list port - - [get_full_name $pin]]
      continue
    }
    set checked 0
    if {[get_property $pin direction] eq "input"} {
      foreach edge [get_timing_edges -to $pin] {
        if {[$edge role] ni {hold setup removal recovery}} continue
        set clock_pin [get_property $edge from_pin]
        set checked 1
        set owner [$clock_pin instance]
        if {[is_macro $owner]} {
          set kind [macro_pin_kind $pin in]
        } elseif {[get_property $clock_pin is_register_clock]} {
          set kind [expr {[$edge role] in {removal recovery} ? "flop_reset" : "flop_[get_property $pin lib_pin_name]"}]
        } else {
          set kind gate
        }
        set clocks [lsort -unique [lmap clock [get_property $clock_pin clocks] {get_name $clock}]]
        lappend found [list $kind [join $clocks +] [get_full_name $clock_pin] [get_full_name $pin]]
      }
    }
    if {$checked} continue
    foreach edge [get_timing_edges -from $pin] {
      if {[$edge role] in {wire combinational tristate}} {
        lappend queue [get_property $edge to_pin]
      }
    }
  }
  return [lsort -unique $found]
}

# Launch points that drive a hold cell's input through buffers and logic:
# register and macro outputs (a clock-to-output arc), input ports and tie
# cells
proc trace_backward {inst name} {
  set found {}
  set queue [get_pins -of_objects $inst -filter "direction == input"]
  set seen [dict create]
  while {[llength $queue]} {
    if {[dict size $seen] >= $::trace_limit} {
      dict set ::cut_short $name backward
      break
    }
    set queue [lassign $queue pin]
    if {[dict exists $seen $pin]} continue
    dict set seen $pin 1
    if {[get_property $pin is_port]} {
      lappend found port
      continue
    }
    set edges [get_timing_edges -to $pin]
    if {[get_property $pin direction] eq "output"} {
      set roles [lmap edge $edges {$edge role}]
      if {[lsearch -regexp $roles {Clk to Q|En to Q|D to Q}] >= 0} {
        if {[is_macro [$pin instance]]} {
          lappend found [macro_pin_kind $pin out]
        } else {
          lappend found flop
        }
        continue
      }
      if {![llength $edges]} {
        lappend found constant
        continue
      }
    }
    foreach edge $edges {
      if {[$edge role] in {wire combinational tristate}} {
        lappend queue [get_property $edge from_pin]
      }
    }
  }
  return [lsort -unique $found]
}

# Clock pins that the scan clock port reaches through the clock
# multiplexers, gates and buffers, up to the register and macro pins
proc scan_clock_sinks {} {
  set port [get_ports -quiet $::scan_clock_port]
  if {![llength $port]} {
    give_up "the design has no port $::scan_clock_port"
  }
  set sinks [dict create]
  set seen [dict create]
  set queue [list [sta::get_port_pin_error port $port]]
  while {[llength $queue]} {
    set queue [lassign $queue pin]
    if {[dict exists $seen $pin]} continue
    dict set seen $pin 1
    dict set sinks [get_full_name $pin] 1
    if {![get_property $pin is_port] && [get_property $pin direction] eq "input"
        && ([get_property $pin is_register_clock] || [is_macro [$pin instance]])} {
      continue
    }
    foreach edge [get_timing_edges -from $pin] {
      if {[$edge role] in {wire combinational}} {
        lappend queue [get_property $edge to_pin]
      }
    }
  }
  return $sinks
}

# Path set of one cell from its launch and checked kinds and the mode of
# the pass that inserted it
proc path_set {mode starts ends} {
  set end_kinds [lsort -unique [lmap item $ends {lindex $item 0}]]
  set flop_ends [lsearch -all -inline -glob $end_kinds flop_*]
  foreach unit {input_fifo output_fifo} {
    if {"${unit}_write_in" in $end_kinds} {
      return ${unit}_write_in
    }
    if {"${unit}_read_out" in $starts} {
      return ${unit}_read_out
    }
    if {"${unit}_read_in" in $end_kinds} {
      return ${unit}_read_in
    }
  }
  if {"slice_out" in $starts} {
    return slice_read_out
  }
  if {"slice_in" in $end_kinds} {
    return slice_in
  }
  if {$mode eq "capture"} {
    if {"port" in $starts || "port" in $end_kinds} {
      return capture_port
    }
    if {$starts eq "flop" && [llength $flop_ends] == [llength $end_kinds]} {
      return capture_flop
    }
    return capture_other
  }
  if {$mode eq "shift"} {
    if {$starts eq "flop" && [llength $flop_ends] == [llength $end_kinds]} {
      return shift_flop
    }
    if {"port" in $starts || "port" in $end_kinds} {
      return shift_port
    }
    return shift_other
  }
  if {"port" in $starts || "port" in $end_kinds} {
    return func_port
  }
  if {"gate" in $end_kinds} {
    return func_gate
  }
  if {$end_kinds eq "flop_reset"} {
    return func_reset
  }
  return func_flop
}

set failed [catch {

  set database [readable [required DATABASE] database]
  set sdc [readable [required SDC] SDC]
  set prefix [required HOLD_PREFIX]

  # One "stage mode corner file" group for each repair pass, whose file
  # lists the instances that the pass inserted, one name a line. A pass
  # of HOLD_PASSES must have its list. A pass of HOLD_ECO_PASSES may have
  # none yet, and is then reported as absent.
  set passes [required HOLD_PASSES]
  set eco_passes {}
  if {[info exists ::env(HOLD_ECO_PASSES)]} {
    set eco_passes $::env(HOLD_ECO_PASSES)
  }
  foreach {variable value} [list HOLD_PASSES $passes HOLD_ECO_PASSES $eco_passes] {
    if {[llength $value] % 4} {
      give_up "$variable must hold stage, mode, corner and file for each pass"
    }
  }
  set all_passes {}
  foreach {stage mode corner file} $passes {
    lappend all_passes [list $stage $mode $corner $file 1]
  }
  foreach {stage mode corner file} $eco_passes {
    lappend all_passes [list $stage $mode $corner $file 0]
  }
  foreach pass $all_passes {
    if {[lindex $pass 1] ni {func shift capture}} {
      give_up "pass [join [lrange $pass 0 2]]: mode must be func, shift or capture"
    }
  }
  if {[info exists ::env(AREA_LIMIT_PCT)] && $::env(AREA_LIMIT_PCT) ne ""} {
    set area_limit_pct $::env(AREA_LIMIT_PCT)
  }

  say "Hold cell report"
  say [format "%-10s %s" database $database]
  say [format "%-10s %s (functional domains)" sdc $sdc]
  say [format "%-10s %s" prefix $prefix]

  # ====================================================================
  # Repair passes
  # ====================================================================

  set listed [dict create]
  set pass_rows {}
  set repeated 0
  foreach item $all_passes {
    lassign $item stage mode corner file needed
    set pass [list $stage $mode $corner]
    if {!$needed && ![file exists $file]} {
      lappend pass_rows [list $pass absent $file]
      continue
    }
    readable $file "pass list"
    set channel [open $file]
    set names {}
    set number 0
    foreach line [split [read $channel] \n] {
      incr number
      set name [plain [string trim $line]]
      if {$name eq "" || [string index $name 0] eq "#"} continue
      if {[llength $name] != 1} {
        close $channel
        give_up "$file line $number: unparsed line '$line'"
      }
      lappend names $name
      if {[dict exists $listed $name]} {
        incr repeated
        continue
      }
      dict set listed $name $pass
    }
    close $channel
    lappend pass_rows [list $pass $names $file]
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
  set spare_area 0.0
  set spare_count 0
  set hold_cells {}
  set present [dict create]
  set units [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in $not_cells} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    set name [plain [$inst getName]]
    if {[string match $spare_prefix* $name]} {
      set spare_area [expr {$spare_area + $area}]
      incr spare_count
    }
    if {[string match $prefix* $name]} {
      lappend hold_cells [list $name $area [$inst getName]]
      dict set present $name 1
    }
  }
  if {$cell_count == 0} {
    give_up "$database holds no standard cells"
  }
  say [format "%-10s %d cells, %.1f um2 (ties and diodes included, no macros, fill or decap)" "std cells" $cell_count $cell_area]
  say [format "%-10s over the standard-cell area, which includes %d spare cells of %.1f um2" share $spare_count $spare_area]

  # A listed name that the database lacks means that the lists and the
  # database come from different builds, so no figure can be trusted.
  say ""
  say "Repair passes and the cells that each listed."
  say [format "%-6s %-6s %-10s %7s %12s  %s" stage mode corner listed "in database" list]
  set stale {}
  foreach row $pass_rows {
    lassign $row pass names file
    if {$names eq "absent"} {
      say [format "%-6s %-6s %-10s %7s %12s  %s (absent)" {*}$pass absent - $file]
      continue
    }
    set found 0
    foreach name $names {
      if {[dict exists $present $name]} {
        incr found
      } else {
        lappend stale "$name ($file)"
      }
    }
    say [format "%-6s %-6s %-10s %7d %12d  %s" {*}$pass [llength $names] $found $file]
  }
  if {[llength $stale]} {
    give_up "[llength $stale] listed hold cells are not in the database, first [join [lrange $stale 0 4] {, }]"
  }

  set faults {}
  if {![llength $hold_cells]} {
    lappend faults "prefix $prefix matches no cell although [expr {[llength $passes] / 4}] repair passes ran"
  }

  # ====================================================================
  # Attribution
  # ====================================================================

  set scan_sinks [scan_clock_sinks]
  set by_pass [dict create]
  set by_domain [dict create]
  set by_mode [dict create]
  set by_corner [dict create]
  set by_stage [dict create]
  set by_set [dict create]
  set chain_domains [dict create]
  set unrecorded {}
  set unattributed [dict create]
  set mixed 0
  set hold_area 0.0
  set details {}
  foreach entry $hold_cells {
    lassign $entry name area raw_name
    set hold_area [expr {$hold_area + $area}]
    if {[dict exists $listed $name]} {
      lassign [dict get $listed $name] stage mode corner
    } else {
      lappend unrecorded $name
      lassign {unlisted - -} stage mode corner
    }
    set instance [sta::find_instance $raw_name]
    if {$instance eq "NULL" || $instance eq ""} {
      give_up "the timer has no instance $raw_name"
    }
    set ends [trace_forward $instance $name]
    set starts [trace_backward $instance $name]

    # Functional domain from the SDC's clocks at the checked pins
    set functional [lsort -unique [lmap item $ends {lindex $item 1}]]
    set functional [lsearch -all -inline -not -exact $functional -]
    set functional [expr {[llength $functional] ? [join $functional +] : "none"}]
    if {$mode eq "shift"} {
      set domain $scan_clock_port
      foreach item $ends {
        set clock_pin [lindex $item 2]
        if {$clock_pin ne "-" && ![dict exists $scan_sinks $clock_pin]} {
          set domain none
        }
      }
      if {$domain ne "none"} {
        tally chain_domains $functional $area
      }
    } else {
      set domain $functional
    }

    set reason ""
    if {[dict exists $cut_short $name]} {
      set reason "trace stopped after $trace_limit pins"
    } elseif {![llength $ends]} {
      set reason "reaches no checked pin or port"
    } elseif {![llength $starts]} {
      set reason "driven by no register, macro or port"
    } elseif {$stage eq "unlisted"} {
      set reason "in no pass list"
    } elseif {$domain eq "none" || [string match *unclocked* $domain] || $domain eq ""} {
      set reason "no clock at its checked pins in mode $mode"
    } elseif {[string match *+* $domain]} {
      set reason "checked pins in more than one domain"
    }
    if {$reason ne ""} {
      dict lappend unattributed $reason $name
      set group unattributed
    } else {
      set group [path_set $mode $starts $ends]
      set risks 0
      foreach item [lsort -unique [concat $starts [lmap item $ends {lindex $item 0}]]] {
        if {[string match *fifo* $item] || $item eq "slice_out"} {
          incr risks
        }
      }
      if {$risks > 1} {
        incr mixed
      }
    }

    tally by_pass [list $stage $mode $corner $domain] $area
    tally by_domain $domain $area
    tally by_mode $mode $area
    tally by_corner $corner $area
    tally by_stage $stage $area
    tally by_set [list $group $stage $mode $corner] $area
    lappend details [format "%-12s %-6s %-6s %-10s %-10s %-22s %-24s %-32s %s" $name $stage $mode $corner $domain \
      $group [join $starts +] [join [lsort -unique [lmap item $ends {lindex $item 0}]] +] [lindex $ends 0 3]]
  }

  # ====================================================================
  # Report
  # ====================================================================

  # Every row of keys is printed, zero or not, then any other row found.
  # A row that misses an absent list says so, and a row whose lists are
  # all absent has no figures.
  proc table_rows {table_name title keys {field -1}} {
    upvar #0 $table_name table
    say ""
    say $title
    say [format "%-24s %7s %12s %8s" "" cells "area um2" "share %"]
    foreach key [concat $keys [lsort -dictionary [dict keys $table]]] {
      if {[info exists printed($key)]} continue
      set printed($key) 1
      set passes 0
      set missing 0
      if {$field >= 0} {
        foreach row $::pass_rows {
          if {[lindex $row 0 $field] ne $key} continue
          incr passes
          if {[lindex $row 1] eq "absent"} {
            incr missing
          }
        }
      }
      if {$passes && $missing == $passes} {
        say [format "%-24s %7s" $key absent]
        continue
      }
      lassign {0 0.0} count sum
      if {[dict exists $table $key]} {
        lassign [dict get $table $key] count sum
      }
      set note [expr {$missing ? "  ($missing of $passes lists absent)" : ""}]
      say [format "%-24s %7d %12.1f %8.3f%s" [join $key " "] $count $sum [share $sum] $note]
    }
  }

  say ""
  say "Hold cells by stage, mode and corner of the pass that inserted them, and by the"
  say "domain of the checked pins that they feed in that mode."
  say [format "%-6s %-6s %-10s %-16s %7s %12s %8s" stage mode corner domain cells "area um2" "share %"]
  foreach key [lsort -dictionary [dict keys $by_pass]] {
    lassign [dict get $by_pass $key] count sum
    say [format "%-6s %-6s %-10s %-16s %7d %12.1f %8.3f" {*}$key $count $sum [share $sum]]
  }

  set pass_stages {}
  set pass_corners {}
  foreach row $pass_rows {
    lassign [lindex $row 0] stage mode corner
    if {$stage ni $pass_stages} {
      lappend pass_stages $stage
    }
    if {$corner ni $pass_corners} {
      lappend pass_corners $corner
    }
  }
  table_rows by_domain "Totals by domain" {core_clk mem_clk tx_clk scan_clk}
  table_rows by_mode "Totals by mode" {func shift capture} 1
  table_rows by_corner "Totals by corner (slow+fast: a pass timed at both corners together)" $pass_corners 2
  table_rows by_stage "Totals by stage (cts: before routing, route: at global route, eco: routed ECO)" $pass_stages 0
  table_rows chain_domains "Shift-mode cells by the functional domain of their chain" {core_clk mem_clk tx_clk}

  # Path sets, one column for each pass
  set columns [lmap row $pass_rows {lindex $row 0}]
  say ""
  say "Hold cells by path set, from the launch and checked pins that each cell"
  say "connects and the mode of the pass that inserted it. Columns are passes."
  foreach level {0 1 2} {
    set header [format "%-48s" [expr {$level == 2 ? "path set" : ""}]]
    foreach pass $columns {
      append header [format " %9s" [lindex $pass $level]]
    }
    if {$level == 2} {
      append header [format " %7s %12s %8s" cells "area um2" "share %"]
    }
    say $header
  }
  foreach {group properties} [concat $path_sets {unattributed {none "not attributed"}}] {
    lassign $properties kind title
    set line [format "%-48s" [expr {$kind eq "risk" ? "* $title" : "  $title"}]]
    set count 0
    set sum 0.0
    foreach pass $columns row $pass_rows {
      if {[lindex $row 1] eq "absent"} {
        append line [format " %9s" absent]
        continue
      }
      set figures {0 0.0}
      if {[dict exists $by_set [list $group {*}$pass]]} {
        set figures [dict get $by_set [list $group {*}$pass]]
      }
      append line [format " %9d" [lindex $figures 0]]
      incr count [lindex $figures 0]
      set sum [expr {$sum + [lindex $figures 1]}]
    }
    say [format "%s %7d %12.1f %8.3f" $line $count $sum [share $sum]]
  }
  set risk_count 0
  set risk_area 0.0
  dict for {key figures} $by_set {
    set group [lindex $key 0]
    if {[dict exists $path_sets $group] && [lindex [dict get $path_sets $group] 0] eq "risk"} {
      incr risk_count [lindex $figures 0]
      set risk_area [expr {$risk_area + [lindex $figures 1]}]
    }
  }
  say [format "%-48s %s %7d %12.1f %8.3f" "  the three risk sets (*)" [string repeat " " [expr {10 * [llength $columns] - 1}]] \
    $risk_count $risk_area [share $risk_area]]

  say ""
  say "A cell takes the first set that matches: FIFO write pins, FIFO read data,"
  say "FIFO read pins, slice-buffer read data, slice-buffer pins, then by mode."
  say "$mixed cells touch more than one FIFO or slice-buffer pin group."

  set absent [lmap row $pass_rows {expr {[lindex $row 1] eq "absent" ? [lindex $row 2] : [continue]}}]
  if {[llength $absent]} {
    say ""
    say "Routed ECO lists absent: [join $absent {, }]"
    say "Their passes are not counted, not even as zero. A hold cell that such a pass"
    say "inserted would be in no list and fail the check below."
  }

  say ""
  say "Not attributed"
  if {![dict size $unattributed]} {
    say "  none (0 cells)"
  }
  dict for {reason names} $unattributed {
    say [format "  %-44s %5d  %s" $reason [llength $names] [join [lrange $names 0 4] {, }]]
  }

  set share [share $hold_area]
  say ""
  say [format "hold cells %d, %.1f um2, %.3f%% of standard-cell area, all modes and corners (limit %.1f%%)" \
    [llength $hold_cells] $hold_area $share $area_limit_pct]
  if {$repeated} {
    say "note: $repeated names are listed by more than one pass, and count for the first"
  }
  if {[llength $unrecorded]} {
    lappend faults "[llength $unrecorded] hold cells are in no pass list"
    say "unlisted: [join [lrange $unrecorded 0 9] {, }]"
  }
  if {$share > $area_limit_pct} {
    lappend faults [format "hold cells take %.3f%% of standard-cell area, over %.1f%%" $share $area_limit_pct]
  }

  if {[info exists ::env(CELL_REPORT)] && $::env(CELL_REPORT) ne ""} {
    set channel [open $::env(CELL_REPORT) w]
    puts $channel [format "%-12s %-6s %-6s %-10s %-10s %-22s %-24s %-32s %s" cell stage mode corner domain set launch \
      checked "first checked pin"]
    puts $channel [join $details \n]
    close $channel
    say "cells: $::env(CELL_REPORT)"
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
