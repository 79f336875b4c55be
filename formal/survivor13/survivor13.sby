# ----------------------------------------------------------------------
# survivor13.sby   miter proof of mutant survivor 13
# ----------------------------------------------------------------------

# every_cycle is left out of the defaults. Its first difference comes
# about 2,000 cycles after reset, far beyond the base case, so it ends
# UNKNOWN rather than FAIL.
[tasks]
prove default
unknown default
ren_stuck default
every_cycle

[options]
mode prove
depth 6
ren_stuck: expect fail

[engines]
smtbmc yices

[script]
prove:       read_slang -D MUTANT=venc_slice_buf_mutant --top survivor13_miter sram_1p_model.sv clock_gate_model.sv venc_slice_buf_gold.v venc_slice_buf_mutant.v survivor13_miter.sv
unknown:     read_slang -D MUTANT=venc_slice_buf_mutant -D THROUGH_UNKNOWN --top survivor13_miter sram_1p_model.sv clock_gate_model.sv venc_slice_buf_gold.v venc_slice_buf_mutant.v survivor13_miter.sv
every_cycle: read_slang -D MUTANT=venc_slice_buf_mutant -D EVERY_CYCLE --top survivor13_miter sram_1p_model.sv clock_gate_model.sv venc_slice_buf_gold.v venc_slice_buf_mutant.v survivor13_miter.sv
ren_stuck:   read_slang -D MUTANT=venc_slice_buf_ren_stuck --top survivor13_miter sram_1p_model.sv clock_gate_model.sv venc_slice_buf_gold.v venc_slice_buf_ren_stuck.v survivor13_miter.sv
prep -top survivor13_miter

[files]
formal/survivor13/sram_1p_model.sv
formal/survivor13/clock_gate_model.sv
formal/survivor13/survivor13_miter.sv
build/formal/survivor13/venc_slice_buf_gold.v
build/formal/survivor13/venc_slice_buf_mutant.v
ren_stuck: build/formal/survivor13/venc_slice_buf_ren_stuck.v
