# ----------------------------------------------------------------------
# image.tcl   layout picture of a stage database
# ----------------------------------------------------------------------

source flow/venc/config.tcl

set stage $::env(STAGE)
read_db $build_dir/$stage.odb

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# Offscreen there is no view to fit, so the area is given.
set die [[ord::get_db_block] getDieArea]
set scale [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($scale)}}]
save_image -area $area -width 640 $report_dir/$stage.png
