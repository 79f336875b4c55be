# ----------------------------------------------------------------------
# views_check.tcl   hand-off views of venc loaded as a parent would
# ----------------------------------------------------------------------

source flow/venc/config.tcl

set view_dir $::env(VIEW_DIR)
set check    $::env(CHECK)
set tool [expr {[info commands ord::get_db] ne "" ? "openroad" : "sta"}]
switch -- $check {
  lef     { set label lef }
  netlist { set label "netlist $::env(MODE)" }
  flat    { set label "flat $::env(MODE) $::env(CORNER)" }
  default { set label "liberty $::env(MODE) $::env(CORNER), $tool" }
}
set failures 0
set checks 0

proc judge {name passed detail} {
  global failures checks
  incr checks
  if {$passed} {
    puts [format "PASS  %-28s %s" $name $detail]
  } else {
    puts [format "FAIL  %-28s %s" $name $detail]
    incr failures
  }
}

# A view that cannot be read leaves the check unjudged, which exits with 2
proc unreadable {name detail} {
  puts [format "ERROR %-28s %s" $name $detail]
  puts "VIEWS CHECK ERROR ($::label): a view cannot be read"
  exit 2
}

proc verdict {} {
  if {$::failures} {
    puts "VIEWS CHECK FAIL ($::label): $::failures of $::checks failed"
    exit 1
  }
  puts "VIEWS CHECK PASS ($::label): $::checks passed"
  exit 0
}

# ======================================================================
# Ports of the block
# ======================================================================

# Port list of the interface specification (section 1), and the edge,
# layer and group of each pin as the block specification places them
# (section 12.3)
set ports {
  mem_clk          1   input   west   Metal3  input
  mem_rst_n        1   input   west   Metal3  input
  in_data          32  input   west   Metal3  input
  in_valid         1   input   west   Metal3  input
  in_ready         1   output  west   Metal3  input
  tx_clk           1   input   east   Metal3  output
  tx_rst_n         1   input   east   Metal3  output
  out_data         32  output  east   Metal3  output
  out_valid        1   output  east   Metal3  output
  out_ready        1   input   east   Metal3  output
  stat_frame_done  1   output  north  Metal2  status
  stat_overflow    1   output  north  Metal2  status
  core_clk         1   input   south  Metal2  core
  core_rst_n       1   input   south  Metal2  core
  scan_clk         1   input   south  Metal2  core
  scan_en          1   input   south  Metal2  scan
  scan_mode        1   input   south  Metal2  scan
  scan_in          10  input   south  Metal2  scan
  scan_out         10  output  south  Metal2  scan
}

set port_bits {}
foreach {name width direction side layer group} $ports {
  if {$width == 1} {
    dict set port_bits $name [list $direction $side $layer $group]
  } else {
    for {set bit 0} {$bit < $width} {incr bit} {
      dict set port_bits "$name\[$bit\]" [list $direction $side $layer $group]
    }
  }
}

# Each group: ports, clock, period, setup uncertainty, kind and budget, as
# the block specification (section 15) and the interface specification
# (section 1) give them. The shift and capture views hold the tester's
# ports to a fifth of the scan_clk period. The core_clk period is the
# synthesis period of the flow settings, which a speed grade overrides.
set hold_uncertainty 0.05
set load_pf 0.020
set core_period [expr {$synth_period_ps / 1000.0}]
set mode_groups [subst -nocommands -nobackslashes {
  func {
    in_stream   {in_data[*] in_valid}            mem_clk   7.5           0.22  input   3.4
    in_ready    {in_ready}                       mem_clk   7.5           0.22  output  3.0
    out_stream  {out_data[*] out_valid}          tx_clk    13.468        0.40  output  6.7
    out_ready   {out_ready}                      tx_clk    13.468        0.40  input   5.4
    status      {stat_frame_done stat_overflow}  core_clk  $core_period  0.25  output  3.4
  }
  shift {
    scan_in     {scan_in[*]}                     scan_clk  40.0          1.0   input   8.0
    scan_out    {scan_out[*]}                    scan_clk  40.0          1.0   output  8.0
  }
  capture {
    tester_in   {in_data[*] in_valid out_ready}  scan_clk  40.0          1.0   input   8.0
    tester_out  {in_ready out_data[*] out_valid stat_frame_done stat_overflow scan_out[*]}
                                                 scan_clk  40.0          1.0   output  8.0
  }
}]

# Corners of each kit Liberty and SRAM view
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

# ======================================================================
# LEF abstract
# ======================================================================

if {$check eq "lef"} {
  set lef $view_dir/venc.lef
  puts "views check: $lef beside [file tail $tech_lef] and [file tail $cell_lef]"
  read_lef $tech_lef
  read_lef $cell_lef
  if {![file readable $lef] || [catch {read_lef $lef} message]} {
    unreadable lef/read "$lef: [expr {[info exists message] ? $message : {missing}}]"
  }
  set master [[ord::get_db] findMaster venc]
  if {$master eq "NULL"} {
    unreadable lef/read "$lef holds no macro venc"
  }
  judge lef/class [expr {[$master getType] eq "BLOCK"}] "CLASS [$master getType]"

  # Outline and macros of the routed database
  set design [odb::dbDatabase_create]
  if {![file readable $build_dir/final.odb] || [catch {odb::read_db $design $build_dir/final.odb} message]} {
    unreadable lef/database "$build_dir/final.odb: [expr {[info exists message] ? $message : {missing}}]"
  }
  set block [[$design getChip] getBlock]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set width [$master getWidth]
  set height [$master getHeight]
  judge lef/size [expr {$width == [$die dx] && $height == [$die dy] && [$die xMin] == 0 && [$die yMin] == 0}] \
    [format "%.2f x %.2f um, die of %s %.2f x %.2f um (core %.2f x %.2f um)" \
      [expr {$width / double($units)}] [expr {$height / double($units)}] [file tail $build_dir/final.odb] \
      [expr {[$die dx] / double($units)}] [expr {[$die dy] / double($units)}] \
      [expr {[$core dx] / double($units)}] [expr {[$core dy] / double($units)}]]

  set north {}
  set south {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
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
  if {[llength $north] != 3 || [llength $south] != 3} {
    unreadable lef/macros "[file tail $build_dir/final.odb] holds [llength $north] north and [llength $south] south macros, not three each"
  }
  lassign [lmap inst $north {$inst getBBox}] input_fifo north0 north1
  lassign [lmap inst $south {$inst getBBox}] south0 south1 output_fifo
  set south_top [tcl::mathfunc::max {*}[lmap box [list $south0 $south1 $output_fifo] {$box yMax}]]
  set north_bottom [tcl::mathfunc::min {*}[lmap box [list $input_fifo $north0 $north1] {$box yMin}]]

  # Span of each group along its edge: the band between the rows for the
  # stream pins, the row gaps for status and core_clk, and the free
  # south-west corner for the scan pins
  set spans [dict create \
    input  [list $south_top [$input_fifo yMin]] \
    output [list [$output_fifo yMax] $north_bottom] \
    status [list [$north0 xMax] [$north1 xMin]] \
    core   [list [$south1 xMax] [$output_fifo xMin]] \
    scan   [list 0 [$south0 xMin]]]

  # Signal pins
  set found {}
  set missing {}
  set wrong {}
  set misplaced {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    if {![dict exists $port_bits $name]} {
      lappend wrong "$name (no such port)"
      continue
    }
    lappend found $name
    lassign [dict get $port_bits $name] direction side layer group
    if {[string tolower [$mterm getIoType]] ne $direction} {
      lappend wrong "$name [$mterm getIoType]"
    }
    set boxes {}
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
    if {![llength $boxes]} {
      lappend wrong "$name has no shape"
    }
    lassign [dict get $spans $group] low high
    foreach box $boxes {
      set box_layer [[$box getTechLayer] getName]
      switch -- $side {
        west  { set on_side [expr {[$box xMin] == 0}] }
        east  { set on_side [expr {[$box xMax] == $width}] }
        south { set on_side [expr {[$box yMin] == 0}] }
        north { set on_side [expr {[$box yMax] == $height}] }
      }
      set along [expr {$side in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
      if {$box_layer ne $layer || !$on_side || $along < $low || $along > $high} {
        dict lappend misplaced $group [format "%s %s at (%.2f, %.2f)" $name $box_layer \
          [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]]
      }
    }

    # Same shape as the database pin
    set bterm [$block findBTerm $name]
    set placed {}
    if {$bterm ne "NULL"} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend placed [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set drawn [lmap box $boxes {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    if {[lsort $placed] ne [lsort $drawn]} {
      dict lappend misplaced $group "$name differs from the database pin"
    }
  }
  foreach name [dict keys $port_bits] {
    if {$name ni $found} {
      lappend missing $name
    }
  }
  judge lef/pins_present [expr {[llength $missing] == 0}] \
    "[llength $found] of [dict size $port_bits] signal pins[expr {[llength $missing] ? ", missing: [lrange $missing 0 9]" : ""}]"
  judge lef/pins_signal [expr {[llength $wrong] == 0}] \
    "direction and shape of every pin[expr {[llength $wrong] ? ", wrong: [lrange $wrong 0 9]" : ""}]"

  # Pins of each group, edge and layer
  foreach {group side layer} {input west Metal3 output east Metal3 status north Metal2 core south Metal2 scan south Metal2} {
    set members [dict keys [dict filter $port_bits script {name value} {expr {[lindex $value 3] eq $group}}]]
    set present [llength [lmap name $members {expr {$name in $found ? $name : [continue]}}]]
    lassign [dict get $spans $group] low high
    set faults [expr {[dict exists $misplaced $group] ? [dict get $misplaced $group] : {}}]
    judge lef/group_$group [expr {$present == [llength $members] && ![llength $faults]}] \
      [format "%d of %d pins on the %s edge, %s, between %.1f and %.1f um%s" $present [llength $members] \
        $side $layer [expr {$low / double($units)}] [expr {$high / double($units)}] \
        [expr {[llength $faults] ? ", misplaced: [lrange $faults 0 4]" : ""}]]
  }

  # Supply pins
  foreach {supply use} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $supply]
    if {$mterm eq "NULL"} {
      judge lef/supply_$supply 0 "no pin $supply"
      continue
    }
    set layers {}
    set count 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
        incr count
      }
    }
    set layers [lsort -unique $layers]
    judge lef/supply_$supply [expr {[$mterm getSigType] eq $use && $layers eq "TopMetal2" && $count > 0}] \
      "USE [$mterm getSigType], $count shapes on $layers"
  }

  # Obstructions
  set outline [list 0 0 $width $height]
  set obstructed {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $outline} {
      dict set obstructed $layer whole
    } elseif {![dict exists $obstructed $layer]} {
      dict set obstructed $layer part
    }
  }
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set state [expr {[dict exists $obstructed $layer] ? [dict get $obstructed $layer] : "none"}]
    judge lef/obstruction_$layer [expr {$state eq "whole"}] "obstruction over the outline: $state"
  }
  judge lef/open_TopMetal2 [expr {![dict exists $obstructed TopMetal2]}] \
    "TopMetal2 holds only the supply pins: [expr {[dict exists $obstructed TopMetal2] ? "obstructed" : "no obstruction"}]"

  verdict
}

# ======================================================================
# Netlist, SDC and SPEF
# ======================================================================

if {$check eq "netlist"} {
  set mode $::env(MODE)
  set netlist $view_dir/venc.v
  set sdc $view_dir/venc_$mode.sdc
  puts "views check: $netlist with $sdc and the SPEF of each corner"
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $sram_lefs {
    read_lef $lef
  }
  read_liberty $cell_lib_slow
  foreach lib $sram_libs_slow {
    read_liberty $lib
  }
  if {![file readable $netlist] || [catch {read_verilog $netlist; link_design venc} message]} {
    unreadable netlist/read "$netlist: [expr {[info exists message] ? $message : {missing}}]"
  }
  set names [lmap port [get_ports *] {get_full_name $port}]
  set missing [lmap name [dict keys $port_bits] {expr {$name in $names ? [continue] : $name}}]
  set extra [lmap name $names {expr {[dict exists $port_bits $name] ? [continue] : $name}}]
  judge netlist/ports [expr {![llength $missing] && ![llength $extra]}] \
    "[llength $names] ports[expr {[llength $missing] ? ", missing: [lrange $missing 0 9]" : ""}][expr {[llength $extra] ? ", not in the specification: [lrange $extra 0 9]" : ""}]"
  judge netlist/cells [expr {[llength [get_cells *]] > 0}] "[llength [get_cells *]] instances"

  # The SDC must read with every object query matching
  source flow/lib/flow.tcl
  set ::clock_tree_built 1
  if {![file readable $sdc] || [catch {read_constraints $sdc} message]} {
    unreadable sdc/read_$mode "$sdc: [expr {[info exists message] ? $message : {missing}}]"
  }
  judge sdc/clocks_$mode [expr {[llength [all_clocks]] > 0}] \
    "clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"

  foreach corner {slow typ fast} {
    set spef $view_dir/venc_$corner.spef
    if {![file readable $spef] || [catch {read_spef $spef} message]} {
      unreadable spef/read_$corner "$spef: [expr {[info exists message] ? $message : {missing}}]"
    }
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]

    # Drivers of nets with no load (dummy clock loads, unused macro
    # outputs) carry no parasitics and are left out
    set loaded {}
    set loadless 0
    set whole ""
    set partial ""
    set section ""
    foreach line [split $text \n] {
      set name [string trim $line]
      if {$name eq ""} continue
      if {[regexp {^Found (\d+) unannotated drivers} $name -> whole]} {
        set section unannotated
      } elseif {[regexp {^Found (\d+) partially unannotated drivers} $name -> partial]} {
        set section partial
      } elseif {$section eq "unannotated"} {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
          lappend loaded $name
          continue
        }
        set net [$pin net]
        if {$net ne "NULL" && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
                               [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
          lappend loaded $name
        } else {
          incr loadless
        }
      } elseif {$section eq "partial"} {
        lappend loaded $name
      } else {
        unreadable spef/annotation_$corner "unparsed line in the annotation report: $name"
      }
    }
    if {$whole eq "" || $partial eq ""} {
      unreadable spef/annotation_$corner "no annotation summary in the report"
    }
    judge spef/annotation_$corner [expr {![llength $loaded]}] \
      "[llength $loaded] loaded drivers unannotated or partly annotated[expr {[llength $loaded] ? ": [lrange $loaded 0 4]" : ""}], $loadless drivers without load"
  }

  verdict
}

# ======================================================================
# Flat hold at the ports
# ======================================================================

# The block's own hold at every port of the mode, from the netlist, the
# SPEF and the mode's SDC at one corner. Each port is held against its
# clock at the clock port with 0 ns of delay, and without derates, as the
# parent sees the timing model. The Liberty check of the same corner
# compares its own figures with these.
proc hold_slack {port kind clock} {
  set direction [expr {$kind eq "input" ? "-from" : "-to"}]
  set slack ""
  foreach end [find_timing_paths $direction $port -path_delay min -group_path_count 1 -endpoint_path_count 1] {
    set end_clock [get_property $end endpoint_clock]
    if {$end_clock ne "" && [get_name $end_clock] eq $clock} {
      set slack [get_property $end slack]
    }
  }
  return $slack
}

if {$check eq "flat"} {
  set mode $::env(MODE)
  set corner $::env(CORNER)
  set netlist $view_dir/venc.v
  set sdc $view_dir/venc_$mode.sdc
  set spef $view_dir/venc_$corner.spef
  set figures $view_dir/work/venc_flat_${mode}_$corner.txt
  file mkdir [file dirname $figures]
  file delete -force $figures
  puts "views check: $netlist with $sdc and $spef"

  read_liberty $platform_dir/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
  foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_[dict get $sram_corners $corner].lib
  }
  if {![file readable $netlist] || [catch {read_verilog $netlist; link_design venc} message]} {
    unreadable flat/read "$netlist: [expr {[info exists message] ? $message : {missing}}]"
  }
  if {![file readable $spef] || [catch {read_spef $spef} message]} {
    unreadable flat/spef "$spef: [expr {[info exists message] ? $message : {missing}}]"
  }

  # The SDC without its port delays and derates
  if {![file readable $sdc]} {
    unreadable flat/sdc "$sdc: missing"
  }
  set channel [open $sdc]
  set lines [split [read $channel] \n]
  close $channel
  set kept [lsearch -all -inline -not -regexp $lines {^\s*(set_input_delay|set_output_delay|set_timing_derate)\M}]
  set flat_sdc $view_dir/work/venc_flat_$mode.sdc
  set channel [open $flat_sdc w]
  puts $channel [join $kept \n]
  close $channel
  if {[catch {read_sdc $flat_sdc} message]} {
    unreadable flat/sdc "$flat_sdc: $message"
  }

  # Views of one build judged with the settings of another would hold the
  # status ports to the wrong period, so a differing core_clk stops here.
  if {$mode eq "func"} {
    set sdc_period [expr {[get_clocks -quiet core_clk] eq "" ? "none" : [get_property [get_clocks core_clk] period]}]
    if {![string is double -strict $sdc_period] || abs($sdc_period - $core_period) > 0.0005} {
      unreadable flat/core_clk "$sdc sets core_clk to $sdc_period ns, the flow settings to $core_period ns"
    }
  }

  set rows {}
  foreach {group patterns clock period setup kind budget} [dict get $mode_groups $mode] {
    if {$kind eq "input"} {
      set_input_delay -min 0 -clock $clock [get_ports $patterns]
    } else {
      set_output_delay -min 0 -clock $clock [get_ports $patterns]
    }
  }
  foreach {group patterns clock period setup kind budget} [dict get $mode_groups $mode] {
    set missing {}
    foreach port [get_ports $patterns] {
      set name [get_full_name $port]
      set slack [hold_slack $port $kind $clock]
      if {$slack eq ""} {
        lappend missing $name
      } else {
        lappend rows [list $group $name $slack]
      }
    }
    judge flat/$group [expr {![llength $missing]}] \
      "[llength [get_ports $patterns]] ports timed against $clock[expr {[llength $missing] ? ", no hold path at [lrange $missing 0 4]" : ""}]"
  }
  set channel [open $figures w]
  puts $channel [join $rows \n]
  close $channel
  puts "views check: [llength $rows] hold figures in $figures"
  verdict
}

# ======================================================================
# Liberty in a parent netlist
# ======================================================================

set mode   $::env(MODE)
set corner $::env(CORNER)
set kit_lib $platform_dir/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
set library_name venc_${mode}_$corner
set view_lib $view_dir/$library_name.lib
set early_lib $view_dir/${library_name}_early.lib
puts "views check: $view_lib and $early_lib beside [file tail $kit_lib]"

# The late model serves the max paths and the early model the min paths
# of the corner, as a parent reads them
if {$tool eq "openroad"} {
  read_lef $tech_lef
  read_lef $cell_lef
  if {[catch {read_lef $view_dir/venc.lef} message]} {
    unreadable liberty/lef "$view_dir/venc.lef: $message"
  }
}
define_corners $corner
read_liberty -corner $corner $kit_lib
foreach {side lib} [list max $view_lib min $early_lib] {
  if {![file readable $lib] || [catch {read_liberty -corner $corner -$side $lib} message]} {
    unreadable liberty/read "$lib: [expr {[info exists message] ? $message : {missing}}]"
  }
}
foreach name [list $library_name ${library_name}_early] {
  if {[get_lib_cells -quiet $name/venc] eq ""} {
    unreadable liberty/read "library $name holds no cell venc"
  }
}
judge liberty/read 1 "cell venc of $library_name (max) and ${library_name}_early (min)"

# Parent netlist with one instance of the block
set parent $view_dir/work/venc_parent_${mode}_$corner.v
file mkdir [file dirname $parent]
set declarations {}
set connections {}
foreach {name width direction side layer group} $ports {
  set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
  lappend declarations "  $direction $range$name"
  lappend connections "    .$name ($name)"
}
set channel [open $parent w]
puts $channel "module venc_parent (\n[join $declarations ,\n]\n);\n"
puts $channel "  venc u_venc (\n[join $connections ,\n]\n  );\n\nendmodule"
close $channel
read_verilog $parent
if {[catch {link_design venc_parent} message]} {
  unreadable liberty/link "$message"
}

set missing {}
set wrong {}
dict for {name properties} $port_bits {
  set pin [get_pins -quiet u_venc/$name]
  if {$pin eq ""} {
    lappend missing $name
  } elseif {[get_property $pin direction] ne [lindex $properties 0]} {
    lappend wrong "$name [get_property $pin direction]"
  }
}
set extra {}
foreach pin [get_pins u_venc/*] {
  set name [get_property $pin lib_pin_name]
  if {![dict exists $port_bits $name] && ![[sta::Pin_liberty_port $pin] is_pwr_gnd]} {
    lappend extra $name
  }
}
set faults {}
foreach {kind names} [list missing $missing "wrong direction" $wrong "not in the specification" $extra] {
  if {[llength $names]} {
    lappend faults "$kind: [lrange $names 0 9]"
  }
}
judge liberty/ports [expr {![llength $faults]}] \
  "[expr {[dict size $port_bits] - [llength $missing]}] of [dict size $port_bits] ports linked in the parent[expr {[llength $faults] ? ", [join $faults {, }]" : ""}]"

# ======================================================================
# Port timing against the budgets
# ======================================================================

set groups [dict get $mode_groups $mode]

# Clock tree path of each clock pin, as the model states it. The budgets
# count from the mean clock arrival at the registers, which the check
# takes as the mid-point of the earliest and latest arrival.
set channel [open $view_lib]
set text [read $channel]
close $channel
set reference {}
foreach clock [lsort -unique [lmap {group patterns clock period setup kind budget} $groups {set clock}]] {
  set start [string first "pin(\"$clock\")" $text]
  set body ""
  if {$start >= 0} {
    set depth 0
    for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
      set character [string index $text $index]
      if {$character eq "\{"} {
        incr depth
      } elseif {$character eq "\}"} {
        incr depth -1
        if {$depth == 0} break
      }
    }
    set body [string range $text $start $index]
  }
  set tree {}
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)} $side]
    if {[regexp $pattern $body -> value]} {
      dict set tree $side $value
    }
  }
  if {[dict size $tree] != 2} {
    judge liberty/clock_tree_$clock 0 "no min and max clock tree path on pin $clock"
    continue
  }
  set middle [expr {([dict get $tree min] + [dict get $tree max]) / 2}]
  dict set reference $clock $middle
  judge liberty/clock_tree_$clock 1 [format "rising edge %.3f to %.3f ns, reference %.3f ns" \
    [dict get $tree min] [dict get $tree max] $middle]
}

# The arcs are read against a parent clock with no tree of its own, so
# each constraint and clock-to-output counts from the block's clock pin.
foreach {group patterns clock period setup kind budget} $groups {
  if {[get_clocks -quiet $clock] eq ""} {
    create_clock -name $clock -period $period [get_ports $clock]
  }
  if {$kind eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $patterns]
  } else {
    set_output_delay 0 -clock $clock [get_ports $patterns]
    set_load $load_pf [get_ports $patterns]
  }
}
set_propagated_clock [all_clocks]

set rows {}
foreach {group patterns clock period setup kind budget} $groups {
  if {![dict exists $reference $clock]} {
    judge $mode/$corner/$group 0 "no reference arrival for $clock"
    continue
  }
  set middle [dict get $reference $clock]
  foreach side {max min} {
    set worst ""
    set worst_port ""
    set faults {}
    foreach port [get_ports $patterns] {
      set name [get_full_name $port]
      set direction [expr {$kind eq "input" ? "-from" : "-to"}]
      set ends [find_timing_paths $direction $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends] != 1} {
        lappend faults "$name has no arc"
        continue
      }
      set end_clock [get_property $ends endpoint_clock]
      if {$end_clock eq "" || [get_name $end_clock] ne $clock} {
        lappend faults "$name is timed against [expr {$end_clock eq "" ? "no clock" : [get_name $end_clock]}]"
        continue
      }
      set slack [get_property $ends slack]

      # Setup and hold constraints for inputs, clock-to-output for outputs.
      # The max paths take the late model and the min paths the early one.
      if {$kind eq "input"} {
        set arc [expr {$side eq "max" ? $period - $slack : -$slack}]
        set larger 1
      } else {
        set arc [expr {$side eq "max" ? $period - $slack : $slack}]
        set larger [expr {$side eq "max"}]
      }
      if {$worst eq "" || ($larger && $arc > $worst) || (!$larger && $arc < $worst)} {
        set worst $arc
        set worst_port $name
      }
    }
    set check_name [dict get {max setup min hold} $side]
    if {[llength $faults] || $worst eq ""} {
      judge $mode/$corner/$group/$check_name 0 "[lrange $faults 0 4]"
      continue
    }

    # Limit on the arc that the budget leaves, with the reference arrival
    if {$kind eq "input" && $side eq "max"} {
      set limit [expr {$period - $setup - $budget - $middle}]
      set margin [expr {$limit - $worst}]
    } elseif {$kind eq "input"} {
      set limit [expr {$middle - $hold_uncertainty}]
      set margin [expr {$limit - $worst}]
    } elseif {$side eq "max"} {
      set limit [expr {$period - $setup - $budget + $middle}]
      set margin [expr {$limit - $worst}]
    } else {
      set limit [expr {$middle + $hold_uncertainty}]
      set margin [expr {$worst - $limit}]
    }
    set shown_budget [expr {$side eq "max" ? $budget : 0.0}]
    lappend rows [format "%-11s %-9s %-6s %8.3f %8.3f %9.3f %9.3f %9.3f" \
      $group $clock $check_name $worst $middle $shown_budget $limit $margin]
    set arc_name [expr {$kind eq "input" ? "$check_name constraint" : "clock-to-output"}]
    set bound [expr {$kind eq "output" && $side eq "min" ? "at least" : "at most"}]
    judge $mode/$corner/$group/$check_name [expr {$margin >= 0}] \
      [format "%s %.3f ns (%s), %s %.3f ns, margin %.3f ns" $arc_name $worst $worst_port $bound $limit $margin]
  }
}

puts [format "\n%-11s %-9s %-6s %8s %8s %9s %9s %9s" group clock check "arc ns" "ref ns" "budget ns" "limit ns" "margin ns"]
puts [join $rows \n]

# ======================================================================
# Hold through the model against the flat block
# ======================================================================

if {$corner eq "fast"} {
  set tolerance 0.010
  set figures $view_dir/work/venc_flat_${mode}_$corner.txt
  if {![file readable $figures]} {
    unreadable $mode/$corner/flat "$figures: missing, so the flat check of the mode did not run"
  }
  set channel [open $figures]
  set flat {}
  foreach line [split [read $channel] \n] {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} {
      unreadable $mode/$corner/flat "unparsed line in $figures: $line"
    }
    dict set flat [lindex $line 1] [lindex $line 2]
  }
  close $channel

  # As on the flat side, every input is driven by sg13g2_buf_2 and hold
  # has its uncertainty
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
  set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

  set rows {}
  foreach {group patterns clock period setup kind budget} $groups {
    set faults {}
    set widest ""
    set widest_port ""
    set parent_worst ""
    set flat_worst ""
    foreach port [get_ports $patterns] {
      set name [get_full_name $port]
      set slack [hold_slack $port $kind $clock]
      if {![dict exists $flat $name]} {
        lappend faults "$name has no flat figure"
        continue
      }
      if {$slack eq ""} {
        lappend faults "$name has no hold path through the model"
        continue
      }
      set flat_slack [dict get $flat $name]
      set difference [expr {$slack - $flat_slack}]
      if {$widest eq "" || abs($difference) > abs($widest)} {
        set widest $difference
        set widest_port $name
      }
      set parent_worst [expr {$parent_worst eq "" ? $slack : min($parent_worst, $slack)}]
      set flat_worst [expr {$flat_worst eq "" ? $flat_slack : min($flat_worst, $flat_slack)}]
    }
    if {[llength $faults] || $widest eq ""} {
      judge $mode/$corner/$group/flat_hold 0 "[lrange $faults 0 4]"
      continue
    }
    lappend rows [format "%-11s %-6s %5d %10.3f %10.3f %11.3f  %s" \
      $group $kind [llength [get_ports $patterns]] $flat_worst $parent_worst $widest $widest_port]
    judge $mode/$corner/$group/flat_hold [expr {abs($widest) <= $tolerance}] \
      [format "hold through the model %.3f ns, flat %.3f ns, largest difference %+.4f ns (%s), within %.3f ns" \
        $parent_worst $flat_worst $widest $widest_port $tolerance]
  }
  puts [format "\n%-11s %-6s %5s %10s %10s %11s  %s" group kind ports "flat ns" "model ns" "largest ns" port]
  puts [join $rows \n]
}

verdict
