# ----------------------------------------------------------------------
# venc_148.toml   sign-off configuration of the 148.5 MHz grade
# ----------------------------------------------------------------------

include = "signoff/venc_148.limits.toml"
design = "venc_148/design.json"

# A block of about 50,000 cells and six macros takes several times the
# default tool time-outs in DRC, LVS and gate simulation.
patience = 3

[files]
synth = "build/venc_148/1_synth.v"
odb   = "build/venc_148/final.odb"
gds   = "build/venc_148/final.gds"

# ======================================================================
# Modes
# ======================================================================

[[mode]]
name = "func"
sdc  = ["constraints/venc_148_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/venc_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/venc_capture.sdc"]

# ======================================================================
# Ports beyond the specification's budgets
# ======================================================================

[[timing.port]]
name   = "*_clk"
driver = "sg13g2_buf_2"

[[timing.port]]
name   = "*_rst_n"
driver = "sg13g2_buf_2"

# In functional mode the scan ports carry no transfer: scan_en holds every
# scan flop on its functional input, and scan_out is excluded from timing.
# They are held at 1 ns on the clock of their chain's domain.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

# ======================================================================
# Macros
# ======================================================================

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ======================================================================
# Power
# ======================================================================

# Power comes from a run that passes at the grade's own core_clk period.
# The sustained workload fails its pass timing there, because the input
# sets the pace (specification, section 16.5), so the re-encode run, whose
# input also runs at full rate, stands in.
[power]
workload = "+test=reencode +seed=9 +cases=tests/cases"

# ======================================================================
# Decks
# ======================================================================

# The kit's extra DRC rules run on one core each and take most of an hour
# at this size. They are left out, as a release of over 10,000 cells does.
[decks]
extra_rules = false

# ======================================================================
# Clock domain crossings
# ======================================================================

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "mem_rst_n", "tx_rst_n"]
modes  = ["func"]
reason = "raw resets, each released through its own domain's synchronizer"

[[crossing]]
scheme = "static"
from   = ["core_rst_n", "mem_rst_n", "tx_rst_n"]
modes  = ["shift", "capture"]
reason = "scan mode bypasses the reset synchronizers, and the tester holds every raw reset released while it shifts and captures"

# Synthesis merges the top bit of a Gray count with the equal top bit of
# its binary count, so that register keeps the binary name.

[[crossing]]
scheme = "synchroniser"
from   = ["u_in_fifo.write_gray*", "u_in_fifo.read_gray*", "u_out_fifo.read_gray*", "u_out_fifo.read_ptr[9]"]
reason = "FIFO pointers in Gray code, one bit changing a step"

[[crossing]]
scheme = "synchroniser"
from   = ["u_out_fifo.closed_gray*", "u_out_fifo.closed_count[5]"]
reason = "count of closed slices in Gray code, one step at a time"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mem_reset.request_q*", "u_core_reset.request_q*", "u_tx_reset.request_q*",
          "u_mem_reset.ack_q*", "u_core_reset.ack_q*", "u_tx_reset.ack_q*"]
reason = "reset request and flush acknowledge flags, each held until the other side has answered"

# ======================================================================
# Scan
# ======================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain ones after synthesis, and the chains are stitched after placement"

# ======================================================================
# Faults of the project's own checks
# ======================================================================

[[fault]]
name    = "spare_cluster_removed"
build   = "DATABASE_IN=build/venc_148/6_placed.odb DATABASE_OUT=build/venc_148/6_placed.odb FAULT=cluster openroad -no_init -exit tests/floorplan/damage_spares.tcl"
command = "make check-floorplan BUILD_DIR=build/venc_148 GRADE_SETTINGS=flow/venc_148/settings.tcl"
says    = "FAIL  spares/clusters"
needs   = ["build/venc_148/3_floorplan.odb", "build/venc_148/6_placed.odb"]

[[fault]]
name    = "spare_flop_clock"
build   = "DATABASE_IN=build/venc_148/6_placed.odb DATABASE_OUT=build/venc_148/6_placed.odb FAULT=clock openroad -no_init -exit tests/floorplan/damage_spares.tcl"
command = "make check-floorplan BUILD_DIR=build/venc_148 GRADE_SETTINGS=flow/venc_148/settings.tcl"
says    = "FAIL  spares/clock"
needs   = ["build/venc_148/3_floorplan.odb", "build/venc_148/6_placed.odb"]
