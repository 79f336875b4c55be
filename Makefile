# ----------------------------------------------------------------------
# Makefile   venc build, flow stages and checks
# ----------------------------------------------------------------------

SHELL       := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD_DIR   ?= build/venc
TRIAL_LANES ?=
THREADS     := 8

# flow settings of a speed grade, read after the release's
GRADE_SETTINGS ?=

export BUILD_DIR TRIAL_LANES GRADE_SETTINGS
export TMPDIR := /tmp

HASH        := $(BUILD_DIR)/hash
LOG         := $(BUILD_DIR)/logs
OPENROAD    := openroad -no_init -exit -threads $(THREADS)

RTL         := rtl/venc_pkg.sv $(filter-out rtl/venc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CONFIG      := flow/venc/config.tcl
LIBRARY     := flow/lib/flow.tcl flow/lib/report.tcl
FUNC_SDC    := constraints/venc_func.sdc

.PHONY: all synth scan floorplan pdn global_place place stitch image check-floorplan check-scan \
        model-test cases xprop bench coverage mutants ci views signoff own-checks clock-report \
        hold-report power-activity power-report em-check drc-extra FORCE

all: gds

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

$(HASH)/place: $(CONFIG) $(LIBRARY) $(FUNC_SDC) flow/venc/detail_place.tcl flow/venc/spares.tcl $(BUILD_DIR)/5_global_place.odb FORCE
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

SHIFT_SDC   := constraints/venc_shift.sdc
CAPTURE_SDC := constraints/venc_capture.sdc
PLATFORM    := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES  := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

.PHONY: cts route final gds

# ======================================================================
# Clock trees and hold
# ======================================================================

# The sign-off SDC procedures cannot replace an input delay that has a reference pin,
# so each mode gets a session of its own. Each hold pass also has its own
# session, so that its cells are charged to one mode and corner.
cts: $(BUILD_DIR)/7_cts.odb

$(HASH)/cts: $(CONFIG) $(LIBRARY) $(FUNC_SDC) $(SHIFT_SDC) $(CAPTURE_SDC) flow/venc/cts.tcl flow/venc/scan_clock.tcl flow/venc/hold.tcl $(BUILD_DIR)/6_scan.odb FORCE
	$(call content_hash,$(shell openroad -version))

$(BUILD_DIR)/7_cts.odb: $(HASH)/cts
	$(call run_stage,$(OPENROAD) flow/venc/cts.tcl,7_1_cts)
	$(call run_stage,STAGE_IN=7_1_cts STAGE_OUT=7_2_scan_clock $(OPENROAD) flow/venc/scan_clock.tcl,7_2_scan_clock)
	$(call run_stage,MODE=func CORNER=slow STAGE_IN=7_2_scan_clock STAGE_OUT=7_3_func_slow $(OPENROAD) flow/venc/hold.tcl,7_3_func_slow)
	$(call run_stage,MODE=func CORNER=fast STAGE_IN=7_3_func_slow STAGE_OUT=7_4_func_fast $(OPENROAD) flow/venc/hold.tcl,7_4_func_fast)
	$(call run_stage,MODE=shift CORNER=slow STAGE_IN=7_4_func_fast STAGE_OUT=7_5_shift_slow $(OPENROAD) flow/venc/hold.tcl,7_5_shift_slow)
	$(call run_stage,MODE=shift CORNER=fast STAGE_IN=7_5_shift_slow STAGE_OUT=7_6_shift_fast $(OPENROAD) flow/venc/hold.tcl,7_6_shift_fast)
	$(call run_stage,MODE=capture CORNER=slow STAGE_IN=7_6_shift_fast STAGE_OUT=7_7_capture_slow $(OPENROAD) flow/venc/hold.tcl,7_7_capture_slow)
	$(call run_stage,MODE=capture CORNER=fast STAGE_IN=7_7_capture_slow STAGE_OUT=7_cts $(OPENROAD) flow/venc/hold.tcl,7_8_capture_fast)

# ======================================================================
# Routing
# ======================================================================

route: $(BUILD_DIR)/8_route.odb

$(HASH)/route: $(CONFIG) $(LIBRARY) $(FUNC_SDC) flow/venc/route.tcl $(BUILD_DIR)/7_cts.odb FORCE
	$(call content_hash,$(shell openroad -version))

$(BUILD_DIR)/8_route.odb: $(HASH)/route
	$(call run_stage,$(OPENROAD) flow/venc/route.tcl,8_route)

# ======================================================================
# Final views and GDS
# ======================================================================

final: $(BUILD_DIR)/final.odb

# Fill, then hold repair on the routed and extracted database, one mode
# a session, each with its own incremental route.
$(HASH)/final: $(CONFIG) $(LIBRARY) $(FUNC_SDC) $(SHIFT_SDC) $(CAPTURE_SDC) flow/venc/final.tcl flow/venc/eco.tcl flow/venc/scale_spef.py $(BUILD_DIR)/8_route.odb FORCE
	$(call content_hash,$(shell openroad -version))

$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v &: $(HASH)/final
	$(call run_stage,$(OPENROAD) flow/venc/final.tcl,9_final)
	$(call run_stage,MODE=func STAGE_IN=9_final STAGE_OUT=10_eco_func $(OPENROAD) flow/venc/eco.tcl,10_eco_func)
	$(call run_stage,MODE=shift STAGE_IN=10_eco_func STAGE_OUT=10_eco_shift $(OPENROAD) flow/venc/eco.tcl,10_eco_shift)
	$(call run_stage,MODE=capture STAGE_IN=10_eco_shift STAGE_OUT=final $(OPENROAD) flow/venc/eco.tcl,10_eco_capture)

gds: $(BUILD_DIR)/final.gds $(BUILD_DIR)/reports/9_final.png

# KLayout finds the LEFs relative to the DEF's folder, so the run-time
# technology file is written beside the DEF.
$(BUILD_DIR)/klayout.lyt: $(PLATFORM)/sg13g2.lyt
	$(call klayout_tech,$(BUILD_DIR))

# The SRAM views hold empty bit-cell placeholders that their GDS lacks.
define stream_gds
	$(call run_stage,GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_.*' klayout -zz -rd design_name=venc \
	  -rd in_def=$(1)/final.def -rd tech_file=$(1)/klayout.lyt -rd layer_map=$(PLATFORM)/sg13g2.map \
	  -rd in_files="$(PLATFORM)/gds/sg13g2_stdcell.gds $(SRAM_NAMES:%=$(SRAM_VIEWS)/gds/%.gds)" \
	  -rd seal_file= -rd out_file=$(1)/final.gds -r $(FLOW_HOME)/util/def2stream.py,$(2))
endef

define klayout_tech
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/sg13g2.lyt --output $(1)/klayout.lyt \
	  --lef-files $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(SRAM_NAMES:%=$(SRAM_VIEWS)/lef/%.lef) \
	  --reference-dir $(1) --map-files $(PLATFORM)/sg13g2.map
endef

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.def $(BUILD_DIR)/klayout.lyt
	$(call stream_gds,$(BUILD_DIR),9_gds)

$(BUILD_DIR)/reports/9_final.png: $(BUILD_DIR)/final.odb flow/lib/image.tcl
	$(call run_stage,QT_QPA_PLATFORM=offscreen STAGE=9_final openroad -gui -no_init -exit flow/lib/image.tcl,9_image)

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
# Formal proofs of mutant survivors
# ======================================================================

# Each proof runs into build/formal, and the target fails if any of them
# fails or does not finish.
.PHONY: formal
formal:
	formal/run.sh

# ======================================================================
# Hand-off views
# ======================================================================

# One mode and corner a session, because with several corners loaded the
# fast model would take the slow clock-to-output. Each session writes the
# late and the early model of its mode and corner. The func sessions run
# first and extract the SPEF of their corner, which the later sessions
# read. The other modes have slow and fast models only, for the parent's
# paths on scan_clk, which no func model times. Each mode's SDC is written
# last, with all three corners loaded.
VIEW_MODES  := func shift capture
VIEW_LIST   := func:slow func:typ func:fast $(foreach mode,$(filter-out func,$(VIEW_MODES)),$(mode):slow $(mode):fast)
VIEW_RUN    := $(OPENROAD) flow/venc/views.tcl
OPENROAD_PY := openroad -python -no_init -exit -threads $(THREADS)

views: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.gds
	$(MAKE) views-write

# Writes the views of whatever final database and GDS the build folder
# holds, and builds nothing, so that it serves the changed block too.
.PHONY: views-write
views-write:
	rm -rf $(BUILD_DIR)/views
	@mkdir -p $(LOG)
	for view in $(VIEW_LIST) $(addsuffix :all,$(VIEW_MODES)); do \
	  mode=$${view%:*}; corner=$${view#*:}; \
	  log=$(LOG)/views_$${mode}_$${corner/all/sdc}.log; \
	  MODE=$$mode CORNER=$$corner $(VIEW_RUN) > $$log 2>&1 || { tail -40 $$log; exit 1; }; \
	done
	mv $(BUILD_DIR)/views/venc.lef $(BUILD_DIR)/views/work/venc_plain.lef
	$(call run_stage,DATABASE=$(BUILD_DIR)/final.odb LEF_IN=$(BUILD_DIR)/views/work/venc_plain.lef \
	  LEF_OUT=$(BUILD_DIR)/views/venc.lef $(OPENROAD_PY) flow/venc/lef_antenna.py,views_lef_antenna)

# Loads every view as the parent would: the abstract beside the kit's
# LEFs, each late and early model in a parent netlist with its port
# timing held to the budgets, and the netlist with each mode's SDC and
# every SPEF. At the fast corner the parent's hold at every port is also
# compared with the block's own flat hold, in OpenSTA and in OpenROAD.
# It builds nothing, so that a damaged copy can be checked too, as in
# make views-check VIEW_DIR=build/damaged
VIEW_DIR    ?= $(BUILD_DIR)/views

.PHONY: views-check
views-check:
	status=0; \
	VIEW_DIR=$(VIEW_DIR) CHECK=lef $(OPENROAD) scripts/views_check.tcl || status=1; \
	VIEW_DIR=$(VIEW_DIR) BUILD_DIR=$(BUILD_DIR) $(OPENROAD_PY) scripts/lef_antenna_check.py || status=1; \
	for mode in $(VIEW_MODES); do \
	  VIEW_DIR=$(VIEW_DIR) CHECK=flat MODE=$$mode CORNER=fast \
	    sta -no_init -no_splash -exit scripts/views_check.tcl || status=1; \
	done; \
	for view in $(VIEW_LIST); do \
	  VIEW_DIR=$(VIEW_DIR) CHECK=liberty MODE=$${view%:*} CORNER=$${view#*:} \
	    sta -no_init -no_splash -exit scripts/views_check.tcl || status=1; \
	done; \
	for mode in $(VIEW_MODES); do \
	  VIEW_DIR=$(VIEW_DIR) CHECK=liberty MODE=$$mode CORNER=fast $(OPENROAD) scripts/views_check.tcl || status=1; \
	  VIEW_DIR=$(VIEW_DIR) CHECK=netlist MODE=$$mode $(OPENROAD) scripts/views_check.tcl || status=1; \
	done; \
	exit $$status

# ======================================================================
# Own checks on the routed block
# ======================================================================

FINAL_DB      := $(BUILD_DIR)/final.odb
FINAL_NETLIST := $(BUILD_DIR)/final.v
SIGNOFF_OUT   := build/signoff/venc
SLOW_SPEF     := $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
CHECK_DIR     := $(BUILD_DIR)/checks
HOLD_PREFIX   := hold
HOLD_PASSES   := cts func slow $(BUILD_DIR)/hold_func_slow.txt cts func fast $(BUILD_DIR)/hold_func_fast.txt \
                 cts shift slow $(BUILD_DIR)/hold_shift_slow.txt cts shift fast $(BUILD_DIR)/hold_shift_fast.txt \
                 cts capture slow $(BUILD_DIR)/hold_capture_slow.txt cts capture fast $(BUILD_DIR)/hold_capture_fast.txt \
                 route func slow+fast $(BUILD_DIR)/hold_func_route.txt
HOLD_ECO      := eco func slow+fast $(BUILD_DIR)/hold_eco_func.txt eco shift slow+fast $(BUILD_DIR)/hold_eco_shift.txt \
                 eco capture slow+fast $(BUILD_DIR)/hold_eco_capture.txt
OPENROAD_RUN  := openroad -no_init -no_splash -exit

# Both modes are reported, and the target fails if either misses.
clock-report:
	@mkdir -p $(CHECK_DIR)
	status=0; \
	DATABASE=$(FINAL_DB) SPEF=$(SLOW_SPEF) SDC=$(FUNC_SDC) MODE=func CLOCKS="core_clk mem_clk tx_clk" \
	  REPORT=$(CHECK_DIR)/clock_tree_func.txt $(OPENROAD_RUN) scripts/clock_tree_report.tcl || status=1; \
	DATABASE=$(FINAL_DB) SPEF=$(SLOW_SPEF) SDC=constraints/venc_shift.sdc MODE=shift CLOCKS=scan_clk \
	  REPORT=$(CHECK_DIR)/clock_tree_shift.txt $(OPENROAD_RUN) scripts/clock_tree_report.tcl || status=1; \
	exit $$status

# A routed ECO list that does not exist yet is reported as absent.
hold-report:
	@mkdir -p $(CHECK_DIR)
	DATABASE=$(FINAL_DB) SDC=$(FUNC_SDC) HOLD_PREFIX=$(HOLD_PREFIX) HOLD_PASSES="$(HOLD_PASSES)" \
	  HOLD_ECO_PASSES="$(HOLD_ECO)" REPORT=$(CHECK_DIR)/hold_cells.txt CELL_REPORT=$(CHECK_DIR)/hold_cells_by_cell.txt \
	  $(OPENROAD_RUN) scripts/hold_cell_report.tcl

# The activity runs take many minutes each, so they rerun only when the
# netlist's content or a bench file changes, and never build the netlist.
POWER_DIR     := $(CHECK_DIR)/power
IDLE_ACTIVITY := $(POWER_DIR)/idle.vcd
FULL_ACTIVITY := $(POWER_DIR)/workload.saif

power-activity: $(IDLE_ACTIVITY) $(FULL_ACTIVITY)

$(POWER_DIR)/netlist.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(FINAL_NETLIST) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A speed grade names its own design description, whose first clock sets
# the core_clk period of both runs. ACTIVITY_ONLY=1 keeps the activity of
# a full-load run that fails the bench's pass timing alone.
POWER_DESIGN  ?= design.json
ACTIVITY_ONLY ?=
POWER_ENV     := DESIGN=$(POWER_DESIGN) ACTIVITY_ONLY=$(ACTIVITY_ONLY)

$(IDLE_ACTIVITY): $(POWER_DIR)/netlist.sha256 scripts/power_dump.sh tests/power/venc_idle_tb.sv $(POWER_DESIGN)
	$(POWER_ENV) scripts/power_dump.sh $(FINAL_NETLIST) idle $@

$(FULL_ACTIVITY): $(POWER_DIR)/netlist.sha256 scripts/power_dump.sh tests/power/venc_dump.sv tb/venc_tb.sv $(POWER_DESIGN) \
                  $(wildcard tests/cases/workload.*)
	$(POWER_ENV) scripts/power_dump.sh $(FINAL_NETLIST) workload $@

power-report: power-activity
	python3 scripts/power_report.py --database $(FINAL_DB) --netlist $(FINAL_NETLIST) --sdc $(FUNC_SDC) \
	  --spef $(SLOW_SPEF) --idle $(IDLE_ACTIVITY) --full $(FULL_ACTIVITY) --report $(CHECK_DIR)/power.txt \
	  $(if $(filter 1,$(ACTIVITY_ONLY)),--full-activity-only)

em-check:
	@mkdir -p $(CHECK_DIR)
	python3 scripts/grid_em_check.py --lef $(PLATFORM)/lef/sg13g2_tech.lef \
	  --current $(SIGNOFF_OUT)/ir/VDD.current.csv $(SIGNOFF_OUT)/ir/VSS.current.csv \
	  --database $(FINAL_DB) --report $(CHECK_DIR)/grid_em.txt

# Every own check runs, and the target fails if any of them failed.
own-checks:
	status=0; \
	for check in check-floorplan check-scan xprop clock-report hold-report power-report em-check; do \
	  $(MAKE) $$check PLACED=6_placed || { echo "own check $$check failed"; status=1; }; \
	done; \
	exit $$status

# ======================================================================
# Sign-off
# ======================================================================

# Rebuilds every stage whose inputs changed, down to the GDS, runs the
# whole sign-off, writes and loads the hand-off views and then runs the
# project's own checks, on the release and beside it on the 148.5 MHz
# grade. The target fails if any of them fails.
# RECORD=1 writes the run's figures to runs/signoff.csv, which later runs
# are held to.
RECORD ?=
.PHONY: release-signoff
signoff:
	$(MAKE) -j2 release-signoff grade-signoff

release-signoff: gds
	status=0; \
	signoff run signoff/venc.toml --out $(SIGNOFF_OUT) $(if $(RECORD),--record) || status=1; \
	$(MAKE) views views-check || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# The kit's extra DRC rules, which the sign-off configuration leaves out
# as a release of over 10,000 cells does (most of an hour at this size).
# A copy of the configuration with them switched on runs the drc check
# alone; the run is then no sign-off, and its verdict is SIGNOFF PARTIAL.
EXTRA_DRC_CONFIG := build/venc_extra_drc.toml
drc-extra: gds
	@mkdir -p $(dir $(EXTRA_DRC_CONFIG))
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/venc.toml > $(EXTRA_DRC_CONFIG)
	grep -q '^extra_rules = true$$' $(EXTRA_DRC_CONFIG) || { echo "drc-extra: no extra_rules line to switch on"; exit 1; }
	signoff run $(EXTRA_DRC_CONFIG) --only drc --out build/signoff/venc-extra-drc

# ======================================================================
# Continuous integration
# ======================================================================

# Runs on every landing. Placement goes on to the legal and stitched
# stage, because global placement still lets cells into the macro halos
# and the functional SDC times the stitched scan ports. The 148.5 MHz
# grade gets its bench, its placement and the same checks.
ci:
	python3 model/test_model.py
	signoff run signoff/venc.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff
	$(MAKE) formal
	$(MAKE) $(BUILD_DIR)/6_scan.odb
	signoff run signoff/venc.toml --early $(BUILD_DIR)/6_scan.odb --out build/ci/early
	$(MAKE) check-floorplan PLACED=6_placed
	$(MAKE) check-scan
	$(MAKE) xprop
	$(MAKE) grade-bench
	$(MAKE) grade-reads
	$(MAKE) grade-stitch
	signoff run signoff/venc_148.toml --early build/venc_148/6_scan.odb --out build/ci/early_148
	$(MAKE) grade-check-floorplan

# ======================================================================
# 148.5 MHz grade
# ======================================================================

include flow/venc_148/venc_148.mk
