# ----------------------------------------------------------------------
# rate_port_use.sby   port 1 word timing of the rate controller
# ----------------------------------------------------------------------

[tasks]
prove
cover
one_cycle

[options]
prove: mode prove
cover: mode cover
cover: depth 40
one_cycle: mode prove
one_cycle: expect fail

[engines]
prove: abc pdr
one_cycle: abc pdr
cover: smtbmc yices

[script]
read_slang --ignore-assertions --top venc_rate venc_pkg.sv venc_rate.sv
prove:       read_slang --top rate_port_use venc_pkg.sv rate_port_use.sv
cover:       read_slang --top rate_port_use venc_pkg.sv rate_port_use.sv
one_cycle:   read_slang -D ONE_CYCLE --top rate_port_use venc_pkg.sv rate_port_use.sv
hierarchy -check -top rate_port_use
prep -flatten -top rate_port_use

[files]
rtl/venc_pkg.sv
rtl/venc_rate.sv
formal/survivor13/rate_port_use.sv
