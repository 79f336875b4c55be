# ----------------------------------------------------------------------
# cts.tcl   clock trees and setup repair of venc
# ----------------------------------------------------------------------

source flow/venc/config.tcl
source flow/lib/flow.tcl
source flow/lib/report.tcl

# ======================================================================
# Libraries at both corners
# ======================================================================

set cell_lib_fast   $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_libs_fast  [lmap name $sram_masters {string cat $sram_dir/lib/${name}_fast_1p32V_m55C.lib}]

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

read_db $build_dir/6_scan.odb
read_constraints $func_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -resistance [lindex $clock_wire_rc 0] -capacitance [lindex $clock_wire_rc 1]
set_dont_use $dont_use_cells

# ======================================================================
# Clock roots
# ======================================================================

# Placement leaves each clock multiplexer near the middle of its loads,
# up to 340 um from its port, which puts a long wire on the port's weak
# driver ahead of the tree. Each multiplexer is fixed at the core edge
# in front of its port, where the tree then starts, because the tree
# builder otherwise moves it back to the middle of its loads.
set block [ord::get_db_block]
set core [$block getCoreArea]
set clock_muxes {}
foreach port {core_clk mem_clk tx_clk} {
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set mux [[lindex [[$bterm getNet] getITerms] 0] getInst]
  set width [[$mux getMaster] getWidth]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$mux getMaster] getHeight])}]
  $mux setLocation $x $y
  lappend clock_muxes $mux
  puts "cts: [$mux getName] moved to the $port pin"
}
set_placement_padding -global -left $place_pad_detail -right $place_pad_detail
detailed_placement
foreach mux $clock_muxes {
  $mux setPlacementStatus FIRM
}

# ======================================================================
# Macro clock gates
# ======================================================================

# A macro's clock gate drives only the macro's clock pin, and the tree
# builder leaves that net unbuffered. Placement can leave the gate near
# its enable logic instead: in the first build of the 148.5 MHz grade one
# sat 500 um from its macro, whose clock pin then read a slew of 1.2 ns.
# Where the settings ask for it, each such gate is placed in front of its
# pin, just outside the macro's halo, and kept there.
if {$macro_gate_at_pin} {
  set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
  set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set macro_gates {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
      if {![string match *_CLK [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
      set gate [[$net getFirstOutput] getInst]
      if {![string match sg13g2_*lgcp_* [[$gate getMaster] getName]]} continue
      set pin [$iterm getBBox]
      set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$gate getMaster] getWidth])}]
      if {[$pin yMin] > $core_middle} {
        set y [expr {[$box yMin] - $halo - [[$gate getMaster] getHeight]}]
      } else {
        set y [expr {[$box yMax] + $halo}]
      }
      $gate setLocation $x $y
      lappend macro_gates $gate
      puts "cts: [$gate getName] moved to [[$iterm getMTerm] getName] of [$macro getName]"
    }
  }
  detailed_placement
  foreach gate $macro_gates {
    $gate setPlacementStatus FIRM
  }
}

# ======================================================================
# Register-level gate clones
# ======================================================================

# Synthesis gives one register-level gate to each enable, and some of
# them clock over 1,000 flops spread across a unit, whose tree below the
# gate then takes seven buffer levels. Each such gate is cloned so that
# every copy clocks one placement cluster of at most 32 flops and sits at
# its middle, where its branch leaves the unit's tree. With 32 flops the
# copy drives four leaf buffers of eight, inside the kit's fanout limit.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc sink_point {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list $x $y]
}

# Recursive bisection across the longer side into groups of at most
# limit sinks, each as near the same size as the count allows
proc split_sinks {sinks limit} {
  set count [llength $sinks]
  if {$count <= $limit} {
    return [list $sinks]
  }
  set xs [lmap iterm $sinks {lindex [sink_point $iterm] 0}]
  set ys [lmap iterm $sinks {lindex [sink_point $iterm] 1}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 0 : 1}]
  set keyed [lmap iterm $sinks {list [lindex [sink_point $iterm] $axis] $iterm}]
  set ordered [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
  set groups [expr {($count + $limit - 1) / $limit}]
  set first [expr {($groups / 2) * $count / $groups}]
  return [concat [split_sinks [lrange $ordered 0 $first-1] $limit] \
                 [split_sinks [lrange $ordered $first end] $limit]]
}

proc middle {sinks} {
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [sink_point $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

set gate_sinks_max 32
set clones 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne $clock_gate_cell} continue
  if {[string match *u_gate* [$gate getName]]} continue
  set output [[$gate findITerm GCLK] getNet]
  set sinks [clock_sinks $output]
  if {[llength $sinks] <= $gate_sinks_max} continue
  set groups [split_sinks $sinks $gate_sinks_max]
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone_$index]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$output getName]_clone_$index]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    lassign [middle $group] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
  puts "cts: [$gate getName] with [llength $sinks] sinks split into [llength $groups] gates"
}
puts "cts: $clones register-level gate clones"

# Every copy adds a load to its gate's enable and to scan_en, so those
# nets are repaired again, with the test ports freed as at placement.
set test_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $test_ports
estimate_parasitics -placement
repair_design
set_case_analysis 0 $test_ports
detailed_placement

# ======================================================================
# Clock trees
# ======================================================================

# The kit's Liberty limits every net to a fanout of 8, clock nets too, so
# leaf clusters take 8 sinks. A clock wire of 600 um adds about 65 ps at
# the slow corner (2.5 ohm and 0.145 fF per um), less than a buffer
# stage, so the trunks are buffered every 600 um. The first buffer of
# each net drives its longest wires, so it is the strongest one.
# The trees of core_clk, mem_clk and tx_clk start at the outputs of their
# clock multiplexers, so in shift mode scan_clk uses the same trees.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 600 \
  -repair_clock_nets

# Where a net holds both clock gates and flops, the builder gives the
# flops a tree of their own whose first buffer can drive 16 leaf buffers.
# Each such driver is split into copies of at most eight loads, placed at
# the middle of their loads.
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set output [[$inst findITerm X] getNet]
  set loads [clock_sinks $output]
  if {[llength $loads] <= 8} continue
  set groups [split_sinks $loads 8]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split_$index]
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    set net [odb::dbNet_create $block [$output getName]_split_$index]
    $net setSigType CLOCK
    [$copy findITerm X] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation {*}[middle $group]
    $copy setPlacementStatus PLACED
  }
  $inst setLocation {*}[middle [lindex $groups 0]]
  puts "cts: [$inst getName] with [llength $loads] loads split into [llength $groups] buffers"
}

# The builder puts each tree's first buffer at the middle of its sinks,
# 700 um from the multiplexer, whose small output stage then drives that
# wire alone. A strong buffer beside each multiplexer drives it instead.
foreach mux $clock_muxes {
  set net [[$mux findITerm X] getNet]
  lassign [$mux getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name [$net getName]_buffer -net_name [$net getName]_buffered
}

# ======================================================================
# Delay buffer trim
# ======================================================================

# The builder pads the shallow branches of core_clk with delay buffers
# up to 0.75 ns beyond the latency of its deepest unpadded branch. Each
# chain of delay buffers is cut back, from the root down, until the
# latest sink of its earliest branch arrives no later than the target
# below.
# The trim reads the arrivals with the tree's buffers at their legal
# sites, where the later stages find them.
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock cells from the sink back to its multiplexer
proc clock_path {inst} {
  set path {}
  set net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A_CLK B_CLK}} {
      set net [$iterm getNet]
    }
  }
  while {1} {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_mux2_* $master]} {
      return $path
    }
    set path [linsert $path 0 [$driver getName]]
    set input [expr {$master eq "sg13g2_slgcp_1" ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
}

proc fanout {name} {
  set net [[[[ord::get_db_block] findInst $name] findITerm X] getNet]
  return [expr {[llength [$net getITerms]] - 1}]
}

# A chain is a run of delay buffers that ends where the tree branches,
# named by its first buffer. Its sinks are grouped by the branch that
# they take after it.
set chains [dict create]
set branches [dict create]
set latest [dict create]
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} continue
  set clock [get_name $clocks]
  set arrival [get_property $pin arrival_max_rise]
  set path [concat [clock_path [sta::sta_to_db_inst [$pin instance]]] sink]
  if {![llength [lsearch -glob -all $path delaybuf_*]]} {
    if {![dict exists $latest $clock] || $arrival > [dict get $latest $clock]} {
      dict set latest $clock $arrival
    }
    continue
  }
  set chain {}
  foreach name $path next [lrange $path 1 end] {
    if {![string match delaybuf_* $name]} continue
    lappend chain $name
    if {[string match delaybuf_* $next] && [fanout $name] == 1} continue
    set first [lindex $chain 0]
    dict set chains $first buffers $chain
    dict set chains $first clock $clock
    dict set chains $first depth [lsearch -exact $path $first]
    set pins {}
    if {[dict exists $branches $first $next]} {
      set pins [dict get $branches $first $next]
    }
    dict set branches $first $next [concat $pins $pin]
    set chain {}
  }
}

# A chain is cut where its latest sink arrives after the latest unpadded
# sink, by as many buffers as that lateness takes, as long as the latest
# sink of each branch below it stays within the window below that target.
# A cut that keeps the chain's first buffer leaves its driver's load as it
# was. A cut of the whole chain hands the chain's wire and loads to its
# driver, which also drives other branches: that cut stays only if no
# other sink of the clock that arrived within 30 ps of the target then
# arrives later than that, and the latest sink of the clock arrives no
# later than before; a strong buffer goes back in place of the chain
# otherwise.
# Only core_clk is cut. The mem_clk and tx_clk trees are 1.5 ns shallower
# and their padding keeps each macro branch with its registers: cut, the
# tx_clk macro came 0.13 ns earlier, and in shift mode, where scan_clk
# drives all three trees, that spread adds to core_clk's.
set trim_window 0.10
set trim_allowance 0.03
set clock_sinks [dict create]
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 1} {
    dict lappend clock_sinks [get_name $clocks] $pin
  }
}
set removed 0
set restored 0
foreach first [lsort -command {apply {{a b} {
    expr {[dict get $::chains $a depth] - [dict get $::chains $b depth]}}}} [dict keys $chains]] {
  set buffers [dict get $chains $first buffers]
  set clock [dict get $chains $first clock]
  if {$clock ne "core_clk"} continue
  set target [expr {[dict get $latest $clock] - $clock_trim_margin}]
  set late -Inf
  set earliest Inf
  set sinks [concat {*}[dict values [dict get $branches $first]]]
  dict for {next pins} [dict get $branches $first] {
    set branch [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
    set late [expr {max($late, $branch)}]
    set earliest [expr {min($earliest, $branch)}]
  }
  set step [expr {([get_property [get_pins [lindex $buffers end]/X] arrival_max_rise] -
                   [get_property [get_pins $first/A] arrival_max_rise]) / [llength $buffers]}]
  if {$step <= 0 || $late <= $target} continue
  set needed [expr {int(ceil(($late - $target) / $step))}]
  set allowed [expr {int(floor(($earliest - ($target - $trim_window)) / $step))}]
  set count [expr {min([llength $buffers], $needed, $allowed)}]
  if {$count <= 0} continue
  set whole [expr {$count == [llength $buffers]}]
  if {$whole} {
    set driver [[[[$block findInst $first] findITerm A] getNet] getFirstOutput]
    if {[llength [[$driver getNet] getITerms]] - 2 + [fanout [lindex $buffers end]] > 8} {
      incr count -1
      set whole 0
      if {$count <= 0} continue
    }
  }
  if {$whole} {
    set inside [dict create]
    foreach pin $sinks {
      dict set inside $pin 1
    }
    set others [lmap pin [dict get $clock_sinks $clock] {expr {[dict exists $inside $pin] ? [continue] : $pin}}]
    set before [lmap pin $others {get_property $pin arrival_max_rise}]
    set latest_before [tcl::mathfunc::max $late {*}$before]
    lassign [[$block findInst $first] getLocation] x y
    set loads [lmap iterm [[[[$block findInst [lindex $buffers end]] findITerm X] getNet] getITerms] {
      expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}}]
  }
  remove_buffers {*}[lrange $buffers end-[expr {$count - 1}] end]
  estimate_parasitics -placement
  incr removed $count
  set slower 0
  if {$whole} {
    set limit [expr {$target + $trim_allowance}]
    set latest_after [tcl::mathfunc::max {*}[lmap pin $sinks {get_property $pin arrival_max_rise}]]
    foreach pin $others time $before {
      set after [get_property $pin arrival_max_rise]
      set latest_after [expr {max($latest_after, $after)}]
      if {$time <= $limit && $after > $limit} {
        set slower 1
      }
    }
    if {$latest_after > $latest_before} {
      set slower 1
    }
  }
  if {$slower} {
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $loads] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name clock_restore -net_name clock_restore_net
    estimate_parasitics -placement
    incr restored
  }
}
puts "cts: $removed delay buffers removed, $restored restored, target [dict get $latest core_clk] ns on core_clk"

detailed_placement

# ======================================================================
# Port budgets on the built tree
# ======================================================================

# The SDC measures the mean clock arrival at the registers and counts
# every port budget from it, once the tree is marked as built.
set ::clock_tree_built 1
read_constraints $func_sdc
estimate_parasitics -placement

# ======================================================================
# Setup repair
# ======================================================================

repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose

detailed_placement
check_placement -verbose

# ======================================================================
# Checks and reports
# ======================================================================

global_connect
check_supplies
report_stage 7_1_cts
save_stage 7_1_cts
