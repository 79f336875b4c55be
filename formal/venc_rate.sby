# ----------------------------------------------------------------------
# venc_rate.sby   venc_rate survivor 20 by k-induction
# ----------------------------------------------------------------------

[tasks]
survivor20

[options]
mode prove
depth 1
timeout 300

[engines]
smtbmc yices

[script]
read_slang venc_pkg.sv venc_rate.sv survivor20.sv venc_rate_miter.sv --top venc_rate_miter

# The unit's own assertions need its neighbours and are not part of this proof.
chformal -remove t:$check a:src=venc_rate_miter.sv:* %d
prep -top venc_rate_miter
memory_map
opt -fast

[files]
rtl/venc_pkg.sv
rtl/venc_rate.sv
formal/venc_rate_miter.sv
build/formal/mutants/survivor20.sv
