# ----------------------------------------------------------------------
# venc_148_slots.sby   two-cycle slice-buffer reads by k-induction
# ----------------------------------------------------------------------

[tasks]
prove
one_cycle

[options]
mode prove
prove:     depth 16
one_cycle: depth 24
one_cycle: expect fail

[engines]
smtbmc yices

[script]
# The wrapper's own assertion is in a form that this front end does not
# read, so the wrapper and the kit models are read without assertions.
read_slang --ignore-assertions --top venc_sram_1p venc_pkg.sv sram_1p_model.sv clock_gate_model.sv venc_sram_1p.sv venc_clock_gate.sv
prove:     read_slang --top venc_148_slots venc_pkg.sv venc_slice_buf.sv venc_rate.sv venc_148_slots.sv
one_cycle: read_slang -D FILLED --top venc_148_slots venc_pkg.sv venc_slice_buf.sv venc_rate_one_cycle.sv venc_148_slots.sv

# The slice buffer's own slot rules are proven with the harness's. The
# rate controller's other assertions need the lanes and the parser, and
# the bench checks them.
chformal -remove t:$check a:src=venc_148_slots.sv:* a:src=venc_slice_buf.sv:* %u %d

# A read returns any word.
hierarchy -top venc_148_slots
proc
flatten
setundef -undriven -anyseq
prep -top venc_148_slots

[files]
rtl/venc_pkg.sv
rtl/venc_sram_1p.sv
rtl/venc_clock_gate.sv
formal/survivor13/sram_1p_model.sv
formal/survivor13/clock_gate_model.sv
venc_148/rtl/venc_slice_buf.sv
venc_148/rtl/venc_rate.sv
formal/venc_148_slots.sv
one_cycle: build/formal/venc_148_slots/venc_rate_one_cycle.sv
