# ----------------------------------------------------------------------
# move_cell.tcl   routed venc with one cell moved one site
# ----------------------------------------------------------------------

read_db $::env(DATABASE_IN)
set block [ord::get_db_block]
set inst [$block findInst $::env(INSTANCE)]
if {$inst eq "NULL"} {
  error "move_cell: no instance $::env(INSTANCE)"
}

set site [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + $site}] $y
puts "move_cell: [$inst getName] moved from $x to [expr {$x + $site}]"
write_db $::env(DATABASE_OUT)
