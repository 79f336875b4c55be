# ----------------------------------------------------------------------
# views.tcl   hand-off views of venc, one mode and corner
# ----------------------------------------------------------------------

source flow/venc/config.tcl
source flow/lib/flow.tcl

set mode     $::env(MODE)
set corner   $::env(CORNER)
set view_dir $build_dir/views
set work_dir $view_dir/work
file mkdir $work_dir

# ======================================================================
# Libraries
# ======================================================================

# A timing view is written with one corner loaded, because with several
# corners loaded the fast model takes the slow clock-to-output and hides
# hold misses at the parent. Only the mode's SDC session loads all three.
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set supply_voltage {slow 1.08 typ 1.20 fast 1.32}
if {$corner eq "all"} {
  set corners [dict keys $cell_corners]
  define_corners {*}$corners
} else {
  set corners [list $corner]
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
foreach name $corners {
  set corner_option [expr {$corner eq "all" ? [list -corner $name] : {}}]
  read_liberty {*}$corner_option $platform_dir/lib/sg13g2_stdcell_[dict get $cell_corners $name].lib
  foreach master $sram_masters {
    read_liberty {*}$corner_option $sram_dir/lib/${master}_[dict get $sram_corners $name].lib
  }
}

# The flow's RC settings leave the database's cut resistances at a tenth
# of the technology LEF's. Extraction takes the LEF's values, as sign-off
# does, so they are kept here before the database replaces them.
set cut_resistance {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
    dict set cut_resistance [$layer getName] [$layer getResistance]
  }
}

read_db $build_dir/final.odb
set ::clock_tree_built 1

# ======================================================================
# Parasitics
# ======================================================================

# The kit's rule file holds one model (DensityModel 0), so each corner
# extracts the nominal model. Its min and max Magic rule sets differ from
# nominal in capacitance only, by 10 to 15%, so the slow and fast SPEFs
# scale the nominal capacitances by 1.12 and 0.88, as sign-off does.
set capacitance_scale {slow 1.12 typ 1.00 fast 0.88}

if {$mode eq "func" && $corner ne "all"} {
  dict for {name ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $name] setResistance $ohms
  }
  file delete -force $view_dir/venc_$corner.spef
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  set scale [dict get $capacitance_scale $corner]
  adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
  write_spef $view_dir/venc_$corner.spef
}

# The SDC places each port budget by the mean clock arrival, so the
# parasitics are read first.
foreach name $corners {
  set corner_option [expr {$corner eq "all" ? [list -corner $name] : {}}]
  read_spef {*}$corner_option $view_dir/venc_$name.spef
}

# ======================================================================
# Constraints of the mode
# ======================================================================

set mode_constraints $mode_sdc($mode)

# The SDC session writes the mode's constraints as the timer holds them,
# with every port budget on the register nearest the mean clock arrival
# at all three corners, so that they read without the sign-off helper.
if {$corner eq "all"} {
  read_constraints $mode_constraints
  write_sdc -no_timestamp $view_dir/venc_$mode.sdc
  puts "views: $view_dir/venc_$mode.sdc"
  exit
}

# write_timing_model adds the delay of an input's driving cell to every
# arc that starts at that input, the clock ports' included. The model is
# therefore written from a copy of the SDC without set_driving_cell. The
# derates and port delays go too, because the clock-to-output tables are
# measured below in the same session and must be nominal and start at a
# register. The timer leaves both out of its own arcs anyway.
set channel [open $mode_constraints]
set lines [split [read $channel] \n]
close $channel
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
if {[llength $kept] == [llength $lines]} {
  error "$mode_constraints sets no driving cell, so the model SDC cannot be derived"
}
set kept [lsearch -all -inline -not -regexp $kept {^\s*(set_timing_derate|set_input_delay|set_output_delay)\M}]
set model_sdc $work_dir/venc_${mode}_model.sdc
set channel [open $model_sdc w]
puts -nonewline $channel [join $kept \n]
close $channel
read_constraints $model_sdc

# ======================================================================
# Timing model
# ======================================================================

set library_name venc_${mode}_$corner
set model_lib $work_dir/$library_name.lib
write_timing_model -library_name $library_name -cell_name venc $model_lib

# The timer writes the supply ports as signal inputs. They become pg_pin
# groups on the corner's voltage, so that a parent neither times nor
# drives them.
set channel [open $model_lib]
set text [read $channel]
close $channel
set voltage [dict get $supply_voltage $corner]
set supplies {VDD primary_power VSS primary_ground}
dict for {supply type} $supplies {
  set signal_pin [format {\n\s*pin\("%s"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}} $supply]
  set pg_pin [format "\n    pg_pin(\"%s\") {\n      voltage_name : %s;\n      pg_type : %s;\n    }" $supply $supply $type]
  if {![regsub $signal_pin $text $pg_pin text]} {
    error "$model_lib has no signal pin $supply to turn into a pg_pin"
  }
}
set voltage_maps "\n  voltage_map(VDD, $voltage);\n  voltage_map(VSS, 0.0);\n"
if {![regsub {\n(\s*nom_voltage\s*:[^\n]*\n)} $text "\n\\1$voltage_maps" text]} {
  error "$model_lib has no nom_voltage line to place the voltage maps after"
}

# ======================================================================
# Earliest and latest clock-to-output
# ======================================================================

# The timer gives each output one clock-to-output table, from the latest
# path, and a parent reads it at about 22 fF more load than the flat
# block sees (37 ps on out_data at the fast corner). Both tables of every
# output are therefore measured here. At each load of the table, the port
# carries that load less the pin capacitance that the model gives the
# output, and the earliest and latest arrivals at the port fill the early
# and the late model.
if {![regexp {\n\s*time_unit\s*:\s*"1ns";} $text]} {
  error "$model_lib is not in ns, so the measured tables cannot be written"
}
set outputs {}
set pin ""
set direction ""
foreach line [split $text \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set direction ""
  } elseif {[regexp {^\s*direction : (\w+);} $line -> direction]} {
  } elseif {$direction eq "output" && [regexp {^\s*capacitance : ([0-9.eE+-]+);} $line -> capacitance]} {
    dict set outputs $pin capacitance $capacitance
  } elseif {$direction eq "output" && [regexp {^\s*index_1\("([^"]+)"\)} $line -> axis]} {
    dict set outputs $pin axis [lmap value [split $axis ,] {string trim $value}]
  }
}
set outputs [dict filter $outputs script {pin data} {dict exists $data axis}]
if {![dict size $outputs]} {
  error "$model_lib has no output pin with a table"
}
set points [lsort -unique [lmap {pin data} $outputs {llength [dict get $data axis]}]]
if {[llength $points] != 1} {
  error "$model_lib has output tables of [join $points { and }] loads"
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict lappend clock_ports [get_name $clock] [get_full_name $source]
  }
}

# arrivals: {port clock_pin edge transition side} -> one figure per load
set arrivals {}
for {set point 0} {$point < $points} {incr point} {
  dict for {port data} $outputs {
    set load [expr {[lindex [dict get $data axis] $point] - [dict get $data capacitance]}]
    set_load -pin_load [expr {max(0.0, $load)}] [get_ports $port]
  }
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  dict for {port data} $outputs {
    set vertex [lindex [[sta::find_pin $port] vertices] 0]
    set found {}
    foreach transition {rise fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock mark]} continue
          set edge [expr {$mark eq "^" ? "rise" : "fall"}]
          set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e9}]
          foreach clock_pin [dict get $clock_ports $clock] {
            set key [list $port $clock_pin $edge $transition $side]
            if {[dict exists $found $key]} {
              set time [tcl::mathfunc::$side $time [dict get $found $key]]
            }
            dict set found $key $time
          }
        }
        $paths finish
      }
    }
    dict for {key time} $found {
      dict lappend arrivals $key $time
    }
  }
}

# Every clock-to-output table of the model takes the measured figures
proc measured_tables {text side arrivals} {
  set lines {}
  set replaced 0
  set pin ""
  set related ""
  set type ""
  set table ""
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
    } elseif {$type in {rising_edge falling_edge} && $table in {cell_rise cell_fall}
              && [regexp {^(\s*)values\(} $line -> indent]} {
      set edge [expr {$type eq "rising_edge" ? "rise" : "fall"}]
      set transition [expr {$table eq "cell_rise" ? "rise" : "fall"}]
      set key [list $pin $related $edge $transition $side]
      if {![dict exists $arrivals $key]} {
        error "no $side arrival at $pin from the $edge edge of $related ($transition)"
      }
      set line "${indent}values(\"[join [lmap time [dict get $arrivals $key] {format %.5f $time}] ,]\");"
      set table ""
      incr replaced
    }
    lappend lines $line
  }
  if {!$replaced} {
    error "no clock-to-output table to replace"
  }
  return [join $lines \n]
}

set late_text [measured_tables $text max $arrivals]
set early_text [measured_tables $text min $arrivals]
set early_name ${library_name}_early
if {![regsub "library \\($library_name\\)" $early_text "library ($early_name)" early_text]} {
  error "$model_lib has no library group $library_name"
}

set spread {}
dict for {key times} $arrivals {
  lassign $key port clock_pin edge transition side
  if {$side ne "max"} continue
  set early [dict get $arrivals [lreplace $key end end min]]
  lappend spread [list [tcl::mathfunc::max {*}[lmap late $times first $early {expr {$late - $first}}]] $port]
}
lassign [lindex [lsort -real -index 0 -decreasing $spread] 0] widest widest_port
puts [format "views: %d outputs, widest spread between earliest and latest %.3f ns (%s)" \
  [dict size $outputs] $widest $widest_port]

foreach {name content} [list $library_name $late_text $early_name $early_text] {
  set channel [open $view_dir/$name.lib w]
  puts -nonewline $channel $content
  close $channel
  puts "views: $view_dir/$name.lib"
}

# ======================================================================
# Corner-free views
# ======================================================================

# The abstract, netlist and layout do not depend on the corner or mode,
# so the first session writes them.
if {$mode ne "func" || $corner ne "slow"} {
  exit
}

# Every layer that the block uses is obstructed over the whole die except
# TopMetal2, which holds only the supply pins. The parent grid must reach
# those pins on TopMetal2, because TopMetal1 is obstructed.
set raw_lef $work_dir/venc_abstract.lef
write_abstract_lef -bloat_occupied_layers $raw_lef
set channel [open $raw_lef]
set lines [split [read $channel] \n]
close $channel
set kept {}
set in_obstruction 0
set skip 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  }
  if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set skip [expr {$layer eq "TopMetal2"}]
  }
  if {!($in_obstruction && $skip)} {
    lappend kept $line
  }
}
set channel [open $view_dir/venc.lef w]
puts -nonewline $channel [join $kept \n]
close $channel

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
write_verilog -remove_cells $fill_cells $view_dir/venc.v
file copy -force $build_dir/final.gds $view_dir/venc.gds
puts "views: $view_dir/venc.lef $view_dir/venc.v $view_dir/venc.gds"
