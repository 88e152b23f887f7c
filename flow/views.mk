# Hand-off views

VIEWS_DIR := $(CHECK_DIR)/views
VIEW_ROLES := slow typical fast
VIEW_MODES := func shift
VIEW_COPIES := $(addprefix $(VIEWS_DIR)/$(LEVEL),.gds .v .spef)
VIEW_LIBS := $(VIEW_ROLES:%=$(VIEWS_DIR)/$(LEVEL)_%.lib)
VIEW_SDCS := $(VIEW_MODES:%=$(VIEWS_DIR)/$(LEVEL).%.sdc)
VIEW_INPUTS := $(addprefix $(CHECK_DIR)/,final.odb final.v final.gds final.spef)

# The top's views are timed with the slice's abstract, and checked against the slice's own views.
ifeq ($(LEVEL),vdec_top)
VIEW_BLOCK_FILES := $(SLICE_DIR)/abstract/vdec_slice.lef $(VIEW_ROLES:%=$(SLICE_DIR)/abstract/vdec_slice_%.lib)
CHECK_VIEWS_BLOCK := $(SLICE_DIR)/views
endif

.PHONY: views check-views

views: $(VIEW_COPIES) $(VIEWS_DIR)/$(LEVEL).lef $(VIEW_LIBS) $(VIEW_SDCS)

$(CHECK_DIR)/views.stamp: FORCE $(CHECK_DIR)/final.gds $(BLOCK_VIEWS) build/lib/unpacked
	@flow/stamp.sh $@ $(VIEW_INPUTS) $(COMMON_TCL) $(VIEW_BLOCK_FILES) flow/views.tcl

# Layout, netlist and parasitics as the flow wrote them
# The kit's extraction rules hold one corner, so one SPEF serves every timing corner.
$(VIEW_COPIES): $(VIEWS_DIR)/$(LEVEL).%: $(CHECK_DIR)/views.stamp
	mkdir -p $(VIEWS_DIR)
	cp $(CHECK_DIR)/final.$* $@

# Abstract LEF
$(VIEWS_DIR)/$(LEVEL).lef: $(CHECK_DIR)/views.stamp
	LEVEL=$(LEVEL) REV=$(REV) OUT_DIR=$(CHECK_DIR) VIEW=lef \
		$(OPENROAD) flow/views.tcl 2>&1 | tee $(CHECK_DIR)/views_lef.log

# Timing model of the functional mode, one corner a session
$(VIEWS_DIR)/$(LEVEL)_%.lib: $(CHECK_DIR)/views.stamp
	LEVEL=$(LEVEL) REV=$(REV) OUT_DIR=$(CHECK_DIR) VIEW=liberty CORNER_ROLE=$* SIGNOFF_MODE=func VDEC_ABSTRACT=1 \
		$(OPENROAD) flow/views.tcl 2>&1 | tee $(CHECK_DIR)/views_$*.log

# Constraints of each mode as the tools read them
$(VIEWS_DIR)/$(LEVEL).%.sdc: $(CHECK_DIR)/views.stamp
	LEVEL=$(LEVEL) REV=$(REV) OUT_DIR=$(CHECK_DIR) VIEW=sdc SIGNOFF_MODE=$* \
		$(OPENROAD) flow/views.tcl 2>&1 | tee $(CHECK_DIR)/views_$*.log

# Read every view back
# The check builds nothing, so that a missing view fails.
check-views: build/lib/unpacked
	$(or $(PYTHON_EXE),python3) tests/flow/check_views.py $(LEVEL) $(VIEWS_DIR) $(CHECK_VIEWS_BLOCK) 2>&1 \
		| tee $(CHECK_DIR)/check_views.log
