# ----------------------------------------------------------------------
# Makefile   venc build, flow stages and checks
# ----------------------------------------------------------------------

SHELL       := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD_DIR   ?= build/venc
TRIAL_LANES ?=
THREADS     := 8

export BUILD_DIR TRIAL_LANES
export TMPDIR := /tmp

HASH        := $(BUILD_DIR)/hash
LOG         := $(BUILD_DIR)/logs
OPENROAD    := openroad -no_init -exit -threads $(THREADS)

RTL         := rtl/venc_pkg.sv $(filter-out rtl/venc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CONFIG      := flow/venc/config.tcl
LIBRARY     := flow/lib/flow.tcl flow/lib/report.tcl
FUNC_SDC    := constraints/venc_func.sdc

.PHONY: all synth scan floorplan pdn global_place place stitch image check-floorplan check-scan \
        model-test cases xprop bench coverage mutants ci FORCE

all: place

# ======================================================================
# Content hashes
# ======================================================================

# A stage reruns when the content of its inputs changes, not their dates.
# Each stage depends on a hash file that is rewritten only when the hash
# of its inputs and settings differs from the one that is stored.
define content_hash
	@mkdir -p $(HASH)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# Runs one stage into its log, and shows the end of the log if it fails.
define run_stage
	@mkdir -p $(LOG)
	$(1) > $(LOG)/$(2).log 2>&1 || { tail -40 $(LOG)/$(2).log; exit 1; }
endef

# ======================================================================
# Synthesis
# ======================================================================

synth: $(BUILD_DIR)/1_synth.v

$(HASH)/synth: $(CONFIG) flow/venc/synth.tcl $(RTL) FORCE
	$(call content_hash,lanes=$(TRIAL_LANES) $(shell yosys -V))

$(BUILD_DIR)/1_synth.v: $(HASH)/synth
	$(call run_stage,RTL_FILES="$(RTL)" yosys -c flow/venc/synth.tcl,1_synth)

# ======================================================================
# Scan flops
# ======================================================================

scan: $(BUILD_DIR)/2_scan.odb

$(HASH)/scan: $(CONFIG) flow/lib/flow.tcl flow/venc/scan.tcl $(BUILD_DIR)/1_synth.v FORCE
	$(call content_hash,$(shell openroad -version))

$(BUILD_DIR)/2_scan.odb: $(HASH)/scan
	$(call run_stage,$(OPENROAD) flow/venc/scan.tcl,2_scan)

# ======================================================================
# Floorplan and power grid
# ======================================================================

floorplan: $(BUILD_DIR)/3_floorplan.odb

$(HASH)/floorplan: $(CONFIG) $(LIBRARY) $(FUNC_SDC) flow/venc/floorplan.tcl $(BUILD_DIR)/2_scan.odb FORCE
	$(call content_hash,$(shell openroad -version))

$(BUILD_DIR)/3_floorplan.odb: $(HASH)/floorplan
	$(call run_stage,$(OPENROAD) flow/venc/floorplan.tcl,3_floorplan)

pdn: $(BUILD_DIR)/4_pdn.odb

$(HASH)/pdn: $(CONFIG) $(LIBRARY) $(FUNC_SDC) flow/venc/pdn.tcl $(BUILD_DIR)/3_floorplan.odb FORCE
	$(call content_hash,$(shell openroad -version))

$(BUILD_DIR)/4_pdn.odb: $(HASH)/pdn
	$(call run_stage,$(OPENROAD) flow/venc/pdn.tcl,4_pdn)

# ======================================================================
# Placement
# ======================================================================

global_place: $(BUILD_DIR)/5_global_place.odb

$(HASH)/global_place: $(CONFIG) $(LIBRARY) $(FUNC_SDC) flow/venc/global_place.tcl $(BUILD_DIR)/4_pdn.odb FORCE
	$(call content_hash,$(shell openroad -version))

$(BUILD_DIR)/5_global_place.odb: $(HASH)/global_place
	$(call run_stage,$(OPENROAD) flow/venc/global_place.tcl,5_global_place)

place: $(BUILD_DIR)/6_placed.odb image

$(HASH)/place: $(CONFIG) $(LIBRARY) $(FUNC_SDC) flow/venc/detail_place.tcl $(BUILD_DIR)/5_global_place.odb FORCE
	$(call content_hash,$(shell openroad -version))

$(BUILD_DIR)/6_placed.odb: $(HASH)/place
	$(call run_stage,$(OPENROAD) flow/venc/detail_place.tcl,6_placed)

# ======================================================================
# Scan chains
# ======================================================================

stitch: $(BUILD_DIR)/6_scan.odb

$(HASH)/stitch: $(CONFIG) flow/lib/flow.tcl flow/venc/scan_stitch.tcl $(BUILD_DIR)/6_placed.odb FORCE
	$(call content_hash,$(shell openroad -version))

$(BUILD_DIR)/6_scan.odb $(BUILD_DIR)/6_scan_chains.txt &: $(HASH)/stitch
	$(call run_stage,DATABASE_IN=$(BUILD_DIR)/6_placed.odb DATABASE_OUT=$(BUILD_DIR)/6_scan.odb CHAIN_FILE=$(BUILD_DIR)/6_scan_chains.txt $(OPENROAD) flow/venc/scan_stitch.tcl,6_scan)

# ======================================================================
# Layout picture
# ======================================================================

image: $(BUILD_DIR)/reports/6_placed.png

$(BUILD_DIR)/reports/6_placed.png: $(BUILD_DIR)/6_placed.odb flow/lib/image.tcl
	$(call run_stage,QT_QPA_PLATFORM=offscreen STAGE=6_placed openroad -gui -no_init -exit flow/lib/image.tcl,image)

# ======================================================================
# Checks
# ======================================================================

# Holds the databases that are there to the floorplan targets and builds
# nothing, so that a broken copy can be checked too.
PLACED ?= 6_placed

check-floorplan:
	STAGE=$(PLACED) $(OPENROAD) scripts/check_floorplan.tcl

# Shifts every chain of the stitched netlist and builds nothing, so that a
# broken chain list or netlist can be checked too.
check-scan:
	tests/scan/run_scan_sim.sh

# ======================================================================
# Model, cases and simulation checks
# ======================================================================

model-test:
	python3 model/test_model.py

cases:
	python3 model/make_cases.py

xprop: $(BUILD_DIR)/1_synth.v
	tests/xprop/run_xprop.sh $(BUILD_DIR)/1_synth.v

bench:
	signoff run signoff/venc.toml --only lock,design,bench --out build/signoff/bench

coverage:
	signoff run signoff/venc.toml --only coverage --out build/signoff/coverage

mutants:
	signoff run signoff/venc.toml --only mutants --out build/signoff/mutants

# ======================================================================
# Continuous integration
# ======================================================================

# Runs on every landing. Placement goes on to the legal stage, because
# global placement still lets cells into the macro halos.
ci:
	python3 model/test_model.py
	signoff run signoff/venc.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff
	$(MAKE) $(BUILD_DIR)/6_placed.odb
	signoff run signoff/venc.toml --early $(BUILD_DIR)/6_placed.odb --out build/ci/early
	$(MAKE) check-floorplan PLACED=6_placed
	$(MAKE) $(BUILD_DIR)/6_scan.odb
	$(MAKE) check-scan
	$(MAKE) xprop
