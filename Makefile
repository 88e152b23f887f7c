# Argonaut-VDEC build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

LEVEL ?= vdec_slice
REV ?= base

SLICE_DESIGN_JSON ?= designs/vdec_slice.json
ifeq ($(LEVEL),vdec_top)
DESIGN_JSON ?= design.json
else
DESIGN_JSON ?= $(SLICE_DESIGN_JSON)
endif

SYNTH_DIR := build/$(LEVEL)/synth
BUILD_DIR := build/$(LEVEL)/$(REV)
SLICE_DIR := build/vdec_slice/$(REV)

# Folder of the final database that the checks and views read
CHECK_DIR ?= $(BUILD_DIR)

YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -exit
PYTHON ?= python3

# RTL named by the design file, without the simulation models
RTL_FILES = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("rtl/models/")))' $(DESIGN_JSON) 2>/dev/null)

COMMON_TCL := flow/platform.tcl flow/load.tcl flow/checks.tcl flow/$(LEVEL)/settings.tcl \
	$(wildcard flow/$(LEVEL)/$(REV).tcl) constraints/$(LEVEL).sdc
ifeq ($(LEVEL),vdec_top)
BLOCK_VIEWS := $(SLICE_DIR)/abstract/vdec_slice.lef $(SLICE_DIR)/abstract/vdec_slice_slow.lib
endif

# Stage scripts that differ by level
# The top builds its own clock trunk, and streams the slices from their own GDS.
CTS_SCRIPT := flow/cts.tcl
CTS_INPUTS := flow/cts.tcl
FINISH_SCRIPT := flow/finish.tcl
ifeq ($(LEVEL),vdec_top)
CTS_SCRIPT := flow/top_clock.tcl
CTS_INPUTS := flow/top_clock.tcl flow/output_ports.tcl flow/eco_common.tcl
FINISH_SCRIPT := flow/top_finish.tcl
endif

.PHONY: eco-hold signoff check-port-slack check-clock-tree check-cell-mix check-flat-timing xcheck equiv-fetch compare-pins ci test-model function-top function-slice all synth floorplan pdn global place abstract image routing-image early ci-flow check-flow clean-level FORCE

all: place

# Unpacked Liberty
build/lib/unpacked:
	mkdir -p build/lib
	for file in $(FLOW_HOME)/platforms/asap7/lib/NLDM/*.lib.gz; do gunzip -c $$file > build/lib/$$(basename $$file .gz); done
	cp $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*_nldm_220123.lib build/lib/
	touch $@

# Each stage's stamp holds the content of its inputs, and the stage runs again only when that changes. A stamp
# depends on the stage before it, so that it reads that stage's new output rather than the old one. A stage's
# output depends on its stamp alone and on its inputs only for their order, so that an input written again with
# the same content, such as a slice's abstract, runs nothing again.

# Synthesis
synth: $(SYNTH_DIR)/synth.v

$(SYNTH_DIR)/synth.stamp: FORCE
	@flow/stamp.sh $@ flow/synth.tcl flow/platform.tcl flow/abc.script flow/$(LEVEL)/synthesis.tcl $(RTL_FILES)

$(SYNTH_DIR)/synth.v: $(SYNTH_DIR)/synth.stamp | build/lib/unpacked
	LEVEL=$(LEVEL) OUT_DIR=$(SYNTH_DIR) DESIGN_JSON=$(DESIGN_JSON) \
		$(YOSYS) -q -l $(SYNTH_DIR)/synth.log -c flow/synth.tcl
	grep -A60 "=== design hierarchy ===\|Chip area" $(SYNTH_DIR)/synth_stat.txt | grep -E "cells|Chip area" | tail -3

# Floorplan, macros, taps, pins and scan flops
floorplan: $(BUILD_DIR)/floorplan.odb

$(BUILD_DIR)/floorplan.stamp: FORCE $(SYNTH_DIR)/synth.v $(BLOCK_VIEWS)
	@flow/stamp.sh $@ $(SYNTH_DIR)/synth.v $(COMMON_TCL) $(BLOCK_VIEWS) flow/floorplan.tcl flow/pins.tcl \
		flow/scan_swap.tcl flow/$(LEVEL)/macros.tcl flow/$(LEVEL)/pins.tcl

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.stamp | $(SYNTH_DIR)/synth.v $(BLOCK_VIEWS)
	LEVEL=$(LEVEL) REV=$(REV) OUT_DIR=$(BUILD_DIR) NETLIST=$(SYNTH_DIR)/synth.v \
		$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD_DIR)/floorplan.log

# Power grid
pdn: $(BUILD_DIR)/pdn.odb

$(BUILD_DIR)/pdn.stamp: FORCE $(BUILD_DIR)/floorplan.odb
	@flow/stamp.sh $@ $(BUILD_DIR)/floorplan.odb $(COMMON_TCL) $(BLOCK_VIEWS) flow/pdn.tcl flow/$(LEVEL)/pdn.tcl

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/pdn.stamp | $(BUILD_DIR)/floorplan.odb
	LEVEL=$(LEVEL) REV=$(REV) OUT_DIR=$(BUILD_DIR) $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD_DIR)/pdn.log

# Global placement and scan chains
global: $(BUILD_DIR)/global.odb

$(BUILD_DIR)/global.stamp: FORCE $(BUILD_DIR)/pdn.odb
	@flow/stamp.sh $@ $(BUILD_DIR)/pdn.odb $(COMMON_TCL) $(BLOCK_VIEWS) flow/global.tcl flow/scan_stitch.tcl

$(BUILD_DIR)/global.odb: $(BUILD_DIR)/global.stamp | $(BUILD_DIR)/pdn.odb
	LEVEL=$(LEVEL) REV=$(REV) OUT_DIR=$(BUILD_DIR) $(OPENROAD) flow/global.tcl 2>&1 | tee $(BUILD_DIR)/global.log

# Repair and detailed placement
place: $(BUILD_DIR)/placed.odb

$(BUILD_DIR)/place.stamp: FORCE $(BUILD_DIR)/global.odb
	@flow/stamp.sh $@ $(BUILD_DIR)/global.odb $(COMMON_TCL) $(BLOCK_VIEWS) flow/place.tcl

$(BUILD_DIR)/placed.odb: $(BUILD_DIR)/place.stamp | $(BUILD_DIR)/global.odb
	LEVEL=$(LEVEL) REV=$(REV) OUT_DIR=$(BUILD_DIR) $(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD_DIR)/place.log

# Clock tree and repair at both corners
cts: $(BUILD_DIR)/cts.odb

$(BUILD_DIR)/cts.stamp: FORCE $(BUILD_DIR)/placed.odb
	@flow/stamp.sh $@ $(BUILD_DIR)/placed.odb $(COMMON_TCL) $(BLOCK_VIEWS) flow/corners.tcl $(CTS_INPUTS) flow/$(LEVEL)/cts.tcl

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.stamp | $(BUILD_DIR)/placed.odb
	LEVEL=$(LEVEL) REV=$(REV) OUT_DIR=$(BUILD_DIR) $(OPENROAD) $(CTS_SCRIPT) 2>&1 | tee $(BUILD_DIR)/cts.log

# Global route and repair
groute: $(BUILD_DIR)/groute.odb

$(BUILD_DIR)/groute.stamp: FORCE $(BUILD_DIR)/cts.odb
	@flow/stamp.sh $@ $(BUILD_DIR)/cts.odb $(COMMON_TCL) $(BLOCK_VIEWS) flow/corners.tcl flow/ports.tcl flow/eco_common.tcl \
		flow/clock_split.tcl flow/global_route.tcl flow/$(LEVEL)/cts.tcl flow/$(LEVEL)/route.tcl

$(BUILD_DIR)/groute.odb: $(BUILD_DIR)/groute.stamp | $(BUILD_DIR)/cts.odb
	LEVEL=$(LEVEL) REV=$(REV) OUT_DIR=$(BUILD_DIR) $(OPENROAD) flow/clock_split.tcl 2>&1 | tee $(BUILD_DIR)/clock_split.log
	LEVEL=$(LEVEL) REV=$(REV) OUT_DIR=$(BUILD_DIR) $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(BUILD_DIR)/global_route.log

# Fill and detailed route
route: $(BUILD_DIR)/route.odb

$(BUILD_DIR)/route.stamp: FORCE $(BUILD_DIR)/groute.odb
	@flow/stamp.sh $@ $(BUILD_DIR)/groute.odb $(COMMON_TCL) $(BLOCK_VIEWS) flow/corners.tcl flow/detail_route.tcl \
		flow/$(LEVEL)/cts.tcl flow/$(LEVEL)/route.tcl

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/route.stamp | $(BUILD_DIR)/groute.odb
	LEVEL=$(LEVEL) REV=$(REV) OUT_DIR=$(BUILD_DIR) $(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(BUILD_DIR)/detail_route.log

# Timing, slew and hold ECO on the routed database, a mending round on its extraction, then flavour swaps
eco: $(BUILD_DIR)/eco.odb

$(BUILD_DIR)/eco.stamp: FORCE $(BUILD_DIR)/route.odb
	@flow/stamp.sh $@ $(BUILD_DIR)/route.odb $(COMMON_TCL) $(BLOCK_VIEWS) flow/corners.tcl flow/ports.tcl flow/eco.tcl flow/eco_common.tcl flow/eco_mend.tcl flow/eco_reference.tcl flow/eco_swap.tcl \
		flow/$(LEVEL)/cts.tcl flow/$(LEVEL)/route.tcl flow/$(LEVEL)/eco.tcl

$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/eco.stamp | $(BUILD_DIR)/route.odb
	LEVEL=$(LEVEL) REV=$(REV) OUT_DIR=$(BUILD_DIR) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD_DIR)/eco.log
	LEVEL=$(LEVEL) REV=$(REV) OUT_DIR=$(BUILD_DIR) $(OPENROAD) flow/eco_mend.tcl 2>&1 | tee $(BUILD_DIR)/eco_mend.log
	LEVEL=$(LEVEL) REV=$(REV) OUT_DIR=$(BUILD_DIR) $(OPENROAD) flow/eco_reference.tcl 2>&1 | tee $(BUILD_DIR)/eco_reference.log
	LEVEL=$(LEVEL) REV=$(REV) OUT_DIR=$(BUILD_DIR) $(OPENROAD) flow/eco_swap.tcl 2>&1 | tee $(BUILD_DIR)/eco_swap.log

# Last hold repair by register flavour
eco-hold: $(BUILD_DIR)/eco_hold.odb

$(BUILD_DIR)/eco_hold.stamp: FORCE $(BUILD_DIR)/eco.odb
	@flow/stamp.sh $@ $(BUILD_DIR)/eco.odb $(COMMON_TCL) $(BLOCK_VIEWS) flow/corners.tcl flow/eco_hold.tcl flow/$(LEVEL)/cts.tcl

$(BUILD_DIR)/eco_hold.odb: $(BUILD_DIR)/eco_hold.stamp | $(BUILD_DIR)/eco.odb
	LEVEL=$(LEVEL) REV=$(REV) OUT_DIR=$(BUILD_DIR) $(OPENROAD) flow/eco_hold.tcl 2>&1 | tee $(BUILD_DIR)/eco_hold.log

# Final database, DEF, netlist, SPEF and GDS
finish: $(BUILD_DIR)/final.gds

$(BUILD_DIR)/finish.stamp: FORCE $(BUILD_DIR)/eco_hold.odb
	@flow/stamp.sh $@ $(BUILD_DIR)/eco_hold.odb $(COMMON_TCL) $(BLOCK_VIEWS) flow/corners.tcl $(FINISH_SCRIPT) flow/stream.py \
		flow/$(LEVEL)/route.tcl

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/finish.stamp | $(BUILD_DIR)/eco_hold.odb
	LEVEL=$(LEVEL) REV=$(REV) OUT_DIR=$(BUILD_DIR) $(OPENROAD) $(FINISH_SCRIPT) 2>&1 | tee $(BUILD_DIR)/finish.log

# Clock tree of a final level: skew, insertion delay, RAM or slice clock offset (ps) and clock-pin slew at TT
# At the top, each slice pin counts with the slice's own mean insertion delay from the slice's check. Every
# flop and slice is held to 5% of the period from the mean, as sign-off holds port registers, and the top's
# insertion delay to one period.
ifeq ($(LEVEL),vdec_top)
CLOCK_TREE_LIMITS ?= 117.6 1176 60 58.8
CLOCK_TREE_BLOCK := BLOCK_CLOCK_LOG=$(SLICE_DIR)/clock_tree.log
else
CLOCK_TREE_LIMITS ?= 30 250 60 40
endif
check-clock-tree: $(CHECK_DIR)/final.gds
	LEVEL=$(LEVEL) REV=$(REV) $(CLOCK_TREE_BLOCK) tests/signoff/clock_tree.sh $(CHECK_DIR)/final.odb $(CLOCK_TREE_LIMITS) \
		2>&1 | tee $(CHECK_DIR)/clock_tree.log

# Worst slack of each port interface of the final top: setup at SS, hold at FF
check-port-slack: $(CHECK_DIR)/final.gds
	REV=$(REV) tests/signoff/port_slack.sh $(CHECK_DIR)/final.odb $(CHECK_DIR)/final.spef 2>&1 | tee $(CHECK_DIR)/port_slack.log

# Scan shift through every chain of the final netlist
# The top's core_clk chains run on through the slices, so the top also reads the slice's netlist and chains.
ifeq ($(LEVEL),vdec_top)
SCAN_SHIFT_SLICE := $(SLICE_DIR)/final.v $(SLICE_DIR)/scan_chains.txt
endif
check-scan-shift: $(CHECK_DIR)/final.gds
	tests/signoff/scan_shift.sh $(CHECK_DIR)/final.v $(CHECK_DIR)/scan_chains.txt $(CHECK_DIR)/scan_shift \
		$(SCAN_SHIFT_SLICE) 2>&1 | tee $(CHECK_DIR)/scan_shift.log

# Threshold mix of a final level, at most 35% SLVT cells; the slice's utilization limit is 55%
# The top has no utilization target of its own, so its limit is the whole core.
ifeq ($(LEVEL),vdec_top)
UTILIZATION_LIMIT ?= 100
else
UTILIZATION_LIMIT ?= 55
endif
check-cell-mix:
	LEVEL=$(LEVEL) REV=$(REV) OUT_DIR=$(CHECK_DIR) DATABASE=$(CHECK_DIR)/final.odb UTILIZATION_LIMIT=$(UTILIZATION_LIMIT) \
		SLVT_LIMIT=35 $(OPENROAD) tests/signoff/cell_mix.tcl 2>&1 | tee $(CHECK_DIR)/cell_mix.log

# Flat timing of the final top with every slice as its netlist and parasitics, against the top's own timing
# It reads the top at any LEVEL, so the folder setting counts only at LEVEL=vdec_top.
FLAT_TIMING_DIR := $(if $(filter vdec_top,$(LEVEL)),$(CHECK_DIR),build/vdec_top/$(REV))
check-flat-timing:
	tests/signoff/flat_timing.sh $(FLAT_TIMING_DIR) build/vdec_slice/$(REV) 2>&1 | tee $(FLAT_TIMING_DIR)/flat_timing.log

# Slice abstracts for the top, one corner a session
# They come from the routed slice once it exists, else from the placed one. ABSTRACT_SOURCE=placed
# keeps the placed views for the top's placement runs.
ABSTRACT_SOURCE ?= $(if $(wildcard $(BUILD_DIR)/final.odb),final,placed)
ABSTRACT_INPUTS := $(BUILD_DIR)/$(ABSTRACT_SOURCE).odb $(if $(filter final,$(ABSTRACT_SOURCE)),$(BUILD_DIR)/final.spef)
abstract: $(BUILD_DIR)/abstract/vdec_slice.lef

$(BUILD_DIR)/abstract.stamp: FORCE $(ABSTRACT_INPUTS)
	@flow/stamp.sh $@ $(ABSTRACT_INPUTS) $(COMMON_TCL) flow/abstract.tcl

$(BUILD_DIR)/abstract/vdec_slice.lef: $(BUILD_DIR)/abstract.stamp | $(ABSTRACT_INPUTS)
	mkdir -p $(BUILD_DIR)/abstract
	for role in slow typical fast; do \
		LEVEL=$(LEVEL) REV=$(REV) OUT_DIR=$(BUILD_DIR) CORNER_ROLE=$$role VDEC_ABSTRACT=1 ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) \
			$(OPENROAD) flow/abstract.tcl 2>&1 | tee $(BUILD_DIR)/abstract_$$role.log; \
	done

ifeq ($(LEVEL),vdec_top)
$(SLICE_DIR)/abstract/vdec_slice.lef $(SLICE_DIR)/abstract/vdec_slice_slow.lib: FORCE
	$(MAKE) LEVEL=vdec_slice REV=$(REV) DESIGN_JSON=$(SLICE_DESIGN_JSON) abstract
endif

include flow/views.mk

# Layout picture of a stage
image:
	LEVEL=$(LEVEL) REV=$(REV) OUT_DIR=$(BUILD_DIR) STAGE=$(or $(STAGE),placed) PYTHON_EXE=$(or $(PYTHON_EXE),python3) \
		IMAGE=$(or $(IMAGE),$(BUILD_DIR)/$(or $(STAGE),placed).png) IMAGE_WIDTH=$(or $(IMAGE_WIDTH),600) \
		$(OPENROAD) flow/layout_image.tcl

# Picture of the final GDS with its routing layers, up to TOP_METAL
routing-image:
	$(or $(PYTHON_EXE),python3) flow/gds_image.py $(BUILD_DIR)/final.gds $(or $(IMAGE),$(BUILD_DIR)/final_routing.png) \
		$(or $(IMAGE_WIDTH),600) $(or $(TOP_METAL),9)

# Checks of the placed design against the floorplan and scan plan
check-flow:
	LEVEL=$(LEVEL) REV=$(REV) OUT_DIR=$(BUILD_DIR) STAGE=$(or $(STAGE),placed) \
		$(OPENROAD) tests/flow/check_floorplan.tcl 2>&1 | tee $(BUILD_DIR)/check_floorplan.log

# Early sign-off: the placed slice and the synthesized top
early:
	$(MAKE) LEVEL=vdec_slice REV=base global
	signoff run signoff/vdec_slice.toml --early build/vdec_slice/base/global.odb
	$(MAKE) LEVEL=vdec_top REV=base synth
	signoff run signoff/vdec_top.toml --early build/vdec_top/synth/synth.v

# Continuous integration: the slice through global placement, its checks, and the early runs
ci-flow:
	$(MAKE) LEVEL=vdec_slice REV=base global
	$(MAKE) LEVEL=vdec_slice REV=base STAGE=global check-flow
	$(MAKE) early

# Whole build of both levels and both revisions to GDS, the sign-off command and the project's own checks
# The revisions build side by side (slice at 8 threads, then top at 8 and 6), and each level's checks run
# beside the next build. Each step logs to build/make_signoff/, and the target fails if any step failed.
REVISIONS ?= base b
SIGNOFF_JOBS ?= 4
# SIGNOFF_RECORD names the configurations whose sign-off renews its rows of runs/signoff.csv, e.g. vdec_top.
SIGNOFF_RECORD ?=

signoff:
	MAKE="$(MAKE)" REVISIONS="$(REVISIONS)" SIGNOFF_JOBS=$(SIGNOFF_JOBS) SIGNOFF_RECORD="$(SIGNOFF_RECORD)" flow/make_signoff.sh

# Test command of the README: model tests, function checks of both levels, the slice flow and early runs
ci: test-model function-top function-slice ci-flow
	@echo "ci: 4 passed, 0 failed"

test-model:
	$(PYTHON) -m pytest -q model

function-top:
	signoff run signoff/vdec_top.toml --only lock,design,bench,coverage,mutants --out build/ci/vdec_top.function

function-slice:
	signoff run signoff/vdec_slice.toml --only lock,design,bench,coverage,mutants --out build/ci/vdec_slice.function

# Four-state reset check of the top in Icarus
xcheck:
	bash tests/top/run_xcheck.sh

# Fetch unit against its frozen RTL
equiv-fetch:
	bash tests/fetch/run_equiv.sh

# Pins of revision B against the base revision
PINS_BASE_DIR ?= build/vdec_top/base
PINS_NEW_DIR ?= build/vdec_top/b
compare-pins:
	BASE_ODB=$(PINS_BASE_DIR)/$(or $(STAGE),floorplan).odb NEW_ODB=$(PINS_NEW_DIR)/$(or $(STAGE),floorplan).odb \
		$(OPENROAD) tests/flow/compare_pins.tcl

clean-level:
	rm -rf $(BUILD_DIR)

FORCE:
