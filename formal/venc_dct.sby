# ----------------------------------------------------------------------
# venc_dct.sby   venc_dct survivors 0 and 91 by k-induction
# ----------------------------------------------------------------------

[tasks]
survivor0
survivor91

[options]
mode prove
depth 1
timeout 300

[engines]
smtbmc yices

[script]
survivor0:  read_slang -G SLICE_LAST_IDLE=1 venc_dct.sv survivor0.sv venc_dct_miter.sv --top venc_dct_miter
survivor91: read_slang -G SLICE_FIRST_IDLE=1 venc_dct.sv survivor91.sv venc_dct_miter.sv --top venc_dct_miter

# The unit's own assertions need the slice buffer and are not part of this proof.
chformal -remove t:$check a:src=venc_dct_miter.sv:* %d
prep -top venc_dct_miter
memory_map
opt -fast

[files]
rtl/venc_dct.sv
formal/venc_dct_miter.sv
survivor0:  build/formal/mutants/survivor0.sv
survivor91: build/formal/mutants/survivor91.sv
