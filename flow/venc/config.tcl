# ----------------------------------------------------------------------
# config.tcl   venc flow settings by stage
# ----------------------------------------------------------------------

# ======================================================================
# Block
# ======================================================================

set design_name        venc
set build_dir          build/venc
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir        $::env(BUILD_DIR)
}
set report_dir         $build_dir/reports
set thread_count       8

# Constraints of each mode
set mode_sdc(func)     constraints/venc_func.sdc
set mode_sdc(shift)    constraints/venc_shift.sdc
set mode_sdc(capture)  constraints/venc_capture.sdc

# ======================================================================
# Kit
# ======================================================================

set platform_dir       $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir           $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef           $platform_dir/lef/sg13g2_tech.lef
set cell_lef           $platform_dir/lef/sg13g2_stdcell.lef
set cell_lib_slow      $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib

set input_fifo_macro   RM_IHPSG13_2P_256x32_c2_bm_bist
set slice_macro        RM_IHPSG13_1P_512x32_c2_bm_bist
set output_fifo_macro  RM_IHPSG13_2P_512x32_c2_bm_bist
set sram_masters       [list $input_fifo_macro $slice_macro $output_fifo_macro]
set sram_lefs          [lmap name $sram_masters {string cat $sram_dir/lef/$name.lef}]
set sram_libs_slow     [lmap name $sram_masters {string cat $sram_dir/lib/${name}_slow_1p08V_125C.lib}]

set site_name          CoreSite
set tie_high_cell      {sg13g2_tiehi L_HI}
set tie_low_cell       {sg13g2_tielo L_LO}
set dont_use_cells     {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1}

# ======================================================================
# Synthesis
# ======================================================================

set synth_period_ps    8417
set abc_driver_cell    sg13g2_buf_2
set abc_load_ff        6

# ABC maps with its area script, which sizes for delay, because the
# default script gives slow logic on this kit.
set abc_script         {+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c}

# Register-level clock gates below the root gates of the units
set clock_gate_cell    sg13g2_slgcp_1
set clock_gate_pins    GATE:CLK:GCLK
set clock_gate_test    SCE
set clock_gate_min     8

# ======================================================================
# Scan
# ======================================================================

# Plain flops and the scan twins that scan_replace gives them
set scan_flop_map {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_enable_port   scan_en

# ======================================================================
# Floorplan
# ======================================================================

# Margins on the track grid and in the ratio of the outline
set core_utilization   0.53
set core_aspect        1.5
set core_margin_x      11.52
set core_margin_y      7.56
set macro_halo         20
set macro_spacing      40
set south_gap_min      160
set scan_corner_width  60
set clock_pin_window   40

# Slice macros by instance name (macro 2k+i is macro i of bank k): bank 0
# in the north row, bank 1 in the south row
set slice_bank0_match  {g_macro\\?\[[01]\\?\]}
set slice_bank1_match  {g_macro\\?\[[23]\\?\]}

set pin_layer_hor      Metal3
set pin_layer_ver      Metal2
set pin_group_length   200

set route_layer_min    Metal2
set route_layer_max    Metal5

# Tracks on the cell grid in both directions, which the kit's own miss
set track_pitch_x      0.48
set track_pitch_y      0.42

# ======================================================================
# Power grid
# ======================================================================

# First estimates of the strap widths and pitches
set rail_width         0.44
set metal5_width       1.2
set metal5_pitch       60.48
set metal5_net_rows    8
set macro_m5_width     2.0
set macro_m5_pitch     20.0
set top1_width         2.2
set top1_pitch         75.6
set top1_spacing       4.0
set top1_offset        20.0
set top2_width         2.2
set top2_pitch         75.6

# ======================================================================
# Placement
# ======================================================================

set place_density      0.60
set place_pad_global   0
set place_pad_detail   0

# Spare clusters on a grid, and the largest distance from a row site to
# the nearest cluster (specification, section 12.5)
set spare_pitch        150.0
set spare_reach        200.0

# ======================================================================
# Global route estimate
# ======================================================================

set route_adjust {
  Metal2  0.65
  Metal3  0.50
  Metal4  0.15
  Metal5  0.15
}

# ======================================================================
# Clock trees
# ======================================================================

# Clock wire resistance (kohm/um) and capacitance (pF/um) of the
# placement estimate in the clock tree stages, fitted to the routed trees
# of release 1.0 with sign-off extraction by scripts/clock_rc_fit.tcl
# (runs/clock-trees.rst). The kit's platform values put the core_clk
# sinks 0.214 ns late on average (0.115 to 0.331 ns); these put them
# 0.040 ns late (-0.032 to +0.112 ns), so that the trim below the tree
# balances the branches as they will arrive once routed.
set clock_wire_rc      {1.0e-3 1.45e-4}

# Clock gates of the macros stay where placement left them
set macro_gate_at_pin  0

# Padded branches of core_clk are trimmed to the latest unpadded sink
set clock_trim_margin  0.0

# ======================================================================
# Routed ECO
# ======================================================================

# Setup repair on the routed database, off when empty
set eco_setup_margin   ""

# Capacitance factor of each corner's extraction, none when empty
set eco_cap_scale      {}

# ======================================================================
# Speed grade
# ======================================================================

# A speed grade's own settings are read last and override the ones above.
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}
