# ----------------------------------------------------------------------
# pdn.tcl   power grid of venc
# ----------------------------------------------------------------------

source flow/venc/config.tcl
source flow/lib/flow.tcl
source flow/lib/report.tcl

load_stage 3_floorplan

# ======================================================================
# Supply nets
# ======================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name Core -power VDD -ground VSS

# ======================================================================
# Core grid
# ======================================================================

# Metal1 rails and Metal5 straps both run horizontally, so each reaches
# the TopMetal1 straps by its own vias. The Metal5 straps sit midway
# between rails on the row pitch, because a strap over a rail of the other
# net blocks that rail's via stack. The block's supply pins are the
# TopMetal2 straps.
define_pdn_grid -name core -voltage_domains Core -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
set row_height 3.78
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
  -spacing [expr {$metal5_net_rows * $row_height - $metal5_width}] \
  -offset [expr {($row_height - $metal5_width) / 2}]
# TopMetal1 straps go in close pairs from near the west edge, so that the
# short rows of the south-west corner reach both nets.
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_width -pitch $top1_pitch \
  -spacing $top1_spacing -offset $top1_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $top2_width -pitch $top2_pitch \
  -offset [expr {$top2_pitch / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ======================================================================
# SRAM grid
# ======================================================================

# The SRAMs' VDD!, VDDARRAY! and VSS! pins run upright on Metal4. Metal5
# straps across each macro pick them up.
define_pdn_grid -name sram -macro -cells $sram_masters -halo $macro_halo -voltage_domains Core
add_pdn_stripe -grid sram -layer Metal5 -width $macro_m5_width -pitch $macro_m5_pitch \
  -offset [expr {$macro_m5_pitch / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ======================================================================
# Checks and reports
# ======================================================================

check_supplies -floorplanning
save_stage 4_pdn
