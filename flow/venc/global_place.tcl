# ----------------------------------------------------------------------
# global_place.tcl   timing-driven global placement of venc
# ----------------------------------------------------------------------

source flow/venc/config.tcl
source flow/lib/flow.tcl
source flow/lib/report.tcl

load_stage 4_pdn
set_dont_use $dont_use_cells
check_constrained

# ======================================================================
# Port buffers
# ======================================================================

# buffer_ports passes over inputs under case analysis, so the test ports
# are freed for it, or their long nets stay on the port's driver.
set test_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $test_ports
buffer_ports
set_case_analysis 0 $test_ports

# ======================================================================
# Global placement
# ======================================================================

global_placement -timing_driven -density $place_density \
  -pad_left $place_pad_global -pad_right $place_pad_global

# ======================================================================
# Checks and reports
# ======================================================================

global_connect
check_supplies -floorplanning
report_stage 5_global_place
save_stage 5_global_place
