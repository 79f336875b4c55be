# ----------------------------------------------------------------------
# check_floorplan.tcl   venc layout held to its floorplan targets
# ----------------------------------------------------------------------

source flow/venc/config.tcl

set failures 0

proc judge {name passed detail} {
  global failures
  if {$passed} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr failures
  }
}

proc microns {value} {
  return [expr {$value / double($::units)}]
}

# ======================================================================
# Targets
# ======================================================================

set target_utilization   0.53
set target_aspect        1.5
set target_halo          20.0
set target_spacing       40.0
set target_gap           150.0
set flush_tolerance      1.0
set signal_layers        {Metal1 Metal2 Metal3 Metal4 Metal5}

# ======================================================================
# Flow settings
# ======================================================================

judge settings/utilization [expr {abs($core_utilization - $target_utilization) < 0.005}] \
  "core_utilization $core_utilization"
judge settings/aspect [expr {abs($core_aspect - $target_aspect) < 0.001}] "core_aspect $core_aspect"
judge settings/halo [expr {$macro_halo >= $target_halo}] "macro_halo $macro_halo um"
judge settings/layers [expr {$route_layer_min in $signal_layers && $route_layer_max in $signal_layers}] \
  "signal routing $route_layer_min to $route_layer_max"
judge settings/pin_layers [expr {$pin_layer_hor in $signal_layers && $pin_layer_ver in $signal_layers}] \
  "pins on $pin_layer_hor and $pin_layer_ver"

# ======================================================================
# Floorplan database
# ======================================================================

set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $build_dir/3_floorplan.odb
set block [[$floorplan getChip] getBlock]
set units [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
judge floorplan/utilization [expr {abs($utilization - $target_utilization) < 0.01}] \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2)" [expr {100 * $utilization}] $cell_area $macro_area]

set die [$block getDieArea]
set die_aspect [expr {double([$die dx]) / [$die dy]}]
set core_aspect_built [expr {double([$core dx]) / [$core dy]}]
judge floorplan/outline [expr {abs($die_aspect / $target_aspect - 1) < 0.01 && abs($core_aspect_built / $target_aspect - 1) < 0.01}] \
  [format "die %.2f x %.2f um (%.3f), core %.2f x %.2f um (%.3f)" \
    [microns [$die dx]] [microns [$die dy]] $die_aspect $core_width $core_height $core_aspect_built]

# ======================================================================
# Placed database
# ======================================================================

set stage $::env(STAGE)
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
puts "placed database: $build_dir/$stage.odb"

# Macros by master and row
set north {}
set south {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] > ([$core yMin] + [$core yMax]) / 2} {
    lappend north $inst
  } else {
    lappend south $inst
  }
}
set by_x {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}}
set north [lsort -command $by_x $north]
set south [lsort -command $by_x $south]

set north_masters [lmap inst $north {[$inst getMaster] getName}]
set south_masters [lmap inst $south {[$inst getMaster] getName}]
judge macros/north_row [expr {$north_masters eq [list $input_fifo_macro $slice_macro $slice_macro]}] \
  "west to east: $north_masters"
judge macros/south_row [expr {$south_masters eq [list $slice_macro $slice_macro $output_fifo_macro]}] \
  "west to east: $south_masters"
judge macros/bank0_north [expr {[llength [lsearch -all -regexp [lmap inst $north {$inst getName}] $slice_bank0_match]] == 2}] \
  "bank 0 slice macros in the north row"

foreach inst $north {
  set box [$inst getBBox]
  judge macros/[$inst getName] \
    [expr {[$inst getOrient] eq "R0" && [microns [expr {[$core yMax] - [$box yMax]}]] <= $flush_tolerance}] \
    "[$inst getOrient], [format %.2f [microns [expr {[$core yMax] - [$box yMax]}]]] um from the north core edge"
}
foreach inst $south {
  set box [$inst getBBox]
  judge macros/[$inst getName] \
    [expr {[$inst getOrient] eq "MX" && [microns [expr {[$box yMin] - [$core yMin]}]] <= $flush_tolerance}] \
    "[$inst getOrient], [format %.2f [microns [expr {[$box yMin] - [$core yMin]}]]] um from the south core edge"
}

# Spacing between neighbours, and the gap in each row
proc row_spaces {row} {
  set spaces {}
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    lappend spaces [microns [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
  }
  return $spaces
}
foreach row {north south} {
  set spaces [row_spaces [set $row]]
  set narrow [tcl::mathfunc::min {*}$spaces]
  set wide [tcl::mathfunc::max {*}$spaces]
  judge macros/${row}_spacing [expr {$narrow >= $target_spacing - $flush_tolerance && $wide >= $target_gap}] \
    [format "spaces %s um" [join [lmap space $spaces {format %.1f $space}] " "]]
}

# No standard cell within a halo of any macro
set intruders 0
set macros [concat $north $south]
set halo [expr {round($target_halo * $units) - 1}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} {
        puts "      [$inst getName] inside the halo of [$macro getName]"
      }
    }
  }
}
judge macros/halo [expr {$intruders == 0}] "$intruders cells within $target_halo um of a macro"

# ======================================================================
# Pins
# ======================================================================

proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}

proc pin_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each group: patterns, side, and the span along that side in database units
set input_fifo [lindex $north 0]
set output_fifo [lindex $south end]
set north_gap [list [[lindex $north 1 ] getBBox] [[lindex $north 2] getBBox]]
set south_gap [list [[lindex $south 1] getBBox] [[lindex $south 2] getBBox]]
set reach [expr {round(($pin_group_length + $macro_halo) * $units)}]
set groups [list \
  input  {in_* mem_clk mem_rst_n} west \
    [list [expr {[[$input_fifo getBBox] yMin] - $reach}] [[$input_fifo getBBox] yMin]] \
  output {out_* tx_clk tx_rst_n} east \
    [list [[$output_fifo getBBox] yMax] [expr {[[$output_fifo getBBox] yMax] + $reach}]] \
  status {stat_*} north \
    [list [[lindex $north_gap 0] xMax] [[lindex $north_gap 1] xMin]] \
  core   {core_clk core_rst_n scan_clk} south \
    [list [[lindex $south_gap 0] xMax] [[lindex $south_gap 1] xMin]] \
  scan   {scan_en scan_mode scan_in* scan_out*} south \
    [list [$die xMin] [[[lindex $south 0] getBBox] xMin]]]

set placed_pins {}
foreach {group patterns side span} $groups {
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set member 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set member 1
      }
    }
    if {!$member} continue
    incr count
    lappend placed_pins $name
    lassign [pin_centre $bterm] x y
    set along [expr {$side in {west east} ? $y : $x}]
    if {[pin_side $bterm] ne $side || $along < [lindex $span 0] || $along > [lindex $span 1]} {
      lappend wrong $name
    }
  }
  judge pins/$group [expr {$count > 0 && [llength $wrong] == 0}] \
    "$count pins on the $side edge between [format %.0f [microns [lindex $span 0]]] and [format %.0f [microns [lindex $span 1]]] um[expr {[llength $wrong] ? ", misplaced: [lrange $wrong 0 4]" : ""}]"
}

set unplanned {}
set off_layer {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed_pins} {
    lappend unplanned [$bterm getName]
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ni $signal_layers} {
        lappend off_layer [$bterm getName]
      }
    }
  }
}
judge pins/grouped [expr {[llength $unplanned] == 0}] "[llength $unplanned] signal pins in no group"
judge pins/layers [expr {[llength $off_layer] == 0}] "[llength $off_layer] signal pins above Metal5"

# ======================================================================
# Scan
# ======================================================================

set plain 0
set scan 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $scan_flop_map $name]} {
    incr plain
  } elseif {$name in [dict values $scan_flop_map]} {
    incr scan
  }
}
judge scan/flops [expr {$plain == 0 && $scan > 0}] "$scan scan flops, $plain plain flops"

# ======================================================================
# Verdict
# ======================================================================

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
