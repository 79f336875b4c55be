# ----------------------------------------------------------------------
# scan.tcl   scan flop mapping of venc
# ----------------------------------------------------------------------

source flow/venc/config.tcl
source flow/lib/flow.tcl

set_thread_count $thread_count
read_kit_views
read_verilog $build_dir/1_synth.v
link_design $design_name

# ======================================================================
# Scan flops
# ======================================================================

set_dft_config -max_length 10000 -clock_mixing no_mix
scan_replace

set block [ord::get_db_block]
set scan_enable [$block findNet $scan_enable_port]
set scan_masters [dict values $scan_flop_map]

# Chains are stitched after placement. Until then each scan flop shifts
# its own output, which keeps scan_in free and gives SCD a real load.
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  set output [$inst findITerm Q]
  if {[$output getNet] eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan]
    $output connect $net
  }
  [$inst findITerm SCD] connect [$output getNet]
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}

# ======================================================================
# Clock gate test enables
# ======================================================================

# Synthesis ties the test enable of its register-level gates low.
set joined 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
  set test [$inst findITerm $clock_gate_test]
  set driver [[$test getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  if {[[[$driver getInst] getMaster] getName] ne [lindex $tie_low_cell 0]} continue
  $test disconnect
  $test connect $scan_enable
  incr joined
}

puts "scan: $swapped flops mapped, $joined clock gate test enables joined"
save_stage 2_scan
