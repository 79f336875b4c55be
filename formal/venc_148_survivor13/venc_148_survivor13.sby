# ----------------------------------------------------------------------
# venc_148_survivor13.sby   grade miter proof of mutant survivor 13
# ----------------------------------------------------------------------

# ren_stuck holds A_REN of macro 3 low, and read_bank applies the mutant
# to a slice buffer that writes into the bank being read. Both must fail.
[tasks]
prove
unknown
through
ren_stuck
read_bank

[options]
prove:     mode prove
unknown:   mode prove
through:   mode cover
ren_stuck: mode prove
read_bank: mode prove
depth 8
ren_stuck: expect fail
read_bank: expect fail

[engines]
smtbmc yices

[script]
prove:     read_slang -D GOLD=venc_slice_buf_gold -D MUTANT=venc_slice_buf_mutant --top venc_148_survivor13_miter venc_pkg.sv venc_rate.sv sram_1p_model.sv clock_gate_model.sv venc_slice_buf_gold.v venc_slice_buf_mutant.v venc_148_survivor13_miter.sv
unknown:   read_slang -D GOLD=venc_slice_buf_gold -D MUTANT=venc_slice_buf_mutant -D THROUGH_UNKNOWN --top venc_148_survivor13_miter venc_pkg.sv venc_rate.sv sram_1p_model.sv clock_gate_model.sv venc_slice_buf_gold.v venc_slice_buf_mutant.v venc_148_survivor13_miter.sv
through:   read_slang -D GOLD=venc_slice_buf_gold -D MUTANT=venc_slice_buf_mutant -D FILLED --top venc_148_survivor13_miter venc_pkg.sv venc_rate.sv sram_1p_model.sv clock_gate_model.sv venc_slice_buf_gold.v venc_slice_buf_mutant.v venc_148_survivor13_miter.sv
ren_stuck: read_slang -D GOLD=venc_slice_buf_gold -D MUTANT=venc_slice_buf_ren_stuck -D FILLED -D OUTPUTS_ONLY --top venc_148_survivor13_miter venc_pkg.sv venc_rate.sv sram_1p_model.sv clock_gate_model.sv venc_slice_buf_gold.v venc_slice_buf_ren_stuck.v venc_148_survivor13_miter.sv
read_bank: read_slang -D GOLD=venc_slice_buf_read_bank_gold -D MUTANT=venc_slice_buf_read_bank_mutant -D FILLED -D OUTPUTS_ONLY -D READ_BANK --top venc_148_survivor13_miter venc_pkg.sv venc_rate.sv sram_1p_model.sv clock_gate_model.sv venc_slice_buf_read_bank_gold.v venc_slice_buf_read_bank_mutant.v venc_148_survivor13_miter.sv

# The rate controller's own assertions need the lanes and the parser,
# and the bench checks them.
chformal -remove t:$check a:src=venc_148_survivor13_miter.sv:* %d
prep -top venc_148_survivor13_miter

[files]
rtl/venc_pkg.sv
venc_148/rtl/venc_rate.sv
formal/survivor13/sram_1p_model.sv
formal/survivor13/clock_gate_model.sv
formal/venc_148_survivor13/venc_148_survivor13_miter.sv
prove:     build/formal/venc_148_survivor13/venc_slice_buf_gold.v
prove:     build/formal/venc_148_survivor13/venc_slice_buf_mutant.v
unknown:   build/formal/venc_148_survivor13/venc_slice_buf_gold.v
unknown:   build/formal/venc_148_survivor13/venc_slice_buf_mutant.v
through:   build/formal/venc_148_survivor13/venc_slice_buf_gold.v
through:   build/formal/venc_148_survivor13/venc_slice_buf_mutant.v
ren_stuck: build/formal/venc_148_survivor13/venc_slice_buf_gold.v
ren_stuck: build/formal/venc_148_survivor13/venc_slice_buf_ren_stuck.v
read_bank: build/formal/venc_148_survivor13/venc_slice_buf_read_bank_gold.v
read_bank: build/formal/venc_148_survivor13/venc_slice_buf_read_bank_mutant.v
