# ----------------------------------------------------------------------
# clock_rc_fit.tcl   placement estimate of clock wires against extraction
# ----------------------------------------------------------------------

# Compares the clock arrival at every core_clk sink of a routed database,
# with extracted parasitics, against the placement estimate of the same
# database for each clock wire resistance and capacitance per micron
# given, at the slow corner. The flow builds and trims the clock trees on
# the placement estimate, so the pair with the smallest mean error and
# spread is the one that the tree stages use (config.tcl, clock_wire_rc).
#
# Inputs from the environment:
#   DATABASE  routed database
#   SPEF      its extracted parasitics at the slow corner
#   SDC       functional constraints
#   PAIRS     resistance (kohm/um) and capacitance (pF/um), in pairs
#   REPORT    output file (optional)

set lines {}
proc say {text} {
  lappend ::lines $text
  puts $text
}

proc give_up {message} {
  say "CLOCK RC FIT ERROR: $message"
  exit 2
}

foreach name {DATABASE SPEF SDC PAIRS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
foreach name {DATABASE SPEF SDC} {
  if {![file readable $::env($name)]} {
    give_up "$name $::env($name) cannot be read"
  }
}
set pairs $::env(PAIRS)
if {[llength $pairs] == 0 || [llength $pairs] % 2} {
  give_up "PAIRS must hold resistance and capacitance in pairs"
}

set lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_db $::env(DATABASE)
read_liberty $lib_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $masters} {
    lappend masters [$master getName]
    read_liberty $lib_dir/sg13g2_sram/lib/[$master getName]_slow_1p08V_125C.lib
  }
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

set pins {}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 1 && [get_name $clocks] eq "core_clk"} {
    lappend pins $pin
  }
}
if {![llength $pins]} {
  give_up "no core_clk sinks"
}
set extracted [lmap pin $pins {get_property $pin arrival_max_rise}]
foreach time $extracted {
  if {![string is double -strict $time] || abs($time) > 1e6} {
    give_up "a core_clk sink has no arrival"
  }
}

say "Clock wire estimate against extraction, core_clk, slow corner"
say "database  $::env(DATABASE)"
say "spef      $::env(SPEF)"
say [format "extracted: %d sinks, %.3f to %.3f ns" [llength $pins] \
  [tcl::mathfunc::min {*}$extracted] [tcl::mathfunc::max {*}$extracted]]
say ""
say [format "%-12s %-12s %9s %9s %9s %9s %9s" "ohm/um" "fF/um" "min ns" "max ns" "mean err" "from" "to"]

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
foreach {resistance capacitance} $pairs {
  set_wire_rc -clock -resistance $resistance -capacitance $capacitance
  estimate_parasitics -placement
  set estimated [lmap pin $pins {get_property $pin arrival_max_rise}]
  set errors [lmap a $extracted b $estimated {expr {$b - $a}}]
  say [format "%-12.3f %-12.4f %9.3f %9.3f %+9.3f %+9.3f %+9.3f" \
    [expr {$resistance * 1000}] [expr {$capacitance * 1000}] \
    [tcl::mathfunc::min {*}$estimated] [tcl::mathfunc::max {*}$estimated] \
    [expr {[tcl::mathop::+ {*}$errors] / [llength $errors]}] \
    [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors]]
}

if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
  file mkdir [file dirname $::env(REPORT)]
  set channel [open $::env(REPORT) w]
  puts $channel [join $lines \n]
  close $channel
}
