# ----------------------------------------------------------------------
# venc_fill_word.toml   sign-off configuration of the fill word change
# ----------------------------------------------------------------------

include = "signoff/venc.limits.toml"
design = "build/fill_word/src/design.json"

# A block of about 50,000 cells and six macros takes several times the
# default tool time-outs in DRC, LVS and gate simulation.
patience = 3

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
# Scan
# ======================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain ones after synthesis, and the chains are stitched after placement"

# ======================================================================
# Faults
# ======================================================================

# The copy's parser with the base's overflow term, so that every fill word
# pulses on stat_overflow. The bench's pulse bound must fail the fill runs.
[[fault]]
name  = "fill_word_pulses"
build = "sed -i 's/(pop_unknown && head_data\\[30:24\\] != TYPE_FILL)/pop_unknown/' build/fill_word/src/rtl/venc_parse.sv"
fails = "bench:run/test=fill,cases=cases"

# ======================================================================
# Layout of the changed block
# ======================================================================

# The synthesized copy is the reference for equivalence and for mapping
# the change. The routed database and GDS of the change, its modes, the
# [frozen] table on the base's routed database and the change's own goals
# belong in this section.
[files]
synth = "build/fill_word/1_synth.v"
