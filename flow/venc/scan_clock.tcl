# ----------------------------------------------------------------------
# scan_clock.tcl   scan clock distribution of venc
# ----------------------------------------------------------------------

source flow/venc/config.tcl
source flow/lib/flow.tcl

set stage_in    $::env(STAGE_IN)
set stage_out   $::env(STAGE_OUT)

read_kit_views
read_db $build_dir/$stage_in.odb
set ::clock_tree_built 1
read_constraints $mode_sdc(shift)
source $platform_dir/setRC.tcl
set_wire_rc -clock -resistance [lindex $clock_wire_rc 0] -capacitance [lindex $clock_wire_rc 1]
set_dont_use $dont_use_cells
estimate_parasitics -placement

set block [ord::get_db_block]

# ======================================================================
# Distribution to the clock multiplexers
# ======================================================================

# scan_clk enters beside core_clk in the south gap, and the port drives
# the core_clk multiplexer beside it directly, since every buffer ahead of
# that multiplexer adds to the insertion delay of the whole core tree in
# shift mode. The mem_clk and tx_clk multiplexers lie on the west and
# east edges, 1.0 to 2.0 mm away: one strong buffer beside the port feeds
# a branch to each, of two strong buffers, one halfway and one beside the
# multiplexer. A clock wire of 700 um adds about 90 ps here (2.5 ohm and
# 0.145 fF per um), against over 0.7 ns for the whole 2 mm on one buffer.
set clock_muxes {}
foreach port {core_clk mem_clk tx_clk} {
  lappend clock_muxes [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
}
set scan_port [$block findBTerm scan_clk]
set port_net [$scan_port getNet]
set pin_box [[lindex [$scan_port getBPins] 0] getBBox]
set core [$block getCoreArea]

# Buffers that placement repair left between the port and the
# multiplexers are taken out first, the port buffer last.
set port_buffer [[lindex [$port_net getITerms] 0] getInst]
set scan_net [[$port_buffer findITerm X] getNet]
set repair_buffers {}
foreach mux $clock_muxes {
  set net [[$mux findITerm A1] getNet]
  while {$net ne $scan_net} {
    set driver [[$net getFirstOutput] getInst]
    lappend repair_buffers [$driver getName]
    set net [[$driver findITerm A] getNet]
  }
}
set repair_buffers [lsort -unique $repair_buffers]
if {[llength $repair_buffers]} {
  remove_buffers {*}$repair_buffers
}
puts "scan_clock: [llength $repair_buffers] repair buffers removed"
if {[llength [$port_net getITerms]] != 1} {
  error "scan_clock: the scan_clk port drives more than its port buffer"
}
foreach iterm [$scan_net getITerms] {
  if {[$iterm getInst] eq $port_buffer} continue
  $iterm disconnect
  $iterm connect $port_net
}
puts "scan_clock: port buffer [$port_buffer getName] removed"
odb::dbInst_destroy $port_buffer
odb::dbNet_destroy $scan_net

proc microns {x y} {
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# insert_buffer gives the nets that it makes the signal type, and the
# placement estimate then prices them with the signal wire (2.07 ohm and
# 0.173 fF per um) instead of the clock wire of config.tcl. On the routed
# block of 1503c7e that made the two 1 mm segments of the mem_clk branch
# 0.38 ns slower in the estimate than after routing, and the balance
# below then left the mem_clk registers 0.45 ns early. The port net and
# every net of this distribution are marked as clock nets.
proc mark_clock_nets {} {
  set marked 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" &&
        ($net eq $::port_net || [string match scan_clock_* [$net getName]])} {
      $net setSigType CLOCK
      incr marked
    }
  }
  return $marked
}

set pin_x [$pin_box xMin]
set pin_y [expr {max([$pin_box yMin], [$core yMin])}]
set branch_pins {}
foreach mux [lrange $clock_muxes 1 end] {
  set name [lindex [split [$mux getName] .] 0]
  set pin [get_pins [$mux getName]/A1]
  lassign [$mux getLocation] mux_x mux_y
  set half_x [expr {($pin_x + $mux_x) / 2}]
  set half_y [expr {($pin_y + $mux_y) / 2}]
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pin -location [microns $mux_x $mux_y] \
    -buffer_name scan_clock_near_$name -net_name scan_clock_near_net_$name
  set near [[[[$mux findITerm A1] getNet] getFirstOutput] getInst]
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins [$near getName]/A] \
    -location [microns $half_x $half_y] \
    -buffer_name scan_clock_half_$name -net_name scan_clock_half_net_$name
  set half [[[[$near findITerm A] getNet] getFirstOutput] getInst]
  lappend branch_pins [get_pins [$half getName]/A]
}
insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $branch_pins \
  -location [microns $pin_x $pin_y] \
  -buffer_name scan_clock_root -net_name scan_clock_root_net

# The strong buffer's input would load the port with six times the
# multiplexer's pin and slow the edge that enters the core tree, so a
# small buffer beside the port drives it.
set root ""
foreach iterm [$port_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_buf_16"} {
    set root [$iterm getInst]
  }
}
if {$root eq ""} {
  error "scan_clock: no strong buffer on the scan_clk port"
}
insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins [$root getName]/A] \
  -location [microns $pin_x $pin_y] \
  -buffer_name scan_clock_tap -net_name scan_clock_tap_net

puts "scan_clock: [mark_clock_nets] nets marked as clock nets"

set_placement_padding -global -left $place_pad_detail -right $place_pad_detail
detailed_placement
estimate_parasitics -placement

# ======================================================================
# Domain balance
# ======================================================================

# Multiplexer whose output clocks each register, found through buffers
# and clock gates
proc clock_mux {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_mux2_* $master]} {
      return [$driver getName]
    } elseif {$master eq "sg13g2_slgcp_1"} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
}

proc domain_means {} {
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    dict lappend arrivals [clock_mux $inst] [get_property $pin arrival_max_rise]
  }
  return [dict map {mux times} $arrivals {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
}

# The gated core_clk tree is about 1.5 ns deeper than the mem_clk and
# tx_clk trees, which shift mode would show as skew between the tester's
# port registers. Delay cells ahead of the shallower multiplexers bring
# each domain's mean arrival up to the deepest one: first the kit's
# shortest delay cell (about 0.3 ns here) while a whole cell still fits
# under the gap, then small buffers (about 0.1 ns) until the gap is under
# half of one. No domain then passes the deepest by more than half a small
# buffer.
set means [domain_means]
set deepest [tcl::mathfunc::max {*}[dict values $means]]
foreach mux $clock_muxes {
  set name [$mux getName]
  set short [lindex [split $name .] 0]
  set pin [get_pins $name/A1]
  set count 0
  foreach {cell step share} {sg13g2_dlygate4sd1_1 0.30 1.0 sg13g2_buf_2 0.10 0.5} {
    while {$deepest - [dict get $means $name] > $step * $share} {
      set before [get_property $pin arrival_max_rise]
      lassign [$mux getLocation] x y
      insert_buffer -buffer_cell $cell -load_pins $pin \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name scan_clock_delay_[incr count]_$short \
        -net_name scan_clock_delayed_${count}_$short
      mark_clock_nets
      estimate_parasitics -placement
      set step [expr {[get_property $pin arrival_max_rise] - $before}]
      dict set means $name [expr {[dict get $means $name] + $step}]
    }
  }
  puts [format "scan_clock: %-24s %d delay cells" $name $count]
}

detailed_placement
check_placement -verbose

# ======================================================================
# Checks and reports
# ======================================================================

estimate_parasitics -placement
file mkdir $report_dir
set channel [open $report_dir/7_scan_clock.txt w]
puts $channel "Mean scan_clk arrival at the registers of each multiplexer, slow corner"
dict for {name mean} [domain_means] {
  puts $channel [format "%-24s %8.3f ns" $name $mean]
}
close $channel

global_connect
save_stage $stage_out
