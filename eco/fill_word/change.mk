# ----------------------------------------------------------------------
# change.mk   metal-only change of the fill word
# ----------------------------------------------------------------------

CHANGE_DIR     := build/fill_word
BASE_DB        ?= build/venc/final.odb
BASE_SYNTH     ?= build/venc/1_synth.v
CHANGED_SYNTH  ?= $(CHANGE_DIR)/1_synth.v
CONE_DIR       := $(CHANGE_DIR)/cone
CHANGE_HASH    := $(CHANGE_DIR)/hash
CHANGE_LOG     := $(CHANGE_DIR)/logs
CHANGE_SCRIPTS := eco/fill_word/change.tcl eco/fill_word/route_held.py

.PHONY: fill-word-cone fill-word-change

# ======================================================================
# Changed cone and its patch
# ======================================================================

fill-word-cone: $(CONE_DIR)/patches.tcl

$(CHANGE_HASH)/cone: eco/fill_word/cone.tcl $(CONFIG) flow/venc/spares.tcl $(BASE_SYNTH) $(CHANGED_SYNTH) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); yosys -V; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CONE_DIR)/patches.tcl: $(CHANGE_HASH)/cone
	@mkdir -p $(CHANGE_LOG)
	rm -rf $(CONE_DIR)
	BASE_SYNTH=$(BASE_SYNTH) CHANGED_SYNTH=$(CHANGED_SYNTH) CONE_DIR=$(CONE_DIR) \
	  yosys -c eco/fill_word/cone.tcl > $(CHANGE_LOG)/cone.log 2>&1 || { tail -40 $(CHANGE_LOG)/cone.log; exit 1; }

# ======================================================================
# Change on the routed base
# ======================================================================

# The base's extraction and DEF beside its database are read for the
# timing and wiring before the change. The patch files are hashed when
# the recipe runs, after the cone has written them.
fill-word-change: $(CHANGE_DIR)/final.odb

$(CHANGE_HASH)/change: $(CHANGE_SCRIPTS) $(CONFIG) $(LIBRARY) $(FUNC_SDC) flow/venc/spares.tcl \
                       $(BASE_DB) $(CONE_DIR)/patches.tcl FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) $(wildcard $(CONE_DIR)/patch_*.json) \
	    $(basename $(BASE_DB)).spef $(basename $(BASE_DB)).def; openroad -version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CHANGE_DIR)/final.odb $(CHANGE_DIR)/final.def $(CHANGE_DIR)/final.v &: $(CHANGE_HASH)/change
	@mkdir -p $(CHANGE_LOG)
	rm -rf $(CHANGE_DIR)/work $(CHANGE_DIR)/reports
	BASE_DB=$(BASE_DB) CONE_DIR=$(CONE_DIR) CHANGE_DIR=$(CHANGE_DIR) THREADS=$(THREADS) \
	  $(OPENROAD) eco/fill_word/change.tcl > $(CHANGE_LOG)/change.log 2>&1 || { tail -40 $(CHANGE_LOG)/change.log; exit 1; }
