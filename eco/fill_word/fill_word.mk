# ----------------------------------------------------------------------
# fill_word.mk   fill word change: patched copy, synthesis, bench
# ----------------------------------------------------------------------

FILL_DIR      := build/fill_word
FILL_SRC      := $(FILL_DIR)/src
FILL_HASH     := $(FILL_DIR)/hash
FILL_LOG      := $(FILL_DIR)/logs
FILL_CONFIG   := signoff/venc_fill_word.toml
FILL_PATCHES  := $(sort $(wildcard eco/fill_word/*.patch))
FILL_BASE     := $(shell find rtl model tb tests -type f -not -path '*/__pycache__/*' | sort) design.json
FILL_CASES    := fill_words fill_full fill_post
FILL_RTL      := $(addprefix $(FILL_SRC)/,$(RTL))

# cores for each sign-off run, all of them when empty
SIGNOFF_CORES ?=

.PHONY: fill-word-copy fill-word-synth fill-word-bench fill-word-coverage fill-word-mutants

# Same rule as content_hash, with the hash kept beside the copy
define fill_hash
	@mkdir -p $(FILL_HASH)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ======================================================================
# Patched copy
# ======================================================================

# The patches must apply exactly, with no offset or fuzz, so that a base
# that has moved under them stops the build instead of taking a guess.
# The patched generator then writes the fill word cases, and the model's
# self-test holds every case of the copy, the base's own included, to the
# patched model.
fill-word-copy: $(FILL_DIR)/copy.done

$(FILL_HASH)/copy: $(FILL_PATCHES) $(FILL_BASE) eco/fill_word/fill_word.mk FORCE
	$(call fill_hash,$(filter-out FORCE,$^),$(shell python3 -V))

$(FILL_DIR)/copy.done: $(FILL_HASH)/copy
	rm -rf $(FILL_SRC) $@
	mkdir -p $(FILL_SRC) $(FILL_LOG)
	cp -r rtl model tb tests design.json $(FILL_SRC)/
	for patch in $(FILL_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -d $(FILL_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch > $(FILL_LOG)/patch.log 2>&1 \
	    || { cat $(FILL_LOG)/patch.log; exit 1; }; \
	  if grep -q -e offset -e fuzz $(FILL_LOG)/patch.log; then cat $(FILL_LOG)/patch.log; exit 1; fi; \
	done
	cd $(FILL_SRC) && python3 model/make_cases.py $(FILL_CASES) > $(CURDIR)/$(FILL_LOG)/cases.log 2>&1 \
	  || { tail -20 $(CURDIR)/$(FILL_LOG)/cases.log; exit 1; }
	cd $(FILL_SRC) && python3 model/test_model.py > $(CURDIR)/$(FILL_LOG)/model_test.log 2>&1 \
	  || { tail -20 $(CURDIR)/$(FILL_LOG)/model_test.log; exit 1; }
	touch $@

# ======================================================================
# Synthesis
# ======================================================================

# The base's own synthesis script on the copy's RTL, for the change's
# sign-off and as the reference for mapping the change.
fill-word-synth: $(FILL_DIR)/1_synth.v

$(FILL_HASH)/synth: $(FILL_DIR)/copy.done $(CONFIG) flow/venc/synth.tcl FORCE
	$(call fill_hash,$(FILL_RTL) $(CONFIG) flow/venc/synth.tcl,lanes=$(TRIAL_LANES) $(shell yosys -V))

$(FILL_DIR)/1_synth.v: $(FILL_HASH)/synth
	@mkdir -p $(FILL_LOG)
	RTL_FILES="$(FILL_RTL)" BUILD_DIR=$(FILL_DIR) yosys -c flow/venc/synth.tcl > $(FILL_LOG)/1_synth.log 2>&1 \
	  || { tail -40 $(FILL_LOG)/1_synth.log; exit 1; }

# ======================================================================
# Bench, coverage and mutants
# ======================================================================

fill-word-bench: $(FILL_DIR)/copy.done
	signoff run $(FILL_CONFIG) $(addprefix -j ,$(SIGNOFF_CORES)) --only lock,design,bench --out build/signoff/fill_word_bench

fill-word-coverage: $(FILL_DIR)/copy.done
	signoff run $(FILL_CONFIG) $(addprefix -j ,$(SIGNOFF_CORES)) --only coverage --out build/signoff/fill_word_coverage

fill-word-mutants: $(FILL_DIR)/copy.done
	signoff run $(FILL_CONFIG) $(addprefix -j ,$(SIGNOFF_CORES)) --only mutants --out build/signoff/fill_word_mutants
