# ----------------------------------------------------------------------
# endpoints_by_unit.tcl   failing setup endpoints by unit and register
# ----------------------------------------------------------------------

source flow/venc/config.tcl
source flow/lib/flow.tcl
source flow/lib/report.tcl

set stage  $::env(STAGE)
set report $::env(REPORT)

# Once the tree is built, its clocks are propagated.
if {[regexp {^[0-9]+} $stage number] && $number >= 7} {
  set ::clock_tree_built 1
}
load_stage $stage
estimate_parasitics -placement

# ======================================================================
# Failing endpoints
# ======================================================================

# Each endpoint is charged to its unit (the first part of its name) and to
# its register group (the name without bit indices or cell suffixes).
proc register_group {name} {
  regsub {/[A-Z_0-9]+$} $name {} name
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  regsub -all {\[[0-9]+\]} $name {} name
  regsub -all {\$[0-9]+} $name {} name
  regsub -all {\\} $name {} name
  return $name
}

set units  [dict create]
set groups [dict create]
set total  0
foreach clock {core_clk mem_clk tx_clk} {
  foreach pin [sta::endpoints] {
    set slack [sta::endpoint_slack $pin $clock max]
    if {$slack > 1e20 || $slack >= 0} continue
    set name [get_full_name $pin]
    set unit [lindex [split $name .] 0]
    if {[string first . $name] < 0} {
      set unit port
    }
    set group [register_group $name]
    incr total
    foreach {table key} [list units "$clock $unit" groups "$clock $group"] {
      if {![dict exists [set $table] $key]} {
        dict set $table $key [list 0 0.0 0.0]
      }
      lassign [dict get [set $table] $key] count worst sum
      dict set $table $key [list [incr count] [expr {min($worst, $slack)}] [expr {$sum + $slack}]]
    }
  }
}

# ======================================================================
# Report
# ======================================================================

set channel [open $report w]
puts $channel "stage $stage, [llength [sta::endpoints]] endpoints, $total failing setup at the slow corner"
puts $channel "\nFailing endpoints by unit"
puts $channel [format "%-9s %-22s %8s %10s %12s" clock unit failing "WNS ns" "TNS ns"]
foreach key [lsort [dict keys $units]] {
  lassign [dict get $units $key] count worst sum
  puts $channel [format "%-9s %-22s %8d %10.3f %12.3f" {*}$key $count $worst $sum]
}

puts $channel "\nFailing endpoints by register group, worst first"
puts $channel [format "%-9s %-56s %8s %10s" clock group failing "WNS ns"]
set rows {}
dict for {key figures} $groups {
  lappend rows [concat $key $figures]
}
foreach row [lsort -real -index 3 $rows] {
  lassign $row clock group count worst
  puts $channel [format "%-9s %-56s %8d %10.3f" $clock $group $count $worst]
}

puts $channel "\nWorst setup paths of core_clk, one per endpoint"
puts $channel [worst_paths core_clk 40]
close $channel

# Full worst paths of the main clock
tee -file $report.paths -quiet {report_checks -path_delay max -path_group core_clk -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3}
puts "endpoints: $report"
