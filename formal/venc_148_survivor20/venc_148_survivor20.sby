# ----------------------------------------------------------------------
# venc_148_survivor20.sby   grade rate controller survivor 20 by k-induction
# ----------------------------------------------------------------------

# tail0 holds tail[0] at 0 in the decide compare, which then also matches
# at tail 11. It must fail.
[tasks]
prove
tail0

[options]
mode prove
prove: depth 2
tail0: depth 30
tail0: expect fail

[engines]
smtbmc yices

[script]
prove: read_slang -D MUTANT=venc_rate_survivor20 --top venc_148_survivor20_miter venc_pkg.sv venc_rate.sv venc_rate_survivor20.sv venc_148_survivor20_miter.sv
tail0: read_slang -D MUTANT=venc_rate_tail0 -D OUTPUTS_ONLY --top venc_148_survivor20_miter venc_pkg.sv venc_rate.sv venc_rate_tail0.sv venc_148_survivor20_miter.sv

# The rate controller's own assertions need the lanes and the parser,
# and the bench checks them.
chformal -remove t:$check a:src=venc_148_survivor20_miter.sv:* %d
prep -top venc_148_survivor20_miter

[files]
rtl/venc_pkg.sv
venc_148/rtl/venc_rate.sv
formal/venc_148_survivor20/venc_148_survivor20_miter.sv
prove: build/formal/venc_148_survivor20/venc_rate_survivor20.sv
tail0: build/formal/venc_148_survivor20/venc_rate_tail0.sv
