# ----------------------------------------------------------------------
# floorplan.tcl   outline, macros and pins of venc
# ----------------------------------------------------------------------

source flow/venc/config.tcl
source flow/lib/flow.tcl
source flow/lib/report.tcl

load_stage 2_scan
set block [ord::get_db_block]

# ======================================================================
# Netlist clean-up
# ======================================================================

repair_tie_fanout [lindex $tie_low_cell 0]/[lindex $tie_low_cell 1]
repair_tie_fanout [lindex $tie_high_cell 0]/[lindex $tie_high_cell 1]

# ABC adds about one buffer per logic cell. Remove them before sizing the
# core, and let placement buffer what needs it.
remove_buffers

# ======================================================================
# Outline
# ======================================================================

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set row_height 3.78
set site_width 0.48
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [expr {round(sqrt($core_area / $core_aspect) / $row_height) * $row_height}]
set core_width [expr {round($core_height * $core_aspect / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]] \
  -site $site_name

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ======================================================================
# Macros
# ======================================================================

proc macros_of {master {pattern .}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Macros stand on the site grid, which keeps them inside the core where
# they are flush with its edges.
proc on_sites {x direction} {
  return [expr {[tcl::mathfunc::$direction [expr {$x / $::site_width}]] * $::site_width}]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / 1e3}] [expr {[$master getHeight] / 1e3}]]
}

set input_fifo [macros_of $input_fifo_macro]
set output_fifo [macros_of $output_fifo_macro]
set bank0 [macros_of $slice_macro $slice_bank0_match]
set bank1 [macros_of $slice_macro $slice_bank1_match]
if {[llength $input_fifo] != 1 || [llength $output_fifo] != 1 || [llength $bank0] != 2 || [llength $bank1] != 2} {
  error "floorplan: expected one input FIFO, one output FIFO and two slice macros per bank"
}

set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$core_margin_x + $core_width}]
set core_top [expr {$core_margin_y + $core_height}]
lassign [macro_size $input_fifo] input_width input_height
lassign [macro_size $output_fifo] output_width output_height
lassign [macro_size [lindex $bank0 0]] slice_width slice_height

# North row, pins facing south: input FIFO and bank 0, with the gap over
# the rate controller between the two slice macros.
set north_y [expr {$core_top - max($input_height, $slice_height)}]
set north0_x [on_sites [expr {$core_left + $input_width + $macro_spacing}] ceil]
set north1_x [on_sites [expr {$core_right - $slice_width}] floor]
place_macro -macro_name [$input_fifo getName] -orientation R0 -exact \
  -location [list $core_left [expr {$core_top - $input_height}]]
place_macro -macro_name [[lindex $bank0 0] getName] -orientation R0 -exact \
  -location [list $north0_x [expr {$core_top - $slice_height}]]
place_macro -macro_name [[lindex $bank0 1] getName] -orientation R0 -exact \
  -location [list $north1_x [expr {$core_top - $slice_height}]]
set north_gap [list [expr {$north0_x + $slice_width}] $north1_x]

# South row, mirrored so that the pins face north: bank 1 from the scan
# corner eastwards and the output FIFO at the east edge. The core_clk gap
# between them takes the spare width, so that it reaches towards the middle
# of the core.
set output_x [on_sites [expr {$core_right - $output_width}] floor]
set south0_x [on_sites [expr {$core_left + $scan_corner_width + $macro_halo}] ceil]
set south1_x [on_sites [expr {$south0_x + $slice_width + $macro_spacing}] ceil]
set south_gap_span [list [expr {$south1_x + $slice_width}] $output_x]
if {[lindex $south_gap_span 1] - [lindex $south_gap_span 0] < $south_gap_min} {
  error "floorplan: core too narrow for the south row"
}
place_macro -macro_name [$output_fifo getName] -orientation MX -exact -location [list $output_x $core_bottom]
place_macro -macro_name [[lindex $bank1 0] getName] -orientation MX -exact -location [list $south0_x $core_bottom]
place_macro -macro_name [[lindex $bank1 1] getName] -orientation MX -exact -location [list $south1_x $core_bottom]

foreach inst [concat $input_fifo $output_fifo $bank0 $bank1] {
  $inst setPlacementStatus FIRM
}

# Rows stop a halo short of every macro, which also keeps cells out of
# the 40 um channels between macros.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ======================================================================
# Pins
# ======================================================================

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

set input_fifo_bottom [expr {$core_top - $input_height - $macro_halo}]
set output_fifo_top [expr {$core_bottom + $output_height + $macro_halo}]

set_io_pin_constraint -pin_names [port_names {in_* mem_clk mem_rst_n}] \
  -region left:[expr {$input_fifo_bottom - $pin_group_length}]-$input_fifo_bottom
set_io_pin_constraint -pin_names [port_names {out_* tx_clk tx_rst_n}] \
  -region right:$output_fifo_top-[expr {$output_fifo_top + $pin_group_length}]
set_io_pin_constraint -pin_names [port_names {stat_*}] \
  -region top:[expr {[lindex $north_gap 0] + $macro_halo}]-[expr {[lindex $north_gap 1] - $macro_halo}]
# core_clk and its reset enter at the part of the gap nearest the middle
# of the core, where the clock tree starts. scan_clk enters beside them,
# because in shift mode it drives the core_clk tree through the same
# multiplexer, and the mem_clk and tx_clk trees from there.
set core_middle [expr {($core_left + $core_right) / 2}]
set window_low [expr {[lindex $south_gap_span 0] + $macro_halo}]
set window_high [expr {[lindex $south_gap_span 1] - $macro_halo - $clock_pin_window}]
set window [expr {min(max($core_middle - $clock_pin_window / 2, $window_low), $window_high)}]
set_io_pin_constraint -pin_names [port_names {core_clk core_rst_n scan_clk}] \
  -region bottom:$window-[expr {$window + $clock_pin_window}]
set_io_pin_constraint -pin_names [port_names {scan_en scan_mode scan_in* scan_out*}] \
  -region bottom:0-[expr {$south0_x - $macro_halo}]

place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver

# ======================================================================
# Checks and reports
# ======================================================================

check_macros
report_stage 3_floorplan
save_stage 3_floorplan
