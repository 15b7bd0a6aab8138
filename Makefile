# KIT
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIBS := $(KIT_DIR)/lib/NLDM
VTS := RVT LVT SLVT
CELL_LEFS := $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SLOW_LIBS := $(foreach vt,$(VTS),$(KIT_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(KIT_LIBS)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(KIT_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIBS)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIBS)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

# RUNS
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
THREADS := 4
LIMIT := timeout 3600
PYTHON := python3
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# TOP LEVEL
TOP_BUILD := build/l1d_top
TOP_FILES := $(call design_files,designs/l1d_top.json)
TOP_SDC := constraints/l1d_top.sdc
TOP_MODE_SDCS := $(wildcard constraints/l1d_top_*.sdc)
TOP_FLOW_SDC := constraints/l1d_top_func.sdc

# PARTITION VIEWS
# The top is built against the views of the routed partition once its routing exists, and against
# an abstract of the placed partition before that.
PART_BUILD := build/l1d_part
PART_VIEWS := $(if $(wildcard $(PART_BUILD)/6_final.def),$(PART_BUILD)/views,$(TOP_BUILD)/abstract)
PART_LEF := $(PART_VIEWS)/l1d_part.lef
PART_LIB := $(PART_VIEWS)/l1d_part_SS.lib

.PHONY: all test signoff model clean-top FORCE
.PHONY: synth floorplan place early
.PHONY: synth-top abstract-part floorplan-top place-top early-top check-top check-part check-cases bench-top bench-part

all: place

# A step that fails leaves no output behind, so that its stamp cannot pass it off as done.
.DELETE_ON_ERROR:

include $(wildcard tools/*.mk)

synth: synth-part synth-top
floorplan: floorplan-part floorplan-top
place: place-part place-top
early: early-part early-top

# CONTENT STAMPS
# A step is redone when the content of its inputs or its settings changes, whatever their dates.
# Each step names its inputs in STEP_INPUTS and its settings in STEP_SETTINGS; the stamp is
# rewritten only when their hash changes.
$(TOP_BUILD)/stamps/%.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $($*_INPUTS) && echo '$($*_SETTINGS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

# TOP SYNTHESIS
synth_INPUTS = tools/synth.tcl $(TOP_SDC) designs/l1d_top.json $(TOP_FILES) $(PART_LIB)
synth_SETTINGS = $(TOP_FILES)
synth-top: $(TOP_BUILD)/synth/l1d_top.v

$(TOP_BUILD)/stamps/synth.sha: $(PART_LIB)

$(TOP_BUILD)/synth/l1d_top.v: $(TOP_BUILD)/stamps/synth.sha
	$(SYNTHESIZE_TOP) > $(TOP_BUILD)/synth.log 2>&1

# PARTITION ABSTRACT
corner_libs = $(foreach vt,$(VTS),$(KIT_LIBS)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(KIT_LIBS)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(KIT_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(KIT_LIBS)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(KIT_LIBS)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)
abstract_INPUTS = flow/top/part_abstract.tcl constraints/l1d_part.sdc $(PART_BUILD)/5_placed.odb
abstract-part: $(PART_LEF) $(PART_VIEWS)/l1d_part_TT.lib $(PART_VIEWS)/l1d_part_FF.lib

$(TOP_BUILD)/stamps/abstract.sha: $(PART_BUILD)/5_placed.def

$(TOP_BUILD)/abstract/l1d_part_%.lib: $(TOP_BUILD)/stamps/abstract.sha
	mkdir -p $(@D)
	PART_DB=$(PART_BUILD)/5_placed.odb PART_SDC=constraints/l1d_part.sdc ABSTRACT=$(@D) PART_CORNER=$* \
	    PART_LIBS="$(call corner_libs,$*)" $(LAYOUT) flow/top/part_abstract.tcl > $(TOP_BUILD)/abstract_$*.log 2>&1

$(TOP_BUILD)/abstract/l1d_part.lef: $(TOP_BUILD)/abstract/l1d_part_SS.lib

# TOP LAYOUT
layout_settings = THREADS=$(THREADS) KIT_DIR=$(KIT_DIR) CELL_LEFS="$(CELL_LEFS)" SLOW_LIBS="$(SLOW_LIBS)" \
    PART_LEF=$(PART_LEF) PART_LIB=$(PART_LIB) TOP_SDC=$(TOP_FLOW_SDC) FLOW_DIR=flow/top RESULTS=$(TOP_BUILD) \
    DONT_USE_CELLS="$(TOP_DONT_USE)" NETLIST=$(TOP_BUILD)/synth/l1d_top.v
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

floorplan_INPUTS = $(TOP_BUILD)/synth/l1d_top.v $(PART_LEF) $(PART_LIB) $(TOP_SDC) $(TOP_MODE_SDCS) flow/top/read_design.tcl \
    flow/top/read_constraints.tcl flow/top/floorplan.tcl flow/top/scan_swap.tcl flow/top/pins.tcl flow/top/power_grid.tcl
floorplan_SETTINGS = $(layout_settings)
floorplan-top: $(TOP_BUILD)/floorplan.odb

$(TOP_BUILD)/stamps/floorplan.sha: $(TOP_BUILD)/synth/l1d_top.v $(PART_LEF) $(PART_LIB)

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/stamps/floorplan.sha
	$(layout_settings) $(LAYOUT) flow/top/floorplan.tcl > $(TOP_BUILD)/floorplan.log 2>&1

place_INPUTS = $(TOP_BUILD)/floorplan.odb flow/top/place.tcl flow/top/scan_stitch.tcl
place_SETTINGS = $(layout_settings)
place-top: $(TOP_BUILD)/placed.def

$(TOP_BUILD)/stamps/place.sha: $(TOP_BUILD)/floorplan.odb

$(TOP_BUILD)/placed.def: $(TOP_BUILD)/stamps/place.sha
	$(layout_settings) $(LAYOUT) flow/top/place.tcl > $(TOP_BUILD)/place.log 2>&1

# TOP CHECKS
early-top: $(TOP_BUILD)/placed.def abstract-part
	$(LIMIT) signoff run signoff/l1d_top.toml --early $(TOP_BUILD)/placed.def -D part_views=$(PART_VIEWS)

check-top: $(TOP_BUILD)/placed.def
	CHECK_LEVEL=top CHECK_DEF=$(TOP_BUILD)/placed.def $(LAYOUT_CHECK) scripts/check_floorplan.tcl

check-part: $(PART_BUILD)/5_placed.def
	CHECK_LEVEL=part CHECK_DEF=$(PART_BUILD)/5_placed.def $(LAYOUT_CHECK) scripts/check_floorplan.tcl

bench-top:
	$(LIMIT) signoff run signoff/l1d_top.toml --only lock,design,bench -D part_views=$(PART_VIEWS)

bench-part:
	$(LIMIT) signoff run signoff/l1d_part.toml --only lock,design,bench

# TEST
# What CI runs on every landing. Each step runs even where an earlier one failed, and the last line counts them.
TEST_STEPS := bench-part bench-top place-part early-part check-part place-top early-top check-top check-cases

test:
	@passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The floorplan check must fail on a placed top whose tag macro is upside down, and for that reason.
check-cases: $(PART_LEF)
	mkdir -p $(TOP_BUILD)
	! CHECK_LEVEL=top CHECK_DEF=tests/cases/top_tag_macro_upside_down.def $(LAYOUT_CHECK) scripts/check_floorplan.tcl \
	    > $(TOP_BUILD)/check_case.log 2>&1
	grep -q "is R180, not N or FN" $(TOP_BUILD)/check_case.log

# SIGN-OFF
# Runs what exists so far; routing, GDS and views follow.
signoff: place
	$(LIMIT) signoff run signoff/l1d_part.toml
	$(LIMIT) signoff run signoff/l1d_top.toml -D part_views=$(PART_VIEWS)

# MODELS
model:
	model/run.sh

clean-top:
	rm -rf $(TOP_BUILD)
