# ----------------------------------------------------------------------
# venc_equiv.tcl   equivalence of a unit and its mutant copy
# ----------------------------------------------------------------------

set module  $::env(MODULE)
set mutant  $::env(MUTANT)
set exclude $::env(EXCLUDE)
set output  $::env(OUTPUT)

# The unit's own assertions need its neighbours, so every formal cell goes.
yosys read_slang rtl/venc_pkg.sv rtl/$module.sv $mutant --top $module --top ${module}_mutant
yosys chformal -remove
yosys proc
yosys async2sync
yosys memory_map
yosys opt_clean

# The excluded signals stay apart in the two copies and are proven by the
# miter of the same survivor. Every other signal of equal name is shared,
# so a proof reads both copies from one state.
file mkdir $output
set excluded [open $output/exclude.txt w]
puts $excluded [join $exclude \n]
close $excluded

yosys equiv_make -blacklist $output/exclude.txt $module ${module}_mutant equiv
yosys hierarchy -top equiv

# Cells of the two copies with the same inputs are merged first, which
# leaves most proofs a comparison of one net with itself.
yosys opt_merge
yosys equiv_simple
yosys equiv_status -assert
