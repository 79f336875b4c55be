# ----------------------------------------------------------------------
# venc_148.mk   build and sign-off of the 148.5 MHz grade
# ----------------------------------------------------------------------

GRADE_DIR        := build/venc_148
GRADE_DESIGN     := venc_148/design.json
GRADE_CONFIG     := signoff/venc_148.toml
GRADE_FILE       := flow/venc_148/settings.tcl
GRADE_FUNC_SDC   := constraints/venc_148_func.sdc
GRADE_RTL         = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(GRADE_DESIGN))

# The release's stage rules run on the grade's folder, sources, settings
# and functional constraints.
GRADE_VARS        = BUILD_DIR=$(GRADE_DIR) GRADE_SETTINGS=$(GRADE_FILE) CONFIG="$(CONFIG) $(GRADE_FILE)" \
                    RTL="$(GRADE_RTL)" FUNC_SDC=$(GRADE_FUNC_SDC)

.PHONY: grade-synth grade-place grade-stitch grade-cts grade-route grade-gds grade-check-floorplan grade-bench grade-coverage grade-mutants grade-reads

# ======================================================================
# Stages
# ======================================================================

grade-synth grade-place grade-stitch grade-cts grade-route grade-gds grade-check-floorplan: grade-%:
	$(MAKE) $* $(GRADE_VARS)

# ======================================================================
# Bench, coverage and mutants
# ======================================================================

grade-bench:
	signoff run $(GRADE_CONFIG) $(addprefix -j ,$(SIGNOFF_CORES)) --only lock,design,bench --out build/signoff/venc_148_bench

grade-coverage:
	signoff run $(GRADE_CONFIG) $(addprefix -j ,$(SIGNOFF_CORES)) --only coverage --out build/signoff/venc_148_coverage

grade-mutants:
	signoff run $(GRADE_CONFIG) $(addprefix -j ,$(SIGNOFF_CORES)) --only mutants --out build/signoff/venc_148_mutants

# Every word that enters the quantizer against the slice-buffer layout, on
# the slice buffer, rate controller and quantizer alone
grade-reads:
	tests/venc_148/run.sh

# ======================================================================
# Sign-off
# ======================================================================

# The grade is signed off as the base is: the sign-off command on its own
# configuration, its views written and loaded, and every own check on its
# layout. Its full-load activity comes from the sustained workload at
# 6.734 ns, which fails the bench's pass timing because the input sets the
# pace there, so only its activity is used.
GRADE_SIGNOFF_OUT := build/signoff/venc_148
GRADE_CHECK_VARS   = $(GRADE_VARS) SIGNOFF_OUT=$(GRADE_SIGNOFF_OUT) POWER_DESIGN=$(GRADE_DESIGN) ACTIVITY_ONLY=1

.PHONY: grade-signoff grade-views grade-own-checks

grade-signoff: grade-gds
	status=0; \
	signoff run $(GRADE_CONFIG) --out $(GRADE_SIGNOFF_OUT) $(if $(RECORD),--record) || status=1; \
	$(MAKE) grade-views || status=1; \
	$(MAKE) grade-own-checks || status=1; \
	exit $$status

grade-views:
	$(MAKE) views views-check $(GRADE_VARS)

grade-own-checks:
	$(MAKE) own-checks $(GRADE_CHECK_VARS)
