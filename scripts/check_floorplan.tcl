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

# Spare clusters
set spare_gates {
  sg13g2_nand2_1   2
  sg13g2_nor2_1    2
  sg13g2_inv_1     2
  sg13g2_a21oi_1   1
  sg13g2_o21ai_1   1
  sg13g2_xnor2_1   1
  sg13g2_xor2_1    1
  sg13g2_mux2_1    1
  sg13g2_buf_2     1
}
set spare_flop           sg13g2_sdfrbpq_1
set spare_tie_limit      8
set spare_reach_limit    $spare_reach
set spare_neighbours     8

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
# Spare cells
# ======================================================================

source flow/venc/spares.tcl

set tie_low [lindex $tie_low_cell 0]
set tie_high [lindex $tie_high_cell 0]
set spares_used 0
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  set spares_used $::env(SPARES_USED)
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc area {inst} {
  set master [$inst getMaster]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Loads of a net other than the given pin
proc loads {net pin} {
  if {$net eq "NULL"} {
    return {}
  }
  set found [lsearch -all -inline -not -exact [$net getITerms] $pin]
  return [concat $found [$net getBTerms]]
}

# Tie of the given master and cluster that drives a pin, or ""
proc tie_behind {pin master index} {
  set net [$pin getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] getName] ne $master || ![string match spare_${index}_tie_* [$inst getName]]} {
    return ""
  }
  return $inst
}

# Clusters by the number in the cell names, against the grid that the
# regions of this floorplan give
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> index]} {
    dict lappend clusters $index $inst
  }
}
set regions [spare_regions $block [expr {round($macro_halo * $units)}]]
set centres [spare_centres $regions [expr {round($spare_pitch * $units)}]]
set numbers {}
for {set index 0} {$index < [llength $centres]} {incr index} {
  lappend numbers $index
}
judge spares/clusters [expr {[lsort -integer [dict keys $clusters]] eq $numbers}] \
  "[dict size $clusters] clusters, [llength $centres] grid points in [llength $regions] regions at $spare_pitch um"

# Contents of each cluster
set expected [dict merge $spare_gates [list $spare_flop 1]]
set by_type [dict create]
set incomplete {}
set spare_area 0.0
foreach index [lsort -integer [dict keys $clusters]] {
  set found [dict create]
  foreach inst [dict get $clusters $index] {
    set master [[$inst getMaster] getName]
    dict incr found $master
    dict incr by_type $master
    set spare_area [expr {$spare_area + [area $inst]}]
  }
  set complete [expr {[dict exists $found $tie_low] && [dict exists $found $tie_high]}]
  dict for {master count} $expected {
    if {![dict exists $found $master] || [dict get $found $master] != $count} {
      set complete 0
    }
  }
  foreach master [dict keys $found] {
    if {![dict exists $expected $master] && $master ni [list $tie_low $tie_high]} {
      set complete 0
    }
  }
  if {!$complete} {
    lappend incomplete spare_$index
  }
}
judge spares/cells [expr {[dict size $clusters] > 0 && [llength $incomplete] == 0}] \
  "[expr {[dict size $clusters] - [llength $incomplete]}] of [dict size $clusters] clusters complete[expr {[llength $incomplete] ? ", incomplete: [lrange $incomplete 0 4]" : ""}]"
set type_counts {}
foreach master [concat [dict keys $expected] $tie_low $tie_high] {
  if {[dict exists $by_type $master]} {
    lappend type_counts "[string map {sg13g2_ {}} $master] [dict get $by_type $master]"
  }
}
puts "      [expr {[llength $type_counts] ? [join $type_counts {, }] : "no spare cells"}]"

# Free spares: inputs on ties of their own cluster, outputs open. A used
# spare drives a load, and its inputs are the change's. SPARES_USED gives
# the number that a change has used.
set free_inputs 0
set bad_inputs {}
set used {}
set tie_count 0
set tie_worst 0
set overloaded {}
set kept_wrong {}
foreach index [dict keys $clusters] {
  foreach inst [dict get $clusters $index] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]

    if {$master in [list $tie_low $tie_high]} {
      incr tie_count
      set output [lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
      set count [llength [loads [$output getNet] $output]]
      set tie_worst [expr {max($tie_worst, $count)}]
      if {$count > $spare_tie_limit} {
        lappend overloaded "$name ($count)"
      }
      if {![$inst isDoNotTouch]} {
        lappend kept_wrong "$name free"
      }
      continue
    }

    # The flop's Q is in its scan chain, so a used flop is told by its D
    if {$master eq $spare_flop} {
      set data [[$inst findITerm D] getNet]
      if {$data ne "NULL" && [$data getFirstOutput] ne "NULL" &&
          [[[[$data getFirstOutput] getInst] getMaster] getName] ni [list $tie_low $tie_high]} {
        lappend used $name
        continue
      }
      foreach {pin tie} [list D $tie_low RESET_B $tie_high] {
        incr free_inputs
        if {[tie_behind [$inst findITerm $pin] $tie $index] eq ""} {
          lappend bad_inputs $name/$pin
        }
      }
      if {[$inst isDoNotTouch]} {
        lappend kept_wrong "$name kept"
      }
      continue
    }

    if {![dict exists $spare_gates $master]} continue
    if {![$inst isDoNotTouch]} {
      lappend kept_wrong "$name free"
    }
    set driving 0
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [llength [loads [$pin getNet] $pin]]} {
        set driving 1
      }
    }
    if {$driving} {
      lappend used $name
      continue
    }
    foreach pin [$inst getITerms] {
      if {[$pin getSigType] ne "SIGNAL" || ![$pin isInputSignal]} continue
      incr free_inputs
      if {[tie_behind $pin $tie_low $index] eq ""} {
        lappend bad_inputs $name/[[$pin getMTerm] getName]
      }
    }
  }
}
judge spares/inputs [expr {$free_inputs > 0 && [llength $bad_inputs] == 0}] \
  "$free_inputs inputs of free spares, [llength $bad_inputs] not on a tie of their cluster[expr {[llength $bad_inputs] ? ": [lrange $bad_inputs 0 4]" : ""}]"
judge spares/ties [expr {$tie_count > 0 && [llength $overloaded] == 0}] \
  "$tie_count ties, at most $tie_worst loads (limit $spare_tie_limit)[expr {[llength $overloaded] ? ", over: [lrange $overloaded 0 4]" : ""}]"
judge spares/outputs [expr {[llength $used] == $spares_used}] \
  "[llength $used] spares in use, $spares_used expected[expr {[llength $used] ? ": [lrange $used 0 4]" : ""}]"
judge spares/dont_touch [expr {[llength $kept_wrong] == 0}] \
  "gates and ties kept, flops free[expr {[llength $kept_wrong] ? ", wrong: [lrange $kept_wrong 0 4]" : ""}]"

# Area and utilization beside the starting figure
set placed_area 0.0
set placed_macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set placed_macros [expr {$placed_macros + [area $inst]}]
  } elseif {![$master isFiller]} {
    set placed_area [expr {$placed_area + [area $inst]}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts [format "      %-22s %.0f um2, %.2f%% of %.0f um2 of standard cells" spares/area \
  $spare_area [expr {100 * $spare_area / $placed_area}] $placed_area]
puts [format "      %-22s placed %.1f%% with spares, %.1f%% without, %.1f%% at the floorplan" spares/utilization \
  [expr {100 * ($placed_area + $placed_macros) / $core_area}] \
  [expr {100 * ($placed_area - $spare_area + $placed_macros) / $core_area}] [expr {100 * $utilization}]]

# ----------------------------------------------------------------------
# Reach from every row site to the nearest cluster
# ----------------------------------------------------------------------

# Largest Manhattan distance from the sites of one row to the nearest of
# the points, sorted by x. Between two neighbouring x the distance is
# min(x + left, right - x), whose peak is found in closed form, so each
# row costs one pass over the points. Returns the distance and its x.
proc row_reach {points origin step count y} {
  set far 1e18
  set size [llength $points]
  set lower {}
  set best $far
  foreach point $points {
    lassign $point px py
    set best [expr {min($best, abs($y - $py) - $px)}]
    lappend lower $best
  }
  set upper [lrepeat $size $far]
  set best $far
  for {set k [expr {$size - 1}]} {$k >= 0} {incr k -1} {
    lassign [lindex $points $k] px py
    set best [expr {min($best, abs($y - $py) + $px)}]
    lset upper $k $best
  }
  set worst -1
  set worst_x 0
  for {set k 0} {$k <= $size} {incr k} {
    set left [expr {$k == 0 ? $far : [lindex $lower $k-1]}]
    set right [expr {$k == $size ? $far : [lindex $upper $k]}]
    set first 0
    if {$k > 0} {
      set first [expr {max(0, int(ceil(([lindex $points $k-1 0] - $origin) / double($step) - 0.5)))}]
    }
    set last [expr {$count - 1}]
    if {$k < $size} {
      set last [expr {min($count - 1, int(floor(([lindex $points $k 0] - $origin) / double($step) - 0.5)))}]
    }
    if {$first > $last} continue
    if {$k == 0} {
      set peak $first
    } elseif {$k == $size} {
      set peak $last
    } else {
      set peak [expr {(($right - $left) / 2.0 - $origin) / $step - 0.5}]
    }
    foreach site [list [expr {int(floor($peak))}] [expr {int(ceil($peak))}]] {
      set site [expr {min($last, max($first, $site))}]
      set x [expr {$origin + ($site + 0.5) * $step}]
      set distance [expr {min($x + $left, $right - $x)}]
      if {$distance > $worst} {
        set worst $distance
        set worst_x $x
      }
    }
  }
  return [list $worst $worst_x]
}

# Largest distance from any row site to the nearest point, its place, and
# the largest within the band between the macro rows
proc site_reach {points band} {
  lassign $band band_x0 band_y0 band_x1 band_y1
  set points [lsort -real -index 0 $points]
  set reach 0.0
  set place {0 0}
  set band_reach 0.0
  foreach row [[ord::get_db_block] getRows] {
    if {![llength $points]} break
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    lassign [row_reach $points [$box xMin] [$row getSpacing] [$row getSiteCount] $y] distance x
    set distance [microns $distance]
    if {$distance > $reach} {
      set reach $distance
      set place [list [microns $x] [microns $y]]
    }
    if {$y > $band_y0 && $y < $band_y1} {
      set band_reach [expr {max($band_reach, $distance)}]
    }
  }
  return [list $reach {*}$place $band_reach]
}

set sites 0
foreach row [$block getRows] {
  incr sites [$row getSiteCount]
}

# Clusters by the middle of their cells
set points {}
dict for {index cells} $clusters {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $cells {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lappend points [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
}
lassign [site_reach $points [lindex $regions 0]] reach reach_x reach_y band_reach
judge spares/reach [expr {[llength $points] > 0 && $reach <= $spare_reach_limit}] \
  [format "largest %.1f um at (%.0f, %.0f) um, %.1f um in the band, over %d sites (limit %.0f um)" \
    $reach $reach_x $reach_y $band_reach $sites $spare_reach_limit]

# Legalization spreads a cluster about its grid point. The nearest spare
# of every kind, and not only the cluster's middle, must be in reach.
set spread 0.0
set spread_cell ""
set kinds [dict create]
foreach index [dict keys $clusters] {
  lassign [lindex $centres $index] grid_x grid_y
  foreach inst [dict get $clusters $index] {
    set master [[$inst getMaster] getName]
    lassign [centre $inst] x y
    if {[dict exists $expected $master]} {
      dict lappend kinds $master [list $x $y]
    }
    if {$index >= [llength $centres]} continue
    set offset [microns [expr {abs($x - $grid_x) + abs($y - $grid_y)}]]
    if {$offset > $spread} {
      set spread $offset
      set spread_cell [$inst getName]
    }
  }
}
set kind_reach 0.0
set kind_worst {"" 0 0}
dict for {master kind_points} $kinds {
  lassign [site_reach $kind_points [lindex $regions 0]] distance x y
  if {$distance > $kind_reach} {
    set kind_reach $distance
    set kind_worst [list $master $x $y]
  }
}
judge spares/spread [expr {[dict size $kinds] == [dict size $expected] && $kind_reach <= $spare_reach_limit}] \
  [format "largest offset %.1f um from a grid point (%s), nearest spare of each kind within %.1f um (%s at (%.0f, %.0f) um, limit %.0f um)" \
    $spread $spread_cell $kind_reach {*}$kind_worst $spare_reach_limit]

# ----------------------------------------------------------------------
# Clock of each spare flop against the flops around it
# ----------------------------------------------------------------------

# Follows a clock net back through buffers, delay cells, clock gates and
# the clock multiplexers to its port, or returns ""
set clock_ports [dict create]
proc clock_port {net} {
  global clock_ports
  set start [$net getName]
  if {[dict exists $clock_ports $start]} {
    return [dict get $clock_ports $start]
  }
  set port ""
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      set port [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_mux2_* $master]} {
      set net [[$inst findITerm A0] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dly* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  dict set clock_ports $start $port
  return $port
}

set flop_masters [concat [dict keys $scan_flop_map] [dict values $scan_flop_map]]
set functional {}
set spare_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $flop_masters} continue
  set net [[$inst findITerm CLK] getNet]
  set port [expr {$net eq "NULL" ? "" : [clock_port $net]}]
  if {[string match spare_* [$inst getName]]} {
    lappend spare_flops [list $inst $port]
  } elseif {$port ne ""} {
    lappend functional [list {*}[centre $inst] $port]
  }
}

set on_clock [dict create]
set misclocked {}
foreach item $spare_flops {
  lassign $item inst port
  lassign [centre $inst] x y
  set nearest [lrange [lsort -real -index 0 [lmap flop $functional {
    list [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}] [lindex $flop 2]
  }]] 0 $spare_neighbours-1]
  set votes [dict create]
  foreach flop $nearest {
    dict incr votes [lindex $flop 1]
  }
  set most [tcl::mathfunc::max 0 {*}[dict values $votes]]
  set majority [dict keys [dict filter $votes value $most]]
  set clock [expr {$port eq "" ? "untraced" : $port}]
  dict incr on_clock $clock
  set tally [join [lmap {name count} $votes {string cat $name " " $count}] {, }]
  if {$clock ni $majority} {
    lappend misclocked [$inst getName]
    puts "      [$inst getName] on $clock, nearest flops: $tally"
  } elseif {$clock ne "core_clk"} {
    puts "      [$inst getName] on $clock, nearest flops: $tally"
  }
}
judge spares/clock [expr {[llength $spare_flops] > 0 && [llength $misclocked] == 0}] \
  "[llength $spare_flops] spare flops ([join [lmap {name count} $on_clock {string cat $name " " $count}] {, }]), [llength $misclocked] off the clock of most of their $spare_neighbours nearest flops"

# ======================================================================
# Verdict
# ======================================================================

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
