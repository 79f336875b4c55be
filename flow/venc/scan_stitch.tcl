# ----------------------------------------------------------------------
# scan_stitch.tcl   scan chain stitching of the placed venc
# ----------------------------------------------------------------------

source flow/venc/config.tcl
source flow/lib/flow.tcl

read_kit_views
read_db $::env(DATABASE_IN)

set block [ord::get_db_block]
set scan_masters [dict values $scan_flop_map]

# ======================================================================
# Clock domains
# ======================================================================

set chain_domains {
  0  mem_clk
  1  core_clk
  2  core_clk
  3  core_clk
  4  core_clk
  5  core_clk
  6  core_clk
  7  core_clk
  8  core_clk
  9  tx_clk
}

# Follows a net back through buffers to the port that drives it
proc port_behind {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Follows a clock net back through buffers, clock gates and the clock
# multiplexer to its functional port. Returns the port and the gates from
# the root down, and remembers every net on the way.
set clock_trace [dict create]
proc trace_clock {net} {
  global clock_gate_cell clock_trace
  set start [$net getName]
  if {[dict exists $clock_trace $start]} {
    return [dict get $clock_trace $start]
  }
  set gates {}
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $clock_gate_cell} {
      set gates [linsert $gates 0 [$inst getName]]
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_mux2_* $master]} {
      if {[port_behind [[$inst findITerm A1] getNet]] ne "scan_clk" ||
          [port_behind [[$inst findITerm S] getNet]] ne "scan_mode"} {
        error "multiplexer [$inst getName] on a clock path does not select scan_clk"
      }
      set net [[$inst findITerm A0] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock path through [$inst getName] ($master) is not traced"
    }
  }
  set result [list [[lindex [$net getBTerms] 0] getName] $gates]
  dict set clock_trace $start $result
  return $result
}

set flops {}
set domain_flops [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  lassign [trace_clock [[$inst findITerm CLK] getNet]] port gates
  lassign [$inst getLocation] x y
  dict lappend domain_flops $port [list $inst $gates $x $y]
  lappend flops $inst
}

foreach port [dict keys $domain_flops] {
  if {$port ni [dict values $chain_domains]} {
    error "[llength [dict get $domain_flops $port]] scan flops are clocked from $port, which has no chain"
  }
}

# ======================================================================
# Scan enables
# ======================================================================

# Scan mapping joined every flop and clock gate to scan_en, and repair
# has since buffered that net. Any pin that no longer reaches the port
# is joined to it here.
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set rejoined 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $scan_masters && $master ne $clock_gate_cell} continue
  set pin [$inst findITerm SCE]
  if {[$pin getNet] ne "NULL" && [port_behind [$pin getNet]] eq $scan_enable_port} continue
  $pin disconnect
  $pin connect $scan_enable
  incr rejoined
}
puts "scan_stitch: $rejoined scan enable pins joined to $scan_enable_port"

# ======================================================================
# Order within a domain
# ======================================================================

# Orders items {name x y} as a walk from the southernmost item to the
# nearest item not yet taken. Flops of a group lie in clumps rather than
# spread evenly, which a serpentine crosses with long stitches.
proc nearest_walk {items} {
  set remaining [lsort -integer -index 1 [lsort -integer -index 2 $items]]
  set order {}
  while {[llength $remaining]} {
    lassign [lindex $remaining 0] name x y
    lappend order $name
    set remaining [lrange $remaining 1 end]
    if {![llength $remaining]} break
    set nearest 0
    set shortest Inf
    set index 0
    foreach item $remaining {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$distance < $shortest} {
        set shortest $distance
        set nearest $index
      }
      incr index
    }
    set remaining [linsert [lreplace $remaining $nearest $nearest] 0 [lindex $remaining $nearest]]
  }
  return [untangle $order $items]
}

# Reverses any stretch of up to 50 items whose two end stitches are
# shorter the other way round, until no such stretch is left. This
# removes most of the long stitches that a nearest walk leaves behind.
proc untangle {order items} {
  foreach item $items {
    set place([lindex $item 0]) [lrange $item 1 2]
  }
  set xs [lmap name $order {lindex $place($name) 0}]
  set ys [lmap name $order {lindex $place($name) 1}]
  set last [expr {[llength $order] - 1}]
  for {set pass 0} {$pass < 8} {incr pass} {
    set changed 0
    for {set i 0} {$i < $last - 1} {incr i} {
      set ax [lindex $xs $i]
      set ay [lindex $ys $i]
      set bx [lindex $xs $i+1]
      set by [lindex $ys $i+1]
      set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
      for {set j [expr {$i + 2}]} {$j < min($last, $i + 50)} {incr j} {
        set cx [lindex $xs $j]
        set cy [lindex $ys $j]
        set dx [lindex $xs $j+1]
        set dy [lindex $ys $j+1]
        set gain [expr {$ab + abs($cx - $dx) + abs($cy - $dy) - abs($ax - $cx) - abs($ay - $cy) - abs($bx - $dx) - abs($by - $dy)}]
        if {$gain > 0} {
          set first [expr {$i + 1}]
          set order [lreplace $order $first $j {*}[lreverse [lrange $order $first $j]]]
          set xs [lreplace $xs $first $j {*}[lreverse [lrange $xs $first $j]]]
          set ys [lreplace $ys $first $j {*}[lreverse [lrange $ys $first $j]]]
          set bx $cx
          set by $cy
          set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
          set changed 1
        }
      }
    }
    if {!$changed} break
  }
  return $order
}

# Flops behind the same root gate stay together, and within a root the
# register-level groups follow each other by the place of their centre.
proc domain_order {members} {
  set groups [dict create]
  foreach member $members {
    lassign $member inst gates x y
    dict lappend groups [join $gates /] [list $inst $x $y]
  }
  set roots [dict create]
  dict for {group items} $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / double([llength $items]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / double([llength $items]))}]
    dict lappend roots [lindex [split $group /] 0] [list $group $x $y]
  }
  set order {}
  foreach root [lsort [dict keys $roots]] {
    foreach group [nearest_walk [dict get $roots $root]] {
      lappend order {*}[nearest_walk [dict get $groups $group]]
    }
  }
  return $order
}

# ======================================================================
# Synchronizer first stages
# ======================================================================

# A first stage must drive its second stage and nothing else, so it is
# moved to stand just ahead of that stage and shifts into it.
proc place_first_stages {order} {
  foreach inst $order {
    if {![string match *first_stage* [$inst getName]]} continue
    set second ""
    foreach load [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [[$load getInst] findITerm SCD] ne "NULL"} {
        set second [$load getInst]
      }
    }
    if {$second eq "" || [lsearch -exact $order $second] < 0} {
      error "first stage [$inst getName] has no second stage in its domain"
    }
    set order [lsearch -all -inline -not -exact $order $inst]
    set order [linsert $order [lsearch -exact $order $second] $inst]
  }
  return $order
}

# ======================================================================
# Chains
# ======================================================================

set chains [dict create]
foreach port [lsort -unique [dict values $chain_domains]] {
  set order [place_first_stages [domain_order [dict get $domain_flops $port]]]
  set indices [lsort -integer [dict keys [dict filter $chain_domains value $port]]]
  set count [llength $indices]
  set start 0
  foreach index $indices {
    set end [expr {round(([lsearch -exact $indices $index] + 1) * [llength $order] / double($count)) - 1}]
    while {[string match *first_stage* [[lindex $order $end] getName]]} {
      incr end -1
    }
    dict set chains $index [lrange $order $start $end]
    set start [expr {$end + 1}]
  }
}

# ======================================================================
# Stitching
# ======================================================================

# Buffer before each scan output, so the port load stays off the last
# flop's functional net, and one behind each scan input, so the port's
# driver sees one cell pin beside the pin
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set core [$block getCoreArea]

proc beside_pin {bterm master core} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  return [list $x $y]
}

# Placement can buffer a flop's own output for its SCD alone. Once the
# chain takes SCD, such a buffer drives nothing, and the router stops on
# its pin (DRT-0222), so it is removed with its net.
proc remove_dead_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq ""} {
      return
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      return
    }
    set input [[$inst findITerm A] getNet]
    puts "scan_stitch: [$inst getName] drove only SCD and is removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

foreach index [lsort -integer [dict keys $chains]] {
  set chain [dict get $chains $index]

  set port [$block findBTerm "scan_in\[$index\]"]
  set input [odb::dbInst_create $block $buffer_master scan_in_buffer_$index]
  set previous [odb::dbNet_create $block scan_in_buffered_$index]
  [$input findITerm A] connect [$port getNet]
  [$input findITerm X] connect $previous
  $input setLocation {*}[beside_pin $port $buffer_master $core]
  $input setPlacementStatus PLACED
  foreach inst $chain {
    set scan_data [$inst findITerm SCD]
    set held [$scan_data getNet]
    $scan_data disconnect
    remove_dead_buffers $held
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  # The RTL ties the scan outputs low.
  foreach driver [$out_net getITerms] {
    set tie [$driver getInst]
    $driver disconnect
    set used 0
    foreach pin [$tie getITerms] {
      if {[$pin getSigType] eq "SIGNAL" && [$pin getNet] ne "NULL"} {
        incr used
      }
    }
    if {!$used} {
      odb::dbInst_destroy $tie
    }
  }
  set last [lindex $chain end]
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
}

# ======================================================================
# Checks
# ======================================================================

# Every scan flop in exactly one chain, one clock port per chain, and no
# chain ending on a first stage
set stitched 0
dict for {index chain} $chains {
  incr stitched [llength $chain]
  set ports [lsort -unique [lmap inst $chain {lindex [trace_clock [[$inst findITerm CLK] getNet]] 0}]]
  if {$ports ne [list [dict get $chain_domains $index]]} {
    error "chain $index is clocked from $ports"
  }
  if {[string match *first_stage* [[lindex $chain end] getName]]} {
    error "chain $index ends on [[lindex $chain end] getName]"
  }
}
if {$stitched != [llength $flops] || [llength [lsort -unique [concat {*}[dict values $chains]]]] != $stitched} {
  error "$stitched flops stitched of [llength $flops]"
}

# ======================================================================
# Legal placement
# ======================================================================

detailed_placement
check_placement -verbose

# ======================================================================
# Chain list
# ======================================================================

set chain_file [open $::env(CHAIN_FILE) w]
foreach index [lsort -integer [dict keys $chains]] {
  set chain [dict get $chains $index]
  puts $chain_file "chain $index [dict get $chain_domains $index] [llength $chain]"
  foreach inst $chain {
    puts $chain_file "  [$inst getName]"
  }
  puts [format "scan_stitch: chain %d  %-8s  %5d flops" $index [dict get $chain_domains $index] [llength $chain]]
}
close $chain_file

write_db $::env(DATABASE_OUT)
