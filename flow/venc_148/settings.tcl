# ----------------------------------------------------------------------
# settings.tcl   flow settings of the 148.5 MHz grade
# ----------------------------------------------------------------------

# ======================================================================
# Constraints
# ======================================================================

set mode_sdc(func)     constraints/venc_148_func.sdc

# ======================================================================
# Synthesis
# ======================================================================

set synth_period_ps    6734

# ======================================================================
# Placement
# ======================================================================

# The reach keeps the release's budget of 6% of the core_clk period for
# the wire to a cluster, 0.40 ns here (specification, section 16.6).
set spare_pitch        115.0
set spare_reach        165.0

# ======================================================================
# Clock trees
# ======================================================================

# The first build left a slice macro's clock gate 500 um from its pin.
set macro_gate_at_pin  1

# Run g148-3 left the pack branch, whose padding the trim had cut back
# only in part, at an insertion of 2.709 ns against 2.7 (2.728 ns on
# scan_clk). Trimmed to 0.10 ns under the latest unpadded sink, that
# branch reads 2.630 ns instead of 2.673 ns on the tree's estimate, with
# the earliest sink at 2.210 ns. At 0.20 ns the latest stays and the
# earliest falls to 2.114 ns.
set clock_trim_margin  0.10

# ======================================================================
# Routed ECO
# ======================================================================

# Sign-off's slow extraction read -0.070 ns on clock-gate enables that
# the flow's nominal extraction passed in the first build.
set eco_setup_margin   0.15

# Sign-off scales its extracted capacitance by 1.12 at the slow corner
# and 0.88 at the fast one. In the second build the flow's nominal
# extraction read +0.182 ns on input FIFO read-pointer paths that
# sign-off failed by 0.286 ns, so the routed repairs read the same
# factors.
set eco_cap_scale      {slow 1.12 fast 0.88}
