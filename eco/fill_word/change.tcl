# ----------------------------------------------------------------------
# change.tcl   fill word on spare cells of the routed base
# ----------------------------------------------------------------------

source flow/venc/config.tcl
source flow/lib/flow.tcl
source flow/venc/spares.tcl
package require json

set base_db     $::env(BASE_DB)
set cone_dir    $::env(CONE_DIR)
set change_dir  $::env(CHANGE_DIR)
set report_dir  $change_dir/reports
set work_dir    $change_dir/work
set threads     $::env(THREADS)
file mkdir $report_dir $work_dir

set report [open $report_dir/change.txt w]
proc note {text} {
  puts $::report $text
  flush $::report
  puts $text
}

# ======================================================================
# Libraries at both corners
# ======================================================================

set cell_lib_fast   $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_libs_fast  [lmap name $sram_masters {string cat $sram_dir/lib/${name}_fast_1p32V_m55C.lib}]

set_thread_count $threads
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

read_db $base_db
set ::clock_tree_built 1
read_constraints $func_sdc
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ======================================================================
# Patch from the cone
# ======================================================================

source $cone_dir/patches.tcl
set channel [open $cone_dir/cone.txt]
note "Cone\n[string trimright [read $channel]]\n"
close $channel

# Instance of a name as Yosys writes it, whose brackets the database
# keeps escaped
proc find_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {\[ \\\[ \] \\\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "change: no instance $name in the base"
  }
  return $inst
}

proc find_pin {name} {
  set dot [string last . $name]
  set inst [find_instance [string range $name 0 [expr {$dot - 1}]]]
  set iterm [$inst findITerm [string range $name [expr {$dot + 1}] end]]
  if {$iterm eq "NULL"} {
    error "change: no pin $name in the base"
  }
  return $iterm
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Each cell of a patch with its pins on signals, each signal being an
# input of the patch (support, old), its output (new) or internal.
set patches {}
foreach entry $cone_patches {
  lassign $entry point index
  set channel [open $cone_dir/patch_$index.json]
  set module [dict get [json::json2dict [read $channel]] modules patch_$index]
  close $channel
  set ports {}
  dict for {name port} [dict get $module ports] {
    if {[llength [dict get $port bits]] != 1} {
      error "change: port $name of patch $index is not one bit"
    }
    dict set ports [lindex [dict get $port bits] 0] $name
  }
  set cells {}
  dict for {name cell} [dict get $module cells] {
    set pins {}
    dict for {pin bits} [dict get $cell connections] {
      set bit [lindex $bits 0]
      if {![string is integer -strict $bit]} {
        error "change: patch $index ties $pin of a cell to $bit"
      }
      dict set pins $pin $bit
    }
    lappend cells [list [dict get $cell type] $pins]
  }
  lappend patches [list $point $index $ports $cells]
}

# ======================================================================
# Spare cells by query
# ======================================================================

# A spare is a kept cell whose inputs all hang on tie cells and whose
# output drives nothing.
proc is_tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set master [[[$driver getInst] getMaster] getName]
  return [expr {$master eq [lindex $::tie_low_cell 0] || $master eq [lindex $::tie_high_cell 0]}]
}

proc is_free_spare {inst} {
  if {![$inst isDoNotTouch]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {![is_tie_net $net]} {
        return 0
      }
    } elseif {$net ne "NULL" && [llength [$net getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

set needed [lsort -unique [concat {*}[lmap patch $patches {lmap cell [lindex $patch 3] {lindex $cell 0}}]]]
set free [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $needed || ![is_free_spare $inst]} continue
  if {![regexp "^${spare_prefix}_(\\d+)_" [$inst getName] -> cluster]} {
    error "change: spare [$inst getName] has no cluster in its name"
  }
  set box [$inst getBBox]
  dict lappend free $master [list $inst $cluster \
    [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
foreach master $needed {
  if {![dict exists $free $master]} {
    error "change: no free spare $master"
  }
}
note "Free spare cells of the needed types:"
foreach master $needed {
  note [format "  %-18s %4d" $master [llength [dict get $free $master]]]
}

# ======================================================================
# Placement of each patch on spares
# ======================================================================

# Estimated wire of a patch with its cells on the given spares: a run to
# the nearest pin for each tap of a base net, and the half perimeter of
# every other patch signal.
proc patch_wire {cells positions anchors taps} {
  set members [dict create]
  foreach cell $cells position $positions {
    dict for {pin bit} [lindex $cell 1] {
      dict lappend members $bit $position
    }
  }
  set total 0
  dict for {bit points} $members {
    if {[dict exists $taps $bit]} {
      foreach point $points {
        set gap [tcl::mathfunc::min {*}[lmap pin [dict get $taps $bit] {distance $pin $point}]]
        incr total $gap
      }
      continue
    }
    if {[dict exists $anchors $bit]} {
      lappend points {*}[dict get $anchors $bit]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    incr total [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
  return $total
}

proc centre_of {points} {
  set count [expr {double([llength $points])}]
  return [list [expr {round([tcl::mathop::+ 0 {*}[lmap p $points {lindex $p 0}]] / $count)}] \
               [expr {round([tcl::mathop::+ 0 {*}[lmap p $points {lindex $p 1}]] / $count)}]]
}

# Each cell first takes the free spare nearest to the middle of the pins
# that it connects. Cells then move to other free spares of their type,
# or swap with each other, while the estimated wire shrinks.
set choices {}
set used {}
foreach patch $patches {
  lassign $patch point index ports cells
  set point_pin [find_pin $point]
  set old_net [$point_pin getNet]
  if {$old_net eq "NULL"} {
    error "change: $point has no net in the base"
  }

  set anchors [dict create]
  set taps [dict create]
  dict for {bit name} $ports {
    switch -- $name {
      old {
        dict set anchors $bit [list [pin_centre [$old_net getFirstOutput]]]
      }
      new {
        dict set anchors $bit [list [pin_centre $point_pin]]
      }
      default {
        set net [[find_pin $name] getNet]
        dict set taps $bit [lmap iterm [$net getITerms] {pin_centre $iterm}]
      }
    }
  }
  set targets {}
  foreach cell $cells {
    set points {}
    dict for {pin bit} [lindex $cell 1] {
      if {[dict exists $anchors $bit]} {
        lappend points {*}[dict get $anchors $bit]
      }
      if {[dict exists $taps $bit]} {
        lappend points [pin_centre [find_pin [dict get $ports $bit]]]
      }
    }
    lappend targets $points
  }
  set everything [concat {*}$targets]
  set targets [lmap points $targets {centre_of [expr {[llength $points] ? $points : $everything}]}]

  set picks {}
  foreach cell $cells target $targets {
    set best {}
    foreach candidate [dict get $free [lindex $cell 0]] {
      if {[lindex $candidate 0] in $used} continue
      set gap [distance [lindex $candidate 2] $target]
      if {$best eq "" || $gap < [lindex $best 1]} {
        set best [list $candidate $gap]
      }
    }
    if {$best eq ""} {
      error "change: too few spare [lindex $cell 0] cells"
    }
    lappend picks [lindex $best 0]
    lappend used [lindex $best 0 0]
  }

  set cost [patch_wire $cells [lmap pick $picks {lindex $pick 2}] $anchors $taps]
  set improved 1
  while {$improved} {
    set improved 0
    for {set position 0} {$position < [llength $cells]} {incr position} {
      set type [lindex $cells $position 0]
      foreach candidate [dict get $free $type] {
        set owner [lsearch -exact [lmap pick $picks {lindex $pick 0}] [lindex $candidate 0]]
        if {$owner < 0 && [lindex $candidate 0] in $used} continue
        set trial [lreplace $picks $position $position $candidate]
        if {$owner >= 0} {
          set trial [lreplace $trial $owner $owner [lindex $picks $position]]
        }
        set trial_cost [patch_wire $cells [lmap pick $trial {lindex $pick 2}] $anchors $taps]
        if {$trial_cost < $cost} {
          set used [lsearch -all -inline -not -exact $used [lindex $picks $position 0]]
          lappend used [lindex $candidate 0]
          if {$owner >= 0} {
            lappend used [lindex $picks $position 0]
          }
          set picks $trial
          set cost $trial_cost
          set improved 1
        }
      }
    }
  }
  set picks [lmap pick $picks target $targets {list {*}$pick [distance [lindex $pick 2] $target]}]
  lappend choices [list $point $index $ports $cells $picks $targets $cost]
}

foreach choice $choices {
  note "Estimated wire of the patch of [lindex $choice 0]: [format %.1f [expr {[lindex $choice 6] / double($dbu)}]] um"
}

# ======================================================================
# Base state
# ======================================================================

# Every cell is locked for the change, and its master, place and
# orientation are compared with these at the end.
set cell_state [dict create]
foreach inst [$block getInsts] {
  dict set cell_state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  $inst setPlacementStatus LOCKED
}

# Wiring of the named nets in a DEF, as merged runs per layer and
# line, vias and patches, so that two encodings of the same shapes
# compare equal
proc def_wiring {file names} {
  set tech [[ord::get_db] getTech]
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name {}
  }
  set channel [open $file]
  set section ""
  set current ""
  set text ""
  set entries [dict create]
  while {[gets $channel line] >= 0} {
    if {$section ne "NETS"} {
      if {[regexp {^NETS \d+} $line]} {
        set section NETS
      }
      continue
    }
    if {[string match "END NETS*" $line]} break
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set current [expr {[dict exists $wanted $name] ? $name : ""}]
      set text ""
    }
    if {$current ne ""} {
      append text " " $line
      if {[string match "*;" [string trimright $line]]} {
        dict set entries $current $text
        set current ""
      }
    }
  }
  close $channel

  set result [dict create]
  dict for {name text} $entries {
    set runs [dict create]
    set items {}
    set tokens [regexp -all -inline {\S+} $text]
    set layer ""
    set previous {}
    for {set index 0} {$index < [llength $tokens]} {incr index} {
      set token [lindex $tokens $index]
      if {$token in {ROUTED FIXED COVER NOSHIELD NEW}} {
        set layer [lindex $tokens [incr index]]
        set previous {}
      } elseif {$token eq "("} {
        set x [lindex $tokens [incr index]]
        set y [lindex $tokens [incr index]]
        if {$x eq "*"} {
          set x [lindex $previous 0]
        }
        if {$y eq "*"} {
          set y [lindex $previous 1]
        }
        while {[lindex $tokens [incr index]] ne ")"} {}
        if {[llength $previous] && $layer ne ""} {
          lassign $previous x0 y0
          if {$y0 == $y} {
            dict lappend runs [list $layer h $y] [lsort -integer [list $x0 $x]]
          } else {
            dict lappend runs [list $layer v $x] [lsort -integer [list $y0 $y]]
          }
        }
        set previous [list $x $y]
      } elseif {$token eq "RECT"} {
        lassign [lrange $tokens $index+2 $index+5] left bottom right top
        lassign $previous x y
        lappend items [list $layer rect [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]]
        incr index 6
      } elseif {$token eq "MASK"} {
        incr index
      } elseif {$token in {+ - ; SHAPE USE SIGNAL CLOCK SOURCE TIMING NETLIST DIST USER TEST VIRTUAL}} {
        continue
      } elseif {[llength $previous] && $layer ne ""} {
        set via [$tech findVia $token]
        if {$via eq "NULL"} {
          set via [[ord::get_db_block] findVia $token]
        }
        if {$via eq "NULL"} continue
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        foreach box [$via getBoxes] {
          set cut [$box getTechLayer]
          if {$cut ne "NULL" && [$cut getType] eq "CUT"} {
            lappend layers [$cut getName]
          }
        }
        lappend items [list $layers via $token {*}$previous]
        set layer [expr {[lindex $layers 0] eq $layer ? [lindex $layers 1] : [lindex $layers 0]}]
      }
    }
    dict for {line intervals} $runs {
      set merged {}
      foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval low high
        if {[llength $merged] && $low <= [lindex $merged end 1]} {
          lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
        } else {
          lappend merged [list $low $high]
        }
      }
      foreach interval $merged {
        lappend items [list [lindex $line 0] run {*}[lrange $line 1 2] {*}$interval]
      }
    }
    dict set result $name [lsort $items]
  }
  return $result
}

proc wire_length {items} {
  set length 0
  foreach item $items {
    if {[lindex $item 1] eq "run"} {
      incr length [expr {[lindex $item 5] - [lindex $item 4]}]
    }
  }
  return $length
}

# ======================================================================
# Timing before the change
# ======================================================================

# Paths into and out of each changed register, and the worst setup and
# hold from each register that the patch reads
proc report_change_paths {title} {
  set channel [open $::report_dir/timing.txt a]
  puts $channel "\n$title"
  close $channel
  foreach choice $::choices {
    set point [lindex $choice 0]
    set dot [string last . $point]
    set inst [find_instance [string range $point 0 [expr {$dot - 1}]]]
    set clock_pin [get_pins [$inst getName]/CLK]
    set data_pin [get_pins [$inst getName]/[string range $point [expr {$dot + 1}] end]]
    foreach scene {slow fast} {
      foreach path_delay {max min} {
        report_checks -path_delay $path_delay -scenes $scene -to $data_pin -fields {slew capacitance} \
          -format full_clock >> $::report_dir/timing.txt
        report_checks -path_delay $path_delay -scenes $scene -from $clock_pin -fields {slew capacitance} \
          -format full_clock >> $::report_dir/timing.txt
      }
    }
  }
}

proc register_slacks {} {
  set slacks {}
  foreach choice $::choices {
    set point [lindex $choice 0]
    dict for {bit name} [lindex $choice 2] {
      if {$name eq "new"} continue
      if {$name eq "old"} {
        set name $point
      }
      set dot [string last . $name]
      set inst [find_instance [string range $name 0 [expr {$dot - 1}]]]
      set row {}
      foreach {scene path_delay} {slow max fast min slow min} {
        set paths [find_timing_paths -path_delay $path_delay -scenes $scene \
                     -through [concat [get_pins [$inst getName]/D] [get_pins [$inst getName]/Q]] -group_path_count 1]
        lappend row [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
      }
      dict set slacks [$inst getName] $row
    }
  }
  return $slacks
}

set base_spef [file rootname $base_db].spef
if {![file exists $base_spef]} {
  error "change: no base extraction $base_spef"
}
read_spef -corner slow $base_spef
read_spef -corner fast $base_spef
file delete $report_dir/timing.txt
report_change_paths "Before the change (base extraction)"
set slacks_before [register_slacks]

# ======================================================================
# Netlist change
# ======================================================================

set touched_ties {}
set route_nets [dict create]
set gained_nets [dict create]
set gained_pins [dict create]
set trimmed_pins [dict create]
set new_count 0
foreach choice $choices {
  lassign $choice point index ports cells picks
  set point_pin [find_pin $point]
  set old_net [$point_pin getNet]
  set nets [dict create]
  dict for {bit name} $ports {
    switch -- $name {
      old {
        dict set nets $bit $old_net
      }
      new {
        set net [odb::dbNet_create $block fill_word_$new_count]
        incr new_count
        dict set nets $bit $net
      }
      default {
        set net [[find_pin $name] getNet]
        if {$net eq "NULL"} {
          error "change: $name has no net in the base"
        }
        dict set nets $bit $net
        dict set gained_nets [$net getName] $net
      }
    }
  }

  # The changed pin moves to the patch output, and its old net feeds
  # the patch, so that no base gate is left without a load.
  $point_pin disconnect
  dict for {bit name} $ports {
    if {$name eq "new"} {
      $point_pin connect [dict get $nets $bit]
    }
  }
  dict set gained_nets [$old_net getName] $old_net
  dict lappend trimmed_pins [$old_net getName] "[[$point_pin getInst] getName]/[[$point_pin getMTerm] getName]"

  foreach cell $cells pick $picks {
    set inst [lindex $pick 0]
    $inst setDoNotTouch 0
    dict for {pin bit} [lindex $cell 1] {
      if {![dict exists $nets $bit]} {
        dict set nets $bit [odb::dbNet_create $block fill_word_$new_count]
        incr new_count
      }
      set iterm [$inst findITerm $pin]
      set net [dict get $nets $bit]
      if {[dict exists $gained_nets [$net getName]]} {
        dict lappend gained_pins [$net getName] "[$inst getName]/$pin"
      }
      set tie [$iterm getNet]
      if {$tie ne "NULL"} {
        $tie setDoNotTouch 0
        $iterm disconnect
        dict set touched_ties [$tie getName] $tie
      }
      $iterm connect [dict get $nets $bit]
    }
    $inst setDoNotTouch 1
  }
  dict for {bit net} $nets {
    if {![dict exists $gained_nets [$net getName]]} {
      dict set route_nets [$net getName] $net
    }
  }
}
dict for {name net} $touched_ties {
  $net setDoNotTouch 1
  dict set route_nets $name $net
}

# ======================================================================
# Routing with every other wire held
# ======================================================================

# Nets of the held session's violations that are neither routed nor
# power, so that their wires may give way
proc blocking_nets {file} {
  set names {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source $sources {
      if {![regexp {^net:(.+)$} $source -> name]} continue
      if {[dict exists $::route_nets $name] || [dict exists $::gained_nets $name]} continue
      if {[string match *_branch $name] || $name in {VDD VSS}} continue
      lappend names $name
    }
  }
  close $channel
  return [lsort -unique $names]
}

proc write_route_nets {} {
  set channel [open $::work_dir/route_nets.txt w]
  puts $channel [join [dict keys $::route_nets] \n]
  close $channel
}

# A net that lost a pin (the old D net, the tie nets) has its wire
# removed and is routed again. A net that only gains loads keeps its
# wire, and a copy of it on a scratch net restores it before each
# attempt adds a branch.
dict for {name net} $route_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach {file pin_lists} [list taps.txt $gained_pins trims.txt $trimmed_pins] {
  set channel [open $work_dir/$file w]
  dict for {name pins} $pin_lists {
    puts $channel "$name [join $pins]"
  }
  close $channel
}
set held_def $work_dir/held.def
write_def $held_def
write_route_nets
set backups [dict create]
dict for {name net} $gained_nets {
  set backup [odb::dbNet_create $block ${name}_base_wire]
  odb::dbWire_append [odb::dbWire_create $backup] [$net getWire]
  dict set backups $name $backup
}

# Encodes the wires that the held session routed
proc encode_ops {encoder ops} {
  set tech [[ord::get_db] getTech]
  set junctions [dict create]
  foreach op $ops {
    switch -- [lindex $op 0] {
      path {
        odb::dbWireEncoder_newPath $encoder [$tech findLayer [lindex $op 1]] [lindex $op 2]
      }
      junction - short - virtual {
        lassign $op kind junction layer type
        set layer [$tech findLayer $layer]
        set start [dict get $junctions $junction]
        switch -- $kind {
          junction {
            odb::dbWireEncoder_newPath $encoder $start $type
          }
          short {
            odb::dbWireEncoder_newPathShort $encoder $start $layer $type
          }
          virtual {
            odb::dbWireEncoder_newPathVirtualWire $encoder $start $layer $type
          }
        }
      }
      point {
        lassign $op kind x y junction
        dict set junctions $junction [odb::dbWireEncoder_addPoint $encoder $x $y]
      }
      point_ext {
        lassign $op kind x y extension junction
        dict set junctions $junction [odb::dbWireEncoder_addPoint $encoder $x $y $extension]
      }
      via {
        set via [$::block findVia [lindex $op 1]]
        if {$via eq "NULL"} {
          error "change: via [lindex $op 1] of the held route is not in the base"
        }
        dict set junctions [lindex $op 2] [odb::dbWireEncoder_addVia $encoder $via]
      }
      tech_via {
        dict set junctions [lindex $op 2] [odb::dbWireEncoder_addTechVia $encoder [$tech findVia [lindex $op 1]]]
      }
      rect {
        odb::dbWireEncoder_addRect $encoder {*}[lrange $op 1 4]
      }
    }
  }
}

# Encodes the wires that the held session routed, and adds each branch
# to the restored wire of its base net
proc encode_wires {file} {
  set channel [open $file]
  set routed [json::json2dict [read $channel]]
  close $channel
  dict for {name ops} [dict get $routed wires] {
    set net [$::block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[llength $ops] == 0} continue
    set encoder [odb::new_dbWireEncoder]
    odb::dbWireEncoder_begin $encoder [odb::dbWire_create $net]
    encode_ops $encoder $ops
    odb::dbWireEncoder_end $encoder
    odb::delete_dbWireEncoder $encoder
  }
  dict for {name branch} [dict get $routed branches] {
    set net [$::block findNet $name]
    odb::dbWire_destroy [$net getWire]
    set wire [odb::dbWire_create $net]
    set encoder [odb::new_dbWireEncoder]
    if {[dict get $branch trimmed]} {
      odb::dbWireEncoder_begin $encoder $wire
      encode_ops $encoder [dict get $branch kept]
    } else {
      odb::dbWire_append $wire [[dict get $::backups $name] getWire]
      odb::dbWireEncoder_append $encoder $wire
    }
    encode_ops $encoder [dict get $branch branch]
    odb::dbWireEncoder_end $encoder
    odb::delete_dbWireEncoder $encoder
  }
  set ::routed_points {}
  set all_ops [concat {*}[dict values [dict get $routed wires]]]
  dict for {name branch} [dict get $routed branches] {
    lappend all_ops {*}[dict get $branch branch]
  }
  foreach op $all_ops {
    if {[lindex $op 0] in {point point_ext}} {
      lappend ::routed_points [lrange $op 1 2]
    }
  }
  return [dict get $routed violations]
}

# The lowest top layer that routes without violations or antenna faults
# is kept. A higher top layer lets the router jump a long run to an
# upper metal, which is the fix for an antenna fault here. A base wire
# that blocks a pin of the change is given way to, and is routed again
# with the change.
set accepted ""
set released {}
foreach top_layer {Metal3 Metal4 Metal5} {
  for {set round 0} {$round < 3} {incr round} {
    set wires_file $work_dir/held_wires_${top_layer}_$round.json
    set drc_file $report_dir/held_route_drc_${top_layer}_$round.rpt
    file delete $wires_file $drc_file
    set start [clock seconds]
    set command [list openroad -python -no_init -exit -threads $threads eco/fill_word/route_held.py]
    set status [catch {
      exec env HELD_LEFS=[join [concat $tech_lef $cell_lef $sram_lefs]] HELD_DEF=$held_def \
        HELD_NETS=$work_dir/route_nets.txt HELD_TAPS=$work_dir/taps.txt HELD_TRIMS=$work_dir/trims.txt HELD_WIRES=$wires_file \
        HELD_TOP_LAYER=$top_layer HELD_THREADS=$threads HELD_DRC=$drc_file \
        {*}$command > $work_dir/held_${top_layer}_$round.log 2>@1
    } message]
    set seconds [expr {[clock seconds] - $start}]
    if {$status || ![file exists $wires_file]} {
      error "change: held route up to $top_layer failed after $seconds s: $message"
    }
    set violations [encode_wires $wires_file]
    set antennas 0
    foreach name [concat [dict keys $route_nets] [dict keys $gained_nets]] {
      incr antennas [check_antennas -net $name]
    }
    note "Held route up to $top_layer, round $round: $violations violations, $antennas antenna nets, $seconds s"
    if {$violations == 0 && $antennas == 0} {
      set accepted $top_layer
      break
    }
    set blocking [expr {$violations ? [blocking_nets $drc_file] : {}}]
    if {[llength $blocking] == 0} break
    foreach name $blocking {
      note "  base net $name blocks the change and is routed with it"
      dict set route_nets $name [$block findNet $name]
      lappend released $name
    }
    write_route_nets
  }
  if {$accepted ne ""} break
}
if {$accepted eq ""} {
  error "change: no top layer routes the change cleanly"
}
dict for {name backup} $backups {
  odb::dbNet_destroy $backup
}

# ======================================================================
# Checks
# ======================================================================

# No cell added, removed, moved, resized or turned
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cell_state $name]} {
    lappend moved "$name added"
  } elseif {[dict get $cell_state $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved "$name changed"
  }
}
if {[llength [$block getInsts]] != [dict size $cell_state]} {
  lappend moved "cell count [dict size $cell_state] became [llength [$block getInsts]]"
}
if {[llength $moved]} {
  error "change: cells differ from the base: [lrange $moved 0 9]"
}

# Design rules in the window of the changed wires
set xs [lmap point $routed_points {lindex $point 0}]
set ys [lmap point $routed_points {lindex $point 1}]
set window [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
set margin [expr {10 * $dbu}]
set window [list [expr {[lindex $window 0] - $margin}] [expr {[lindex $window 1] - $margin}] \
                 [expr {[lindex $window 2] + $margin}] [expr {[lindex $window 3] + $margin}]]
drt::check_drc -box $window -output_file $report_dir/change_drc.rpt
set drc_count [llength [lsearch -all -regexp [split [read [set channel [open $report_dir/change_drc.rpt]]] \n] {^\s*violation type}]]
close $channel
note "\nDesign rule check of the window [lmap edge $window {expr {$edge / double($dbu)}}] um: $drc_count violations"
set antenna_nets [check_antennas -report_file $report_dir/change_antennas.txt]
note "Antenna check of the whole block: $antenna_nets nets"
if {$drc_count || $antenna_nets} {
  error "change: design rule or antenna faults remain"
}

# ======================================================================
# Save
# ======================================================================

# Extraction drops the router's patches, so the database is written first.
write_db $change_dir/final.odb
write_def $change_dir/final.def
write_verilog -remove_cells $fill_cells $change_dir/final.v

# ======================================================================
# Wires changed
# ======================================================================

# Items of one wiring that the other lacks. A run counts as kept where
# runs of the other on the same line cover it.
proc missing_items {items others} {
  set result {}
  foreach item $items {
    if {$item in $others} continue
    if {[lindex $item 1] eq "run"} {
      lassign $item layer kind direction line low high
      set covered 0
      foreach other $others {
        if {[lrange $other 0 3] eq [lrange $item 0 3] && [lindex $other 4] <= $low && [lindex $other 5] >= $high} {
          set covered 1
        }
      }
      if {$covered} continue
    }
    lappend result $item
  }
  return $result
}

proc item_layers {items} {
  set layers {}
  foreach item $items {
    lappend layers {*}[lindex $item 0]
  }
  return [lsort -unique $layers]
}

set layers_removed {}
set layers_added {}
note "\nNets whose wiring changed (wire length and the layers of shapes removed and added)"
note [format "%-40s %9s %9s  %-34s %s" net "before um" "after um" "removed" "added"]
set base_def [file rootname $base_db].def
set changed_nets [dict merge $route_nets $gained_nets]
set wiring_before [def_wiring $base_def [dict keys $changed_nets]]
set wiring_after [def_wiring $change_dir/final.def [dict keys $changed_nets]]
dict for {name net} $changed_nets {
  set before [expr {[dict exists $wiring_before $name] ? [dict get $wiring_before $name] : {}}]
  set after [expr {[dict exists $wiring_after $name] ? [dict get $wiring_after $name] : {}}]
  set removed [item_layers [missing_items $before $after]]
  set added [item_layers [missing_items $after $before]]
  if {[llength $removed] == 0 && [llength $added] == 0} continue
  lappend layers_removed {*}$removed
  lappend layers_added {*}$added
  note [format "%-40s %9.1f %9.1f  %-34s %s" $name [expr {[wire_length $before] / double($dbu)}] \
    [expr {[wire_length $after] / double($dbu)}] [join $removed {, }] [join $added {, }]]
}
note "Layers with shapes removed: [join [lsort -unique $layers_removed] {, }]"
note "Layers with shapes added: [join [lsort -unique $layers_added] {, }]"

note "\nSpare cells used (distance from the middle of the base pins that each connects, and the net that each drives)"
note [format "%-20s %-16s %7s %11s  %-14s %9s" spare cell cluster "distance um" "output net" "length um"]
set spares_used 0
foreach choice $choices {
  foreach pick [lindex $choice 4] {
    incr spares_used
    lassign $pick inst cluster location gap
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set name [[$iterm getNet] getName]
      }
    }
    note [format "%-20s %-16s %7s %11.1f  %-14s %9.1f" [$inst getName] [[$inst getMaster] getName] $cluster \
      [expr {$gap / double($dbu)}] $name [expr {[wire_length [dict get $wiring_after $name]] / double($dbu)}]]
  }
}
set count [open $change_dir/spares_used.txt w]
puts $count $spares_used
close $count

# ======================================================================
# Timing after the change
# ======================================================================

define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $change_dir/final.spef
read_spef -corner slow $change_dir/final.spef
read_spef -corner fast $change_dir/final.spef
report_change_paths "After the change (same extraction)"
set slacks_after [register_slacks]

note "\nWorst slack through each register of the change, ns (func mode)"
note [format "%-44s %9s %9s %9s %9s %9s %9s" register "setup" "" "hold fast" "" "hold slow" ""]
note [format "%-44s %9s %9s %9s %9s %9s %9s" "" before after before after before after]
set misses {}
dict for {name before} $slacks_before {
  set after [dict get $slacks_after $name]
  note [format "%-44s %9s %9s %9s %9s %9s %9s" $name \
    [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1] [lindex $before 2] [lindex $after 2]]
  foreach slack $after {
    if {![string is double -strict $slack] || $slack < 0} {
      lappend misses "$name slack $slack"
    }
  }
}

# Slew, load and fanout limits on the pins of every changed net
tee -variable limits -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
foreach line [split $limits \n] {
  if {![regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> pin]} continue
  set found [get_pins -quiet $pin]
  if {[llength $found] == 0} continue
  set net [get_full_name [get_nets -of_objects $found]]
  foreach name [dict keys $changed_nets] {
    if {[get_full_name [get_nets $name]] eq $net} {
      lappend misses "$pin limit: [string trim $line]"
    }
  }
}
note "Negative slacks above and slew, load or fanout faults on the changed nets: [llength $misses]"
close $report

# A miss here is mended with a spare buffer in a later round of the
# change, never with a new cell.
if {[llength $misses]} {
  error "change: timing misses after the change: [join $misses {; }]"
}
