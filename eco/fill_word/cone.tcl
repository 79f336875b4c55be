# ----------------------------------------------------------------------
# cone.tcl   changed cone of the fill word and its spare-cell patch
# ----------------------------------------------------------------------

yosys -import
source flow/venc/config.tcl
source flow/venc/spares.tcl

set base_netlist     $::env(BASE_SYNTH)
set changed_netlist  $::env(CHANGED_SYNTH)
set out_dir          $::env(CONE_DIR)
set report_file      $out_dir/cone.txt
file mkdir $out_dir
set report [open $report_file w]
fconfigure $report -buffering line

# Runs one command and returns what it printed
proc captured {args} {
  set file $::out_dir/captured.txt
  tee -q -o $file {*}$args
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc selected {args} {
  set names {}
  foreach line [split [captured select -list {*}$args] \n] {
    if {$line ne ""} {
      lappend names [lindex [split $line /] end]
    }
  }
  return $names
}

# Escapes a name for a selection pattern
proc pattern {name} {
  return [string map {\[ \\\[ \] \\\] * \\* ? \\?} $name]
}

# Escaped Verilog identifier
proc identifier {name} {
  return "\\$name "
}

# Runs a SAT proof and returns 1 if it holds, 0 on a counterexample
proc proven {args} {
  set text [captured sat {*}$args]
  if {[string match "*SAT proof finished - no model found: SUCCESS!*" $text]} {
    return 1
  }
  if {[string match "*SAT proof finished - model found: FAIL!*" $text]} {
    return 0
  }
  error "cone: undecided SAT proof: sat $args"
}

proc abc_run {script} {
  set text [exec yosys-abc -c $script 2>@1]
  if {[string match "*rror*" $text]} {
    error "cone: ABC failed:\n$text"
  }
  return $text
}

# ======================================================================
# Cell functions
# ======================================================================

# A clock gate enters the comparison as an AND of clock and enable, so
# that a changed enable shows as a changed clock pin of its registers.
set gate_model $out_dir/clock_gate.v
set channel [open $gate_model w]
puts $channel "module $clock_gate_cell (input CLK, input GATE, input SCE, output GCLK);"
puts $channel "  assign GCLK = CLK & (GATE | SCE);"
puts $channel "endmodule"
close $channel

read_liberty -ignore_miss_func $cell_lib_slow
read_verilog $gate_model
foreach lib $sram_libs_slow {
  read_liberty -lib $lib
}

# ======================================================================
# Both netlists cut at registers and macros
# ======================================================================

read_verilog $base_netlist
yosys rename $design_name base
read_verilog $changed_netlist
yosys rename $design_name changed
hierarchy -check

set sequential [lsort -unique [lmap line [split [captured select -list sg13g2_*/t:\$_*FF*_ sg13g2_*/t:\$_DLATCH*_] \n] {
  lindex [split $line /] 0
}]]
set sequential [lsearch -all -inline -not -exact $sequential ""]
set cut_types [concat $sequential $sram_masters]
puts $report "Cut cell types: [join $cut_types {, }]"

# Each register and macro becomes a pair of ports per pin, named
# instance.pin, so that both netlists meet at the names that survive
# synthesis and layout.
foreach module {base changed} {
  expose -evert {*}[lmap type $cut_types {string cat $module/t:$type}]
}
flatten base changed
opt_clean base changed

# ======================================================================
# Points whose function differs
# ======================================================================

design -push-copy
miter -equiv -flatten -make_outcmp base changed miter
hierarchy -top miter
delete miter/t:\$scopeinfo
techmap
opt_clean
write_blif $out_dir/miter.blif
design -pop

# Every comparison that SAT sweeping does not reduce to a constant is a
# candidate, and is settled on its own cone below.
abc_run "read_blif $out_dir/miter.blif; strash; fraig; write_blif $out_dir/miter_swept.blif"
set candidates {}
set channel [open $out_dir/miter_swept.blif]
set text [string map [list "\\\n" ""] [read $channel]]
close $channel
set lines [split $text \n]
set outputs {}
set constant {}
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[string match ".outputs *" $line]} {
    set outputs [lrange $line 1 end]
  }
  if {[string match ".names *" $line] && [llength $line] == 2 && [lindex $lines $index+1] eq " 1"} {
    lappend constant [lindex $line 1]
  }
}
set compared 0
foreach output $outputs {
  if {![string match cmp_* $output]} continue
  incr compared
  if {$output ni $constant} {
    lappend candidates [string range $output 4 end]
  }
}
if {$compared == 0} {
  error "cone: the miter has no compared points"
}
puts $report "Compared points: $compared, left by SAT sweeping: [llength $candidates]"

# ======================================================================
# Cone of each candidate
# ======================================================================

proc extract_cone {point} {
  foreach {module cone} {base cone_base changed cone_changed} {
    copy $module $cone
    delete -output $cone/o:* $cone/w:[pattern $point] %d
  }
  miter -equiv -flatten -make_outputs cone_base cone_changed cone
  delete cone_base cone_changed
  delete -input cone/i:* cone/o:* %ci* %d
  opt_clean -purge cone
}

set changed_points {}
foreach point $candidates {
  extract_cone $point
  if {![proven -prove trigger 0 cone]} {
    lappend changed_points $point
  }
  delete cone
}
if {[llength $changed_points] == 0} {
  error "cone: the two netlists are equivalent at every point"
}
puts $report "Points whose function differs:"
foreach point $changed_points {
  puts $report "  $point"
}

# ======================================================================
# Patch of each changed point
# ======================================================================

set spare_masters [lsort -unique [dict values $spare_logic]]
set dont_use {}
set channel [open $cell_lib_slow]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell] && $cell ni $spare_masters} {
    lappend dont_use -dont_use $cell
  }
}
close $channel

set patches {}
set index 0
foreach point $changed_points {
  extract_cone $point
  set inputs [lmap name [selected cone/i:*] {string range $name 3 end}]
  set old_output [identifier gold_$point]
  set new_output [identifier gate_$point]
  set width [llength $inputs]
  set connections [join [lmap name $inputs position [lsearch -all $inputs *] {
    string cat "    .[identifier in_$name](x\[$position\])"
  }] ",\n"]

  # Two copies of the cone, the second reading the first's inputs where
  # keep is set and its own elsewhere. The new value is a function of the
  # old value and the kept inputs if no pair of inputs agrees on both and
  # differs in the new value.
  set channel [open $out_dir/dependency_$index.v w]
  puts $channel "module dependency (input \[[expr {$width - 1}]:0\] a, input \[[expr {$width - 1}]:0\] b,"
  puts $channel "                   input \[[expr {$width - 1}]:0\] keep, output bad);"
  puts $channel "  wire \[[expr {$width - 1}]:0\] c = (a & keep) | (b & ~keep);"
  puts $channel "  wire old_a, new_a, old_b, new_b;"
  foreach {copy source suffix} {copy_a a _a copy_b c _b} {
    puts $channel "  cone $copy ("
    puts $channel "[string map [list x\[ $source\[] $connections],"
    puts $channel "    .${old_output}(old$suffix), .${new_output}(new$suffix));"
  }
  puts $channel "  assign bad = old_a == old_b && new_a != new_b;"
  puts $channel "endmodule"
  close $channel
  read_verilog $out_dir/dependency_$index.v
  flatten dependency

  # Inputs leave the support one at a time, as long as the new value
  # stays a function of the old value and the inputs kept.
  set keep [lrepeat $width 1]
  if {![proven -set keep "${width}'b[join [lreverse $keep] {}]" -prove bad 0 dependency]} {
    error "cone: $point is not a function of its own inputs"
  }
  for {set position 0} {$position < $width} {incr position} {
    set trial [lreplace $keep $position $position 0]
    if {[proven -set keep "${width}'b[join [lreverse $trial] {}]" -prove bad 0 dependency]} {
      set keep $trial
    }
  }
  set support {}
  foreach name $inputs flag $keep {
    if {$flag} {
      lappend support $name
    }
  }
  delete dependency

  # The new value as a function of the old one and the support: the
  # other inputs are quantified out of (old == o) && new.
  set channel [open $out_dir/relation_$index.v w]
  puts $channel "module relation (input \[[expr {$width - 1}]:0\] x, input o, output h);"
  puts $channel "  wire old, new;"
  puts $channel "  cone copy ("
  puts $channel "$connections,"
  puts $channel "    .${old_output}(old), .${new_output}(new));"
  puts $channel "  assign h = old == o && new;"
  puts $channel "endmodule"
  close $channel
  read_verilog $out_dir/relation_$index.v
  flatten relation
  techmap relation
  opt_clean relation
  design -push-copy
  delete * relation %d
  write_blif $out_dir/relation_$index.blif
  design -pop
  delete relation

  set channel [open $out_dir/relation_$index.blif]
  set pis {}
  foreach line [split [string map [list "\\\n" ""] [read $channel]] \n] {
    if {[string match ".inputs *" $line]} {
      set pis [concat $pis [lrange $line 1 end]]
    }
  }
  close $channel
  set script "read_blif $out_dir/relation_$index.blif; strash"
  foreach name $inputs flag $keep position [lsearch -all $inputs *] {
    if {!$flag} {
      append script "; qvar -I [lsearch -exact $pis x\[$position\]]; strash"
    }
  }
  append script "; fraig; dc2; write_blif $out_dir/function_$index.blif"
  abc_run $script

  # Patch module with one port per support signal
  read_blif -wideports $out_dir/function_$index.blif
  set channel [open $out_dir/patch_$index.v w]
  puts $channel "module patch_$index ([join [lmap name $support {string cat "input [identifier $name]"}] {, }],"
  puts $channel "                input old, output new);"
  set bits [lmap name $inputs flag $keep {expr {$flag ? [identifier $name] : "1'b0"}}]
  puts $channel "  relation quantified (.x({[join [lreverse $bits] {, }]}), .o(old), .h(new));"
  puts $channel "endmodule"
  close $channel
  read_verilog $out_dir/patch_$index.v
  flatten patch_$index
  delete relation
  techmap patch_$index
  opt -full patch_$index
  abc -liberty $cell_lib_slow {*}$dont_use patch_$index
  opt_clean -purge patch_$index

  set cells [selected patch_$index/c:*]
  set types {}
  set counts [captured stat patch_$index]
  foreach line [split $counts \n] {
    if {[regexp {^\s+(\d+)\s+(\S+)$} $line -> count type] && [string match sg13g2_* $type]} {
      if {$type ni $spare_masters} {
        error "cone: the patch of $point uses $type, which no spare cluster holds"
      }
      dict set types $type $count
    }
  }
  if {[dict size $types] == 0 && [llength $cells]} {
    error "cone: no cell count of the patch of $point"
  }

  # ====================================================================
  # Proof
  # ====================================================================

  # The patch, fed with the base's old value and its support, must give
  # the changed netlist's new value for every input of the cone.
  set channel [open $out_dir/proof_$index.v w]
  puts $channel "module proof (input \[[expr {$width - 1}]:0\] x, output ok);"
  puts $channel "  wire old, new, patched;"
  puts $channel "  cone copy ("
  puts $channel "$connections,"
  puts $channel "    .${old_output}(old), .${new_output}(new));"
  puts $channel "  patch_$index change ("
  foreach name $inputs position [lsearch -all $inputs *] flag $keep {
    if {$flag} {
      puts $channel "    .[identifier $name](x\[$position\]),"
    }
  }
  puts $channel "    .old(old), .new(patched));"
  puts $channel "  assign ok = patched == new;"
  puts $channel "endmodule"
  close $channel
  design -push-copy
  read_verilog $out_dir/proof_$index.v
  flatten proof
  opt_clean proof
  set held [proven -prove ok 1 proof]
  design -pop
  if {!$held} {
    error "cone: base netlist and patch differ from the changed netlist at $point"
  }

  select patch_$index
  write_json -selected $out_dir/patch_$index.json
  select -clear
  delete cone patch_$index
  lappend patches [list $point $index $support $types]
  incr index
}

# ======================================================================
# Report
# ======================================================================

foreach patch $patches {
  lassign $patch point index support types
  puts $report "\nPatch $index of $point, proven against the changed netlist"
  puts $report "Support (besides the old value of the point):"
  foreach name $support {
    puts $report "  $name"
  }
  puts $report "Cells:"
  dict for {type count} $types {
    puts $report [format "  %-18s %3d" $type $count]
  }
}
close $report

set channel [open $out_dir/patches.tcl w]
puts $channel "set cone_patches [list [lmap patch $patches {lrange $patch 0 1}]]"
close $channel
