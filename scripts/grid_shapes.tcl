# ----------------------------------------------------------------------
# grid_shapes.tcl   supply wires, vias and macro pins as a table
# ----------------------------------------------------------------------

# Run by grid_em_check.py. openroad passes no arguments to its script, so
# DATABASE, NETS and OUTPUT are read from the environment. Coordinates are
# in database units.

proc give_up {message} {
  puts "ERROR $message"
  exit 2
}

foreach name {DATABASE NETS OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
if {![file readable $::env(DATABASE)]} {
  give_up "$::env(DATABASE) cannot be read"
}

# A point of a master in its placed orientation
proc oriented {orient x y} {
  switch -- $orient {
    R0      {return [list $x $y]}
    R90     {return [list [expr {-$y}] $x]}
    R180    {return [list [expr {-$x}] [expr {-$y}]]}
    R270    {return [list $y [expr {-$x}]]}
    MY      {return [list [expr {-$x}] $y]}
    MX      {return [list $x [expr {-$y}]]}
    MXR90   {return [list $y $x]}
    MYR90   {return [list [expr {-$y}] [expr {-$x}]]}
    default {give_up "unknown orientation $orient"}
  }
}

set failed [catch {

  read_db $::env(DATABASE)
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set channel [open $::env(OUTPUT) w]

  # ====================================================================
  # Layers
  # ====================================================================

  puts $channel "units\t[$block getDbUnitsPerMicron]"
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set cut [$layer getUpperLayer]
    if {$cut eq "NULL" || [$cut getType] ne "CUT"} continue
    set upper [$cut getUpperLayer]
    if {$upper ne "NULL"} {
      puts $channel "cut\t[$layer getName]\t[$cut getName]\t[$upper getName]"
    }
  }

  # ====================================================================
  # Shapes of each supply net
  # ====================================================================

  foreach name $::env(NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      give_up "the database has no net $name"
    }
    set wires 0
    set vias 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          puts $channel [join [list wire $name [[$box getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
          incr wires
          continue
        }
        # Via boxes come relative to the via's origin, which is the centre
        # of the placed box.
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        set cuts 0
        set cut_layer ""
        set cut_area 0
        foreach part [$via getBoxes] {
          set layer [$part getTechLayer]
          if {[$layer getType] eq "CUT"} {
            incr cuts
            set cut_layer [$layer getName]
            set cut_area [expr {[$part getDX] * [$part getDY]}]
          } else {
            puts $channel [join [list enclosure $name [$layer getName] \
              [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
              [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]] \t]
          }
        }
        puts $channel [join [list via $name $cut_layer $cuts $cut_area \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
        incr vias
      }
    }

    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          puts $channel [join [list wire $name [[$box getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
          incr wires
        }
      }
    }

    # Supply pins of macros carry the grid across them. Standard cells get
    # the outline of their pin only, to recognise the solver's connections
    # from a rail into a cell.
    set pins 0
    set cells 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
        puts $channel [join [list cellpin $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
        incr cells
        continue
      }
      lassign [$inst getOrigin] origin_x origin_y
      set orient [$inst getOrient]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry getTechLayer] eq "NULL"} continue
          set xs {}
          set ys {}
          foreach x [list [$geometry xMin] [$geometry xMax]] {
            foreach y [list [$geometry yMin] [$geometry yMax]] {
              lassign [oriented $orient $x $y] placed_x placed_y
              lappend xs [expr {$origin_x + $placed_x}]
              lappend ys [expr {$origin_y + $placed_y}]
            }
          }
          puts $channel [join [list pin $name [[$geometry getTechLayer] getName] \
            [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
            [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]] \t]
          incr pins
        }
      }
    }
    puts $channel "count\t$name\t$wires\t$vias\t$pins\t$cells"
  }
  close $channel
  puts "DONE"

} message]

if {$failed} {
  give_up $message
}
