# ----------------------------------------------------------------------
# report.tcl   stage reports of the block flow
# ----------------------------------------------------------------------

# ======================================================================
# Timing per clock
# ======================================================================

# Worst and total negative setup slack of each clock's endpoints, in ns
proc clock_setup_slack {clocks} {
  set result {}
  foreach clock $clocks {
    dict set result $clock [list worst 1e30 total 0.0 failing 0]
  }
  foreach pin [sta::endpoints] {
    foreach clock $clocks {
      set slack [sta::endpoint_slack $pin $clock max]
      if {$slack > 1e20} continue
      dict with result $clock {
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
          set total [expr {$total + $slack}]
          incr failing
        }
      }
    }
  }
  return $result
}

proc write_slack_table {channel title clocks} {
  puts $channel "\n$title"
  puts $channel [format "%-10s %10s %12s %10s" clock "WNS ns" "TNS ns" failing]
  dict for {clock figures} [clock_setup_slack $clocks] {
    dict with figures {
      if {$worst > 1e20} {
        set worst 0.0
      }
      puts $channel [format "%-10s %10.3f %12.3f %10d" $clock $worst $total $failing]
    }
  }
}

# Start, end and slack of a clock's worst setup paths, one per endpoint
proc worst_paths {clock count} {
  set lines [list [format "%-8s  %-60s  %s" "slack ns" startpoint endpoint]]
  set paths [find_timing_paths -path_delay max -path_group $clock \
    -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    lappend lines [format "%8.3f  %-60s  %s" [get_property $path slack] $start $end]
  }
  return [join $lines \n]
}

# ======================================================================
# Congestion estimate
# ======================================================================

proc estimate_congestion {file} {
  foreach {layer adjustment} $::route_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set_routing_layers -signal $::route_layer_min-$::route_layer_max
  tee -file $file -quiet {global_route -allow_congestion -congestion_iterations 20 -verbose}
}

# ======================================================================
# Stage report
# ======================================================================

proc report_stage {stage {congestion 0}} {
  file mkdir $::report_dir
  set file $::report_dir/$stage.txt
  set clocks {core_clk mem_clk tx_clk}

  estimate_parasitics -placement
  tee -file $file -quiet {report_design_area}

  set channel [open $file a]
  write_slack_table $channel "Setup slack per clock (slow corner, func mode, 5% derates)" $clocks
  puts $channel "\nWorst core_clk setup paths"
  puts $channel [worst_paths core_clk 10]
  puts $channel ""
  close $channel

  foreach clock $clocks {
    report_checks -path_delay max -path_group $clock -format full_clock_expanded \
      -fields {fanout capacitance slew} -digits 3 >> $file
  }

  if {$congestion} {
    estimate_congestion $::report_dir/${stage}_congestion.txt
    estimate_parasitics -global_routing
    set channel [open $file a]
    write_slack_table $channel "Setup slack per clock after the global route estimate" $clocks
    close $channel
  }
  puts "report: $file"
}
