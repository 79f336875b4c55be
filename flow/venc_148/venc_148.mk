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

.PHONY: grade-synth grade-place grade-gds grade-bench grade-coverage grade-mutants

# ======================================================================
# Stages
# ======================================================================

# The grade's sources include the fill word copy's unchanged modules.
grade-synth grade-place grade-gds: grade-%: fill-word-copy
	$(MAKE) $* $(GRADE_VARS)

# ======================================================================
# Bench, coverage and mutants
# ======================================================================

grade-bench: fill-word-copy
	signoff run $(GRADE_CONFIG) $(addprefix -j ,$(SIGNOFF_CORES)) --only lock,design,bench --out build/signoff/venc_148_bench

grade-coverage: fill-word-copy
	signoff run $(GRADE_CONFIG) $(addprefix -j ,$(SIGNOFF_CORES)) --only coverage --out build/signoff/venc_148_coverage

grade-mutants: fill-word-copy
	signoff run $(GRADE_CONFIG) $(addprefix -j ,$(SIGNOFF_CORES)) --only mutants --out build/signoff/venc_148_mutants
