# ----------------------------------------------------------------------
# detail_place.tcl   repair and legal placement of venc
# ----------------------------------------------------------------------

source flow/venc/config.tcl
source flow/lib/flow.tcl
source flow/lib/report.tcl
source flow/venc/spares.tcl

load_stage 5_global_place
set_dont_use $dont_use_cells

# ======================================================================
# Spare cells
# ======================================================================

insert_spares

# ======================================================================
# Electrical repair
# ======================================================================

# The test ports are left free while repairing, so that their nets are
# buffered although functional analysis holds them at 0.
set test_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $test_ports
estimate_parasitics -placement
repair_design
set_case_analysis 0 $test_ports

# ======================================================================
# Legal placement
# ======================================================================

set_placement_padding -global -left $place_pad_detail -right $place_pad_detail
detailed_placement

# A second repair after legalization catches the nets that cross the die,
# such as scan_mode to the three clock multiplexers, whose slew the first
# one misjudged at the global positions.
unset_case_analysis $test_ports
estimate_parasitics -placement
repair_design
set_case_analysis 0 $test_ports
detailed_placement

optimize_mirroring
reclock_spares
fix_spares
check_placement -verbose

# ======================================================================
# Checks and reports
# ======================================================================

global_connect
check_supplies
check_macros
report_stage 6_placed 1
save_stage 6_placed
