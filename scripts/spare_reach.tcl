# ----------------------------------------------------------------------
# spare_reach.tcl   delay and slew of a spare cell's ECO wire
# ----------------------------------------------------------------------

source flow/venc/config.tcl

set kit_lib      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set work_dir     $build_dir/spare_reach
set spares       {sg13g2_inv_1 sg13g2_nand2_1 sg13g2_buf_2}
set load_master  sg13g2_nand2_1
set load_pin     A
set lengths      {0 100 150 200 250 300 350 400 450 500 600 800}
set lane_pitch   20.0

file mkdir $work_dir

# ======================================================================
# Netlist
# ======================================================================

# One lane for each spare and wire length: a buf_2 gives the spare a
# sharp input beside it, and the spare drives the wire into one load.
set lanes {}
foreach master $spares {
  foreach length $lengths {
    lappend lanes [list [llength $lanes] $master $length]
  }
}

set channel [open $work_dir/reach.v w]
puts $channel "module reach ([join [lmap lane $lanes {string cat in_[lindex $lane 0] ", out_" [lindex $lane 0]}] {, }]);"
foreach lane $lanes {
  lassign $lane index master length
  puts $channel "  input in_$index;"
  puts $channel "  output out_$index;"
  puts $channel "  wire drive_$index, wire_$index;"
  puts $channel "  sg13g2_buf_2 source_$index (.A(in_$index), .X(drive_$index));"
  set inputs [lmap term {A B} {string cat ".$term\(drive_$index\)"}]
  if {$master ne "sg13g2_nand2_1"} {
    set inputs [list ".A(drive_$index)"]
  }
  set output [expr {$master eq "sg13g2_buf_2" ? "X" : "Y"}]
  puts $channel "  $master spare_$index ([join $inputs {, }], .$output\(wire_$index\));"
  puts $channel "  $load_master load_$index (.A(wire_$index), .B(), .Y(out_$index));"
}
puts $channel "endmodule"
close $channel

# ======================================================================
# Placement on a row grid
# ======================================================================

read_lef $tech_lef
read_lef $cell_lef
read_liberty $kit_lib
read_verilog $work_dir/reach.v
link_design reach

set longest [tcl::mathfunc::max {*}$lengths]
set width [expr {$longest + 60.0}]
set height [expr {[llength $lanes] * $lane_pitch + 20.0}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 5 5 [expr {$width - 5}] [expr {$height - 5}]] \
  -site $site_name

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc place {name x y} {
  set inst [$::block findInst $name]
  $inst setLocation [expr {round($x * $::units)}] [expr {round($y * $::units)}]
  $inst setPlacementStatus PLACED
}

# The spare's output pin and the load's input pin are the wire length
# apart, measured between the pins.
foreach lane $lanes {
  lassign $lane index master length
  set y [expr {10.0 + $index * $lane_pitch}]
  place source_$index 10.0 $y
  place spare_$index 20.0 $y
  set spare [$block findInst spare_$index]
  set output [lindex [lmap term [$spare getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
  lassign [$output getAvgXY] found out_x
  set load [$block findInst load_$index]
  $load setLocation 0 0
  lassign [[$load findITerm $load_pin] getAvgXY] found in_x
  place load_$index [expr {($out_x - $in_x) / double($units) + $length}] $y
}

# ======================================================================
# Timing at the slow corner
# ======================================================================

source $platform_dir/setRC.tcl
create_clock -name virtual -period [expr {$synth_period_ps / 1000.0}]
set_input_delay 0 -clock virtual [all_inputs]
set_output_delay 0 -clock virtual [all_outputs]
estimate_parasitics -placement

puts [format "%-16s %7s %9s %9s %9s" spare "wire um" "delay ns" "added ns" "slew ns"]
foreach lane $lanes {
  lassign $lane index master length
  set input [get_pins spare_$index/A]
  set sink [get_pins load_$index/$load_pin]
  set delay 0.0
  set slew 0.0
  set inverting [expr {$master ne "sg13g2_buf_2"}]
  foreach edge {rise fall} other {fall rise} {
    set from [expr {$inverting ? $other : $edge}]
    set stage [expr {[get_property $sink arrival_max_$edge] - [get_property $input arrival_max_$from]}]
    set delay [expr {max($delay, $stage)}]
    set slew [expr {max($slew, [get_property $sink slew_max_$edge])}]
  }
  if {$length == 0} {
    set base $delay
  }
  puts [format "%-16s %7.0f %9.3f %9.3f %9.3f" $master $length $delay [expr {$delay - $base}] $slew]
}
