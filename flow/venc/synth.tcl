# ----------------------------------------------------------------------
# synth.tcl   Yosys synthesis of venc
# ----------------------------------------------------------------------

yosys -import
source flow/venc/config.tcl

set netlist    $build_dir/1_synth.v
set stat_file  $report_dir/1_synth_stat.txt
file mkdir $build_dir $report_dir

# ======================================================================
# Read
# ======================================================================

read_liberty -lib $cell_lib_slow
foreach lib $sram_libs_slow {
  read_liberty -lib $lib
}

set slang_args [list -D SYNTHESIS --top $design_name --ignore-assertions]
if {[info exists ::env(TRIAL_LANES)] && $::env(TRIAL_LANES) ne ""} {
  lappend slang_args -G TRIAL_LANES=$::env(TRIAL_LANES)
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design_name

# ======================================================================
# Generic synthesis
# ======================================================================

# Adders map to Kogge-Stone carry trees. With the default ripple carry the
# quantizer's multiply stage strung over 40 gates on one path.
set adder_map +/choices/kogge-stone.v

# Generic synthesis up to the memory passes, as Yosys's own script runs it
synth -flatten -top $design_name -run begin:coarse
yosys proc
check
flatten
opt_expr
opt_clean
check
opt -nodffe -nosdff
fsm
opt
wreduce
peepopt
opt_clean
alumacc
share
opt

# The DCT's transpose halves are mapped to registers without port widening.
# Widening merges their rows into wider words, and the registers then take
# names that no longer follow the RTL's indices.
memory -nomap -nowiden $design_name/u_dct.*_half
memory_map $design_name/u_dct.*_half
memory -nomap
opt_clean

synth -top $design_name -run fine:check -extra-map $adder_map
chformal -remove

# Registers take the names of the nets that they drive before a purging
# pass can rename those nets after a submodule's port.
splitnets
yosys rename -wire t:*DFF*
opt -purge

# ======================================================================
# Clock gates
# ======================================================================

# The test enable is tied low here and joined to scan_en in the scan stage.
clockgate -pos $clock_gate_cell $clock_gate_pins -tie_lo $clock_gate_test -min_net_size $clock_gate_min

# ======================================================================
# Mapping
# ======================================================================

set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

dfflibmap -liberty $cell_lib_slow {*}$dont_use_args
opt

set constraint_file $build_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $abc_driver_cell"
puts $handle "set_load $abc_load_ff"
close $handle

abc -script $abc_script -liberty $cell_lib_slow {*}$dont_use_args -constr $constraint_file -D $synth_period_ps

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
insbuf -buf sg13g2_buf_1 A X

# ======================================================================
# Reports and netlist
# ======================================================================

tee -o $report_dir/1_synth_check.txt check -assert -mapped
set lib_args [list -liberty $cell_lib_slow]
foreach lib $sram_libs_slow {
  lappend lib_args -liberty $lib
}
tee -o $stat_file stat {*}$lib_args

write_verilog -noattr -noexpr -nohex -nodec $netlist
