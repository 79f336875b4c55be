# ----------------------------------------------------------------------
# views.tcl   hand-off views of venc
# ----------------------------------------------------------------------

source flow/venc/config.tcl
source flow/lib/flow.tcl

# One corner a session, because with several corners loaded the fast
# timing view takes the slow clock-to-output and hides hold at the SoC.
set corner   $::env(CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

# ======================================================================
# Libraries of the corner
# ======================================================================

set cell_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_suffix.lib
foreach name $sram_masters {
  read_liberty $sram_dir/lib/${name}_$sram_suffix.lib
}

read_db $build_dir/final.odb
set ::clock_tree_built 1
read_constraints $func_sdc
source $platform_dir/setRC.tcl

# ======================================================================
# Parasitics
# ======================================================================

set rc_corner [dict get {slow max typ nom fast min} $corner]
define_process_corner -ext_model_index 0 $rc_corner
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $view_dir/venc_$corner.spef
read_spef $view_dir/venc_$corner.spef

# ======================================================================
# Timing model
# ======================================================================

write_timing_model -library_name venc_$corner $view_dir/venc_$corner.lib

# ======================================================================
# Corner-free views
# ======================================================================

# The abstract, netlist and constraints do not depend on the corner, so
# the slow session writes them.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/venc.lef
  write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $view_dir/venc.v
  file copy -force $build_dir/final.gds $view_dir/venc.gds
  file copy -force constraints/venc_func.sdc $view_dir/venc_func.sdc
  file copy -force constraints/venc_shift.sdc $view_dir/venc_shift.sdc
}
