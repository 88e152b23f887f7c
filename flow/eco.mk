# Error mask ECO

# The ECO patches a copy of the sources under build/eco, and edits each revision's released top in a folder
# of its own. Release 1.3's folders are only read, so make still rebuilds them as they were.
ECO_SOURCE_DIR := build/eco/src
ECO_DESIGN_JSON := build/eco/design.json
ECO_SYNTH_DIR := build/vdec_top/synth-eco
ECO_DIR := build/vdec_top/$(REV)-eco
RELEASE_DIR := build/vdec_top/$(REV)

.PHONY: eco-sources eco-synth eco-xcheck eco-unit eco-formal eco-start eco-edit eco-route eco-finish

# Patched copy of the sources and its design file
ECO_SOURCE_INPUTS = eco/apply.sh flow/eco_design.py design.json $(sort $(wildcard eco/error_mask/*)) \
	$(shell find rtl tb model tests -type f ! -path '*/__pycache__/*' ! -path '*/.pytest_cache/*' | sort)
eco-sources: $(ECO_DESIGN_JSON)

build/eco/src.stamp: FORCE
	@flow/stamp.sh $@ $(ECO_SOURCE_INPUTS)

# The error_mask run takes the place of the errors run, whose traffic it repeats before its own phases, since
# a bench may have twelve runs at most. Its cases exist only in the patched copy, so it reads them there.
$(ECO_DESIGN_JSON): build/eco/src.stamp
	rm -rf $(ECO_SOURCE_DIR)
	eco/apply.sh $(ECO_SOURCE_DIR)
	$(PYTHON) $(ECO_SOURCE_DIR)/tests/gen_cases.py error_mask
	$(PYTHON) flow/eco_design.py $(ECO_SOURCE_DIR) $@ \
		--replace +test=errors "+test=error_mask +cases=$(ECO_SOURCE_DIR)/tests/cases"

# Synthesis of the patched copy, the reference for equivalence
# The stage's own rule makes it in a second make, where SYNTH_DIR names this folder.
eco-synth: $(ECO_SYNTH_DIR)/synth.v

ifneq ($(SYNTH_DIR),$(ECO_SYNTH_DIR))
$(ECO_SYNTH_DIR)/synth.v: FORCE $(ECO_DESIGN_JSON) build/lib/unpacked
	$(MAKE) LEVEL=vdec_top DESIGN_JSON=$(ECO_DESIGN_JSON) SYNTH_DIR=$(ECO_SYNTH_DIR) synth
endif

# Four-state reset check of the patched top
eco-xcheck: $(ECO_DESIGN_JSON)
	bash tests/top/run_xcheck.sh $(ECO_SOURCE_DIR)/rtl build/eco/xcheck

# Unit bench and proof of the patched register block, each also on a copy that uses the stored mask
# The copy is one cycle late at status_error, so both must fail there.
eco-unit: $(ECO_DESIGN_JSON)
	bash eco/error_mask/run_regs_tb.sh $(ECO_SOURCE_DIR)
	bash eco/error_mask/run_regs_tb.sh $(ECO_SOURCE_DIR) --expect-fail-with eco/error_mask/stored_mask.patch

eco-formal: $(ECO_DESIGN_JSON)
	bash eco/error_mask/run_regs_formal.sh $(ECO_SOURCE_DIR)
	bash eco/error_mask/run_regs_formal.sh $(ECO_SOURCE_DIR) --expect-fail-with eco/error_mask/stored_mask.patch

# Physical ECO of a released top, always at LEVEL=vdec_top
ifeq ($(LEVEL),vdec_top)

# Start from a copy of the released final database
eco-start: $(ECO_DIR)/start.odb

$(ECO_DIR)/start.stamp: FORCE $(RELEASE_DIR)/final.gds
	@flow/stamp.sh $@ $(RELEASE_DIR)/final.odb $(RELEASE_DIR)/final.spef $(RELEASE_DIR)/scan_chains.txt

$(ECO_DIR)/start.odb: $(ECO_DIR)/start.stamp $(RELEASE_DIR)/final.gds
	cp $(RELEASE_DIR)/final.spef $(ECO_DIR)/start.spef
	cp $(RELEASE_DIR)/scan_chains.txt $(ECO_DIR)/start_scan_chains.txt
	cp $(RELEASE_DIR)/final.odb $@

# Add the error mask cells, place them, and join them to the clock and a scan chain
eco-edit: $(ECO_DIR)/eco_edit.odb

$(ECO_DIR)/eco_edit.stamp: FORCE $(ECO_DIR)/start.odb $(ECO_SYNTH_DIR)/synth.v
	@flow/stamp.sh $@ $(ECO_DIR)/start.odb $(ECO_DIR)/start_scan_chains.txt $(ECO_SYNTH_DIR)/synth.v $(COMMON_TCL) \
		$(BLOCK_VIEWS) flow/corners.tcl eco/error_mask.tcl

# The edit adds the new flops to scan_chains.txt, so each run starts again from the release's chains.
$(ECO_DIR)/eco_edit.odb: $(ECO_DIR)/eco_edit.stamp $(ECO_DIR)/start.odb
	cp $(ECO_DIR)/start_scan_chains.txt $(ECO_DIR)/scan_chains.txt
	LEVEL=$(LEVEL) REV=$(REV) OUT_DIR=$(ECO_DIR) ECO_NETLIST=$(ECO_SYNTH_DIR)/synth.v \
		$(OPENROAD) eco/error_mask.tcl 2>&1 | tee $(ECO_DIR)/eco_edit.log

# Route the touched nets and repair them
eco-route: $(ECO_DIR)/eco_hold.odb

$(ECO_DIR)/eco_route.stamp: FORCE $(ECO_DIR)/eco_edit.odb
	@flow/stamp.sh $@ $(ECO_DIR)/eco_edit.odb $(ECO_DIR)/eco_nets.txt $(COMMON_TCL) $(BLOCK_VIEWS) flow/corners.tcl \
		flow/eco_common.tcl flow/eco_route.tcl flow/$(LEVEL)/cts.tcl flow/$(LEVEL)/route.tcl

$(ECO_DIR)/eco_hold.odb: $(ECO_DIR)/eco_route.stamp $(ECO_DIR)/eco_edit.odb
	LEVEL=$(LEVEL) REV=$(REV) OUT_DIR=$(ECO_DIR) $(OPENROAD) flow/eco_route.tcl 2>&1 | tee $(ECO_DIR)/eco_route.log

# Final database, DEF, netlist, SPEF and GDS of the ECO
eco-finish: $(ECO_DIR)/final.gds

$(ECO_DIR)/finish.stamp: FORCE $(ECO_DIR)/eco_hold.odb
	@flow/stamp.sh $@ $(ECO_DIR)/eco_hold.odb $(COMMON_TCL) $(BLOCK_VIEWS) flow/corners.tcl $(FINISH_SCRIPT) \
		flow/stream.py flow/$(LEVEL)/route.tcl

$(ECO_DIR)/final.gds: $(ECO_DIR)/finish.stamp $(ECO_DIR)/eco_hold.odb
	LEVEL=$(LEVEL) REV=$(REV) OUT_DIR=$(ECO_DIR) $(OPENROAD) $(FINISH_SCRIPT) 2>&1 | tee $(ECO_DIR)/finish.log

else
eco-start eco-edit eco-route eco-finish:
	$(MAKE) LEVEL=vdec_top $@
endif
