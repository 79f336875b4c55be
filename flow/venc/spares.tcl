# ----------------------------------------------------------------------
# spares.tcl   spare cell clusters of venc
# ----------------------------------------------------------------------

# ======================================================================
# Cluster contents
# ======================================================================

set spare_prefix       spare
set spare_logic {
  nand2_0 sg13g2_nand2_1
  nand2_1 sg13g2_nand2_1
  nor2_0  sg13g2_nor2_1
  nor2_1  sg13g2_nor2_1
  inv_0   sg13g2_inv_1
  inv_1   sg13g2_inv_1
  a21oi   sg13g2_a21oi_1
  o21ai   sg13g2_o21ai_1
  xnor2   sg13g2_xnor2_1
  xor2    sg13g2_xor2_1
  mux2    sg13g2_mux2_1
  buf     sg13g2_buf_2
}
set spare_flop_master  sg13g2_sdfrbpq_1
set spare_tie_fanout   8

# ======================================================================
# Regions
# ======================================================================

# The band between the macro rows, and every stretch of a macro row that
# is clear of macros and their halos and holds rows. Returns rectangles
# {x0 y0 x1 y1} in database units.
proc spare_regions {block halo} {
  set core [$block getCoreArea]
  set south [$core yMin]
  set north [$core yMax]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box yMin] == [$core yMin]} {
      set south [expr {max($south, [$box yMax])}]
    }
    if {[$box yMax] == [$core yMax]} {
      set north [expr {min($north, [$box yMin])}]
    }
  }
  set regions [list [list [$core xMin] $south [$core xMax] $north]]

  foreach span [list [list [$core yMin] $south] [list $north [$core yMax]]] {
    lassign $span low high
    set taken {}
    foreach macro $macros {
      lassign $macro x0 y0 x1 y1
      if {$y1 <= $low || $y0 >= $high} continue
      lappend taken [list [expr {$x0 - $halo}] [expr {$x1 + $halo}]]
    }
    set x [$core xMin]
    foreach interval [lsort -integer -index 0 $taken] {
      lassign $interval x0 x1
      if {$x0 > $x && [spare_rows_between $block $x $x0 $low $high]} {
        lappend regions [list $x $low $x0 $high]
      }
      set x [expr {max($x, $x1)}]
    }
    if {[$core xMax] > $x && [spare_rows_between $block $x [$core xMax] $low $high]} {
      lappend regions [list $x $low [$core xMax] $high]
    }
  }
  return $regions
}

# True if rows cover the middle of the rectangle
proc spare_rows_between {block x0 x1 y0 y1} {
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

# Cluster centres on a regular grid over each region. The band takes the
# nearest whole number of pitches each way. A gap takes one more column
# rather than one fewer, so that its corners stay within reach.
proc spare_centres {regions pitch} {
  set centres {}
  set first 1
  foreach region $regions {
    lassign $region x0 y0 x1 y1
    set width [expr {double($x1 - $x0)}]
    set height [expr {double($y1 - $y0)}]
    set rows [expr {max(1, round($height / $pitch))}]
    if {$first} {
      set columns [expr {max(1, round($width / $pitch))}]
      set first 0
    } else {
      set columns [expr {max(1, int(ceil($width / $pitch)))}]
    }
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        lappend centres [list [expr {round($x0 + ($column + 0.5) * $width / $columns)}] \
                              [expr {round($y0 + ($row + 0.5) * $height / $rows)}]]
      }
    }
  }
  return $centres
}

# ======================================================================
# Clock of a spare flop
# ======================================================================

# Follows a flop's clock back through buffers, clock gates and the clock
# multiplexers to its functional port.
proc spare_clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $master] || [string match sg13g2_lgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_mux2_* $master]} {
      set net [[$inst findITerm A0] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# The ungated clock of each port: the output of its clock multiplexer
proc spare_clock_roots {block} {
  set roots [dict create]
  foreach port {core_clk mem_clk tx_clk} {
    set mux [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
    if {![string match sg13g2_mux2_* [[$mux getMaster] getName]]} {
      error "spares: $port does not enter a clock multiplexer"
    }
    dict set roots $port [[$mux findITerm X] getNet]
  }
  return $roots
}

# ======================================================================
# Insertion
# ======================================================================

proc spare_tie {block cluster master port index} {
  global spare_prefix
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${spare_prefix}_${cluster}_tie_$index]
  set net [odb::dbNet_create $block ${spare_prefix}_${cluster}_tie_${index}_net]
  [$inst findITerm $port] connect $net
  return [list $inst $net]
}

proc insert_spares {} {
  global spare_pitch spare_prefix spare_logic spare_flop_master spare_tie_fanout
  global macro_halo tie_high_cell tie_low_cell

  set block [ord::get_db_block]
  set db [ord::get_db]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set pitch [expr {round($spare_pitch * [$block getDbUnitsPerMicron])}]
  set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
  set regions [spare_regions $block $halo]
  set centres [spare_centres $regions $pitch]
  set roots [spare_clock_roots $block]

  # Functional flops and their ports, for the clock of each spare flop
  set flops {}
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
    set port [spare_clock_port [$clock getNet]]
    if {$port eq ""} continue
    lappend flops [list {*}[$inst getLocation] $port]
  }

  set kept_cells {}
  set kept_nets {}
  set cluster 0
  foreach centre $centres {
    lassign $centre cx cy
    set cells {}
    set logic_nets {}

    # Logic cells with every input on a low tie, at most eight a tie. The
    # inputs take the ties in turn, so that no two inputs of one cell share
    # a net. The router would otherwise strap them together on Metal1,
    # which the sign-off extraction leaves partly unannotated, and a later
    # change would have to cut the strap.
    set logic {}
    set inputs {}
    foreach {name master} $spare_logic {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${spare_prefix}_${cluster}_$name]
      lappend logic $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
    set tie_count [expr {int(ceil([llength $inputs] / double($spare_tie_fanout)))}]
    for {set tie_index 0} {$tie_index < $tie_count} {incr tie_index} {
      lassign [spare_tie $block $cluster [lindex $tie_low_cell 0] [lindex $tie_low_cell 1] $tie_index] tie net
      lappend cells $tie
      lappend logic_nets $net
    }
    set index 0
    foreach iterm $inputs {
      $iterm connect [lindex $logic_nets [expr {$index % $tie_count}]]
      incr index
    }
    lappend cells {*}$logic

    # Flop on the clock that most of its eight nearest functional flops use
    set nearest [lrange [lsort -real -index 0 [lmap flop $flops {
      list [expr {abs([lindex $flop 0] - $cx) + abs([lindex $flop 1] - $cy)}] [lindex $flop 2]
    }]] 0 7]
    set votes [dict create]
    foreach item $nearest {
      dict incr votes [lindex $item 1]
    }
    set port [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
    set flop [odb::dbInst_create $block [$db findMaster $spare_flop_master] ${spare_prefix}_${cluster}_flop]
    [$flop findITerm CLK] connect [dict get $roots $port]
    lassign [spare_tie $block $cluster [lindex $tie_low_cell 0] [lindex $tie_low_cell 1] $tie_index] tie net
    [$flop findITerm D] connect $net
    lappend cells $tie
    incr tie_index
    lassign [spare_tie $block $cluster [lindex $tie_high_cell 0] [lindex $tie_high_cell 1] $tie_index] tie net
    [$flop findITerm RESET_B] connect $net
    [$flop findITerm Q] connect [odb::dbNet_create $block ${spare_prefix}_${cluster}_flop_q]
    lappend cells $tie
    lappend cells $flop

    # Side by side in two rows about the centre, for legalization to settle
    set width 0
    foreach inst $cells {
      incr width [[$inst getMaster] getWidth]
    }
    set x [expr {$cx - $width / 4}]
    set y [expr {$cy - $row_height}]
    set start $x
    foreach inst $cells {
      if {$x - $start > $width / 2} {
        set x $start
        set y [expr {$y + $row_height}]
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [[$inst getMaster] getWidth]
    }
    lappend kept_cells {*}[lsearch -all -inline -not -exact $cells $flop]
    lappend kept_nets {*}$logic_nets
    incr cluster
  }
  # The logic cells, the ties and the logic ties' nets are kept from
  # every repair, while the flops stay free, because the clock tree
  # builder stops at a kept flop. Supplies are joined first, because
  # global_connect passes over kept cells.
  global_connect
  foreach inst $kept_cells {
    $inst setDoNotTouch 1
  }
  foreach net $kept_nets {
    $net setDoNotTouch 1
  }
  puts "spares: [llength $centres] clusters in [llength $regions] regions, pitch $spare_pitch um"
  return $cluster
}

# ======================================================================
# Clock of each spare flop once legal
# ======================================================================

# Legalization can move a spare flop, or the flops around it, so that most
# of its eight nearest functional flops are on another clock than the one
# that the cluster centre chose. Such a flop moves to that clock; one whose
# clock is still among the most used keeps it.
proc reclock_spares {} {
  global spare_prefix
  set block [ord::get_db_block]
  set roots [spare_clock_roots $block]
  set flops {}
  set spares {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set box [$inst getBBox]
    set centre [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    if {[string match ${spare_prefix}_* [$inst getName]]} {
      lappend spares [list $inst {*}$centre]
      continue
    }
    set port [spare_clock_port [$clock getNet]]
    if {$port eq ""} continue
    lappend flops [list {*}$centre $port]
  }
  set moved 0
  foreach item $spares {
    lassign $item inst x y
    set nearest [lrange [lsort -real -index 0 [lmap flop $flops {
      list [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}] [lindex $flop 2]
    }]] 0 7]
    set votes [dict create]
    foreach flop $nearest {
      dict incr votes [lindex $flop 1]
    }
    set most [tcl::mathfunc::max {*}[dict values $votes]]
    set majority [dict keys [dict filter $votes value $most]]
    set clock [$inst findITerm CLK]
    if {[spare_clock_port [$clock getNet]] in $majority} continue
    $clock disconnect
    $clock connect [dict get $roots [lindex $majority 0]]
    puts "spares: [$inst getName] moved to [lindex $majority 0]"
    incr moved
  }
  puts "spares: $moved flops moved to the clock of their nearest flops"
}

# ======================================================================
# Fixing
# ======================================================================

# Spares are fixed once legal, because every later legalization would
# otherwise push them away from their grid points (up to 44 um once
# routed), out of the reach that the floorplan check holds.
proc fix_spares {} {
  global spare_prefix
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${spare_prefix}_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      incr count
    }
  }
  puts "spares: $count cells fixed"
}
