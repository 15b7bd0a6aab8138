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
# Every layout step runs on eight threads, in CI, in make signoff and in the recorded runs alike, since the
# placer and the repairs give a different layout for another count. The command line cannot change it.
override THREADS := 8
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
# an abstract of the placed partition before that. The choice is made when make reads this file, so
# the targets that route the top from a clean checkout (gds-top, handoff, signoff) route the
# partition in a make of their own first.
PART_BUILD := build/l1d_part
PART_VIEWS := $(if $(wildcard $(PART_BUILD)/6_final.def),$(PART_BUILD)/views,$(TOP_BUILD)/abstract)
PART_LEF := $(PART_VIEWS)/l1d_part.lef
PART_LIB := $(PART_VIEWS)/l1d_part_SS.lib

.PHONY: all test signoff signoff-levels signoff-part-level signoff-top-level signoff-top-layout model clean-top FORCE
.PHONY: synth floorplan place early
.PHONY: synth-top abstract-part floorplan-top place-top cts-top route-top eco-top gds-top picture-top early-top check-top check-part check-cases
.PHONY: flow-check-top flow-check-part flow-check-slew-case flow-check-sourced-case
.PHONY: bench-top bench-part
.PHONY: pin-order check-pin-order pin-order-cases
.PHONY: macro-power-part macro-power-top macro-power-cases
.PHONY: ir-estimate ir-estimate-cases

all: place

# A step that fails leaves no output behind, so that its stamp cannot pass it off as done.
.DELETE_ON_ERROR:

# Release 1.3's ECO rules (eco/eco.mk, tools/eco.mk) are kept out of the build.
include $(filter-out tools/eco.mk,$(wildcard tools/*.mk))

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
# The last step of the top's flow that CI runs, checks and proves equal to the RTL: placed, cts or final.
TOP_LAST := final
TOP_LAST_STEP := $(if $(filter final,$(TOP_LAST)),route-top,$(if $(filter cts,$(TOP_LAST)),cts-top,place-top))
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

place_INPUTS = $(TOP_BUILD)/floorplan.odb flow/top/place.tcl flow/top/scan_stitch.tcl flow/scan_chains.tcl
place_SETTINGS = $(layout_settings)
place-top: $(TOP_BUILD)/placed.def

$(TOP_BUILD)/stamps/place.sha: $(TOP_BUILD)/floorplan.odb

$(TOP_BUILD)/placed.def: $(TOP_BUILD)/stamps/place.sha
	$(layout_settings) $(LAYOUT) flow/top/place.tcl > $(TOP_BUILD)/place.log 2>&1

cts_INPUTS = $(TOP_BUILD)/placed.odb $(PART_VIEWS)/l1d_part_FF.lib flow/top/read_corners.tcl flow/top/cts.tcl flow/macro_clocks.tcl flow/top/part_clocks.tcl \
    flow/top/report.tcl
cts_SETTINGS = $(layout_settings)
cts-top: $(TOP_BUILD)/cts.def

$(TOP_BUILD)/stamps/cts.sha: $(TOP_BUILD)/placed.def $(PART_VIEWS)/l1d_part_FF.lib

$(TOP_BUILD)/cts.def: $(TOP_BUILD)/stamps/cts.sha
	$(layout_settings) $(LAYOUT) flow/top/cts.tcl > $(TOP_BUILD)/cts.log 2>&1

route_INPUTS = $(TOP_BUILD)/cts.odb flow/top/route.tcl tools/routed_repair.tcl
route_SETTINGS = $(layout_settings)
route-top: $(TOP_BUILD)/final.def

$(TOP_BUILD)/stamps/route.sha: $(TOP_BUILD)/cts.def

$(TOP_BUILD)/routed.def: $(TOP_BUILD)/stamps/route.sha
	$(layout_settings) $(LAYOUT) flow/top/route.tcl > $(TOP_BUILD)/route.log 2>&1

# The last repair rounds on the routed top, then fill, the router's check and the reports.
eco_INPUTS = $(TOP_BUILD)/routed.odb flow/top/eco.tcl flow/top/report.tcl tools/routed_repair.tcl
eco_SETTINGS = $(layout_settings)
eco-top: $(TOP_BUILD)/final.def

$(TOP_BUILD)/stamps/eco.sha: $(TOP_BUILD)/routed.def

$(TOP_BUILD)/final.def: $(TOP_BUILD)/stamps/eco.sha
	$(layout_settings) $(LAYOUT) flow/top/eco.tcl > $(TOP_BUILD)/eco.log 2>&1

gds_INPUTS = $(TOP_BUILD)/final.odb $(PART_BUILD)/6_final.gds flow/top/gds.tcl flow/top/gds_merge.py
gds_SETTINGS = $(layout_settings)
# Like make signoff and make handoff, the routed top routes the partition in a make of its own first,
# since a make that starts without the partition's routing builds the top against its placed abstract.
gds-top:
	$(MAKE) --no-print-directory gds-part views-part
	$(MAKE) --no-print-directory $(TOP_BUILD)/final.gds

$(TOP_BUILD)/stamps/gds.sha: $(TOP_BUILD)/final.def $(PART_BUILD)/6_final.gds

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/stamps/gds.sha
	$(layout_settings) PART_GDS=$(PART_BUILD)/6_final.gds $(LAYOUT) flow/top/gds.tcl > $(TOP_BUILD)/gds.log 2>&1
	$(LIMIT) $(PYTHON_EXE) flow/top/gds_merge.py $(TOP_BUILD)/final.gds $(PART_BUILD)/6_final.gds >> $(TOP_BUILD)/gds.log 2>&1

# TOP PICTURE
# The routed top as drawn from its DEF, for the README.
picture_INPUTS = $(TOP_BUILD)/final.def $(PART_LEF) scripts/picture_top.tcl
picture_SETTINGS = $(FLOW_HOME)
picture-top: doc/images/l1d_top.png

$(TOP_BUILD)/stamps/picture.sha: $(TOP_BUILD)/final.def

doc/images/l1d_top.png: $(TOP_BUILD)/stamps/picture.sha
	QT_QPA_PLATFORM=offscreen PART_LEF=$(PART_LEF) TOP_DEF=$(TOP_BUILD)/final.def PICTURE=$@ \
	    $(LIMIT) openroad -no_splash -exit scripts/picture_top.tcl > $(TOP_BUILD)/picture.log 2>&1

# TOP CHECKS
early-top: $(TOP_BUILD)/placed.def abstract-part
	$(LIMIT) signoff run signoff/l1d_top.toml --early $(TOP_BUILD)/placed.def -D part_views=$(PART_VIEWS)

check-top: $(TOP_BUILD)/placed.def
	CHECK_LEVEL=top CHECK_DEF=$(TOP_BUILD)/placed.def $(LAYOUT_CHECK) scripts/check_floorplan.tcl

# FLOW CHECKS
# The last layout of each level: macros, supplies, routes, router DRC and slack in functional operation.
flow_check = CHECK_LEVEL=$(1) CHECK_DESIGN=$(2) CHECK_SDC=$(3) CHECK_LIBS="$(SLOW_LIBS) $(4)" CHECK_TREE=$(strip $(5)) \
    CHECK_DRC=$(strip $(6)) $(LAYOUT_CHECK) scripts/check_flow.tcl

flow-check-part: $(PART_BUILD)/6_final.def
	$(call flow_check,l1d_part,$(PART_BUILD)/6_final.odb,constraints/l1d_part.sdc,\
	    $(KIT_LIBS)/fakeram_256x64.lib $(KIT_LIBS)/fakeram7_256x32.lib,1,$(PART_BUILD)/final_drc.rpt)

flow-check-top: $(TOP_BUILD)/$(TOP_LAST).def
	$(call flow_check,l1d_top,$(TOP_BUILD)/$(TOP_LAST).odb,$(TOP_FLOW_SDC),$(KIT_LIBS)/fakeram7_256x34.lib $(PART_LIB),\
	    $(if $(filter placed,$(TOP_LAST)),0,1),$(if $(filter final,$(TOP_LAST)),$(TOP_BUILD)/final_drc.rpt))

check-part: $(PART_BUILD)/5_placed.def
	CHECK_LEVEL=part CHECK_DEF=$(PART_BUILD)/5_placed.def $(LAYOUT_CHECK) scripts/check_floorplan.tcl

# The mutants run the bench on the RTL as the mutant check reads it, once for each mutant, and coverage
# is held from the RTL freeze on.
bench-top:
	$(LIMIT) signoff run signoff/l1d_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) -D part_views=$(PART_VIEWS)

bench-part:
	$(LIMIT) signoff run signoff/l1d_part.toml --only lock,design,bench,coverage,mutants -j $(THREADS)

# TEST
# What CI runs on every landing. Each step runs even where an earlier one failed, and the last line counts them.
# The partition is routed before the top is built, so that the top reads its routed views, and the top's
# equivalence is proved on the last layout that its flow reaches. The view check's cases need the routed
# top's Liberty views, which take about a minute to write and check.
TEST_STEPS := bench-part bench-top place-part early-part check-part route-part flow-check-part \
    place-top early-top check-top $(TOP_LAST_STEP) flow-check-top check-cases check-own check-cases-own \
    clock-tree-cases flat-timing-cases flow-check-slew-case flow-check-sourced-case \
    $(if $(filter final,$(TOP_LAST)),view-check-cases) check-pin-order pin-order-cases ir-estimate-cases equiv-part equiv-top


test:
	@passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step EQUIV_TOP_LAYOUT=$(TOP_BUILD)/$(TOP_LAST); then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The floorplan and flow checks must fail on a placed top whose tag macro is upside down, and for that reason.
check-cases: $(PART_LEF)
	mkdir -p $(TOP_BUILD)
	! CHECK_LEVEL=top CHECK_DEF=tests/cases/top_tag_macro_upside_down.def $(LAYOUT_CHECK) scripts/check_floorplan.tcl \
	    > $(TOP_BUILD)/check_case.log 2>&1
	grep -q "is R180, not N or FN" $(TOP_BUILD)/check_case.log
	! $(call flow_check,l1d_top,tests/cases/top_tag_macro_upside_down.def,$(TOP_FLOW_SDC),\
	    $(KIT_LIBS)/fakeram7_256x34.lib $(PART_LIB),0,) > $(TOP_BUILD)/flow_check_case.log 2>&1
	grep -q "FAIL macro .*u_tag.u_macro is R180" $(TOP_BUILD)/flow_check_case.log

# The flow check must fail on the last layout of the top under a slew limit of 60 ps, which its long nets do
# not meet, and for that reason.
flow-check-slew-case: $(TOP_BUILD)/$(TOP_LAST).def
	! $(call flow_check,l1d_top,$(TOP_BUILD)/$(TOP_LAST).odb,tests/cases/top_slew_limit_tight.sdc,\
	    $(KIT_LIBS)/fakeram7_256x34.lib $(PART_LIB),$(if $(filter placed,$(TOP_LAST)),0,1),\
	    $(if $(filter final,$(TOP_LAST)),$(TOP_BUILD)/final_drc.rpt)) > $(TOP_BUILD)/flow_check_slew_case.log 2>&1
	grep -q "FAIL .* pins over their slew limit at the slow corner" $(TOP_BUILD)/flow_check_slew_case.log

# The flow check must fail where a file that the mode's SDC sources holds the driver of ld0_rsp_valid
# constant and the mode limits that port's slew to 15 ps, which only the lifted constant breaks.
flow-check-sourced-case: $(TOP_BUILD)/$(TOP_LAST).def
	! $(call flow_check,l1d_top,$(TOP_BUILD)/$(TOP_LAST).odb,tests/cases/top_constant_in_sourced_file/mode.sdc,\
	    $(KIT_LIBS)/fakeram7_256x34.lib $(PART_LIB),$(if $(filter placed,$(TOP_LAST)),0,1),\
	    $(if $(filter final,$(TOP_LAST)),$(TOP_BUILD)/final_drc.rpt)) > $(TOP_BUILD)/flow_check_sourced_case.log 2>&1
	grep -q "case analysis lifted from 3 objects" $(TOP_BUILD)/flow_check_sourced_case.log
	grep -q "^  ld0_rsp_valid .* (VIOLATED)" $(TOP_BUILD)/flow_check_sourced_case.log
	grep -q "FAIL 1 pins over their slew limit at the slow corner" $(TOP_BUILD)/flow_check_sourced_case.log

# SIGN-OFF
# What ships is the partition and the top. Both levels go to GDS and hand-off views, and the partition's
# sign-off runs beside the top's layout and the own checks of both levels. The top's sign-off starts
# when the partition's has ended, because it counts each partition with the power of the partition's
# own run. The IR share and the macro power checks, which read the runs of both levels, come last. A
# failing step stops none of the later ones, and make signoff fails if any step failed.
# Release 1.2's run on 15 cores and 48 GB (tools/README.rst, Sign-off time): builds 2 minutes; the
# partition's sign-off 30, beside the top's layout and own checks (12); the top's sign-off 43; 75
# minutes in all. Each time-out allows a machine 2.5 times slower with a third to spare.
# SIGNOFF_RECORD=--record writes the rows of runs/signoff.csv.
SIGNOFF_PART_LIMIT := timeout 7200
SIGNOFF_TOP_LIMIT := timeout 10800
SIGNOFF_PART_JOBS := 4
SIGNOFF_TOP_JOBS := 12
SIGNOFF_RECORD ?=

# Each step is a make of its own, since the top picks the routed partition's views only once the
# partition's routing exists when make reads this file.
signoff:
	$(MAKE) --no-print-directory gds-part views-part
	status=0; \
	$(MAKE) --no-print-directory -k -j 2 signoff-part-level signoff-top-layout || status=1; \
	$(MAKE) --no-print-directory signoff-top-level || status=1; \
	$(MAKE) --no-print-directory -k check-ir-share macro-power-part macro-power-top macro-power-cases || status=1; \
	exit $$status

signoff-top-layout:
	$(MAKE) --no-print-directory gds-top handoff
	$(MAKE) --no-print-directory -k check-part check-top check-own-routed flat-timing

signoff-part-level:
	test -f $(PART_BUILD)/6_final.def
	$(SIGNOFF_PART_LIMIT) signoff run signoff/l1d_part.toml -j $(SIGNOFF_PART_JOBS) $(SIGNOFF_RECORD)

signoff-top-level:
	$(SIGNOFF_TOP_LIMIT) signoff run signoff/l1d_top.toml -j $(SIGNOFF_TOP_JOBS) -D part_views=$(PART_VIEWS) $(SIGNOFF_RECORD)

signoff-levels: signoff-part-level
	$(MAKE) --no-print-directory signoff-top-level

# MACRO POWER
# Each macro of a routed level must count at least the specification's power in that level's sign-off
# run, with what the limits add.
macro_power = $(PYTHON) scripts/check_macro_power.py signoff/$(1).limits.toml build/signoff/$(1)/power/instances.tsv $(2)

macro-power-part:
	$(call macro_power,l1d_part,$(PART_BUILD)/6_final.def)

macro-power-top:
	$(call macro_power,l1d_top,$(TOP_BUILD)/final.def)

# The check must fail on the partition's table with one data macro at 2.4 mW, and on a table that is
# not there.
MACRO_POWER_CASE = $(CHECK_BUILD)/cases/macro_power_low.tsv
macro-power-cases:
	mkdir -p $(CHECK_BUILD)/cases
	awk -F '\t' 'BEGIN { OFS = "\t" } $$2 == "fakeram_256x64" && !done { $$6 = 0.0024; done = 1 } { print }' \
	    build/signoff/l1d_part/power/instances.tsv > $(MACRO_POWER_CASE)
	@$(call expect_failure,$(PYTHON) scripts/check_macro_power.py signoff/l1d_part.limits.toml $(MACRO_POWER_CASE) \
	    $(PART_BUILD)/6_final.def,macro_power_low,FAIL .* (fakeram_256x64) counts 2.400 mW$(comma) under 2.5 mW)
	@$(call expect_failure,$(PYTHON) scripts/check_macro_power.py signoff/l1d_part.limits.toml $(CHECK_BUILD)/cases/missing.tsv \
	    $(PART_BUILD)/6_final.def,macro_power_missing,FAIL cannot read)

# MODELS
model:
	model/run.sh

clean-top:
	rm -rf $(TOP_BUILD)

# BUMP FEED POINTS
# The sign-off's IR drop analysis feeds the top at these points. Rewrite them whenever the bump plan or
# the M9 straps change.
bump-sources: $(TOP_BUILD)/final.def
	$(PYTHON) scripts/bump_sources.py $< > signoff/l1d_top.bumps.toml

# IR DROP ESTIMATE
# OpenROAD's grid analysis of the routed top, with the instance power of the sign-off run in IR_RUN
# (the folder given to signoff run --out) and the bump points of the sign-off's configuration.
# IR_SCALE_LAYERS="M8 M9" IR_SCALE=0.5 halves the resistance of those layers, to judge a grid change,
# and IR_NETS=VSS analyses one net alone.
IR_RUN ?= build/signoff
IR_BUILD ?= build/ir
IR_SCALE_LAYERS ?=
IR_SCALE ?= 1
IR_NETS ?= VDD VSS
# The run's power is taken at TT, whose supply is 0.7 V.
IR_SUPPLY := 0.7
ir_estimate = KIT_DIR=$(KIT_DIR) CELL_LEFS="$(CELL_LEFS)" PART_LEF=$(PART_LEF) IR_DEF=$(TOP_BUILD)/final.def \
    IR_RUN=$(1) IR_BUMPS=$(2) IR_NET=$(3) IR_LIMITS=signoff/l1d_top.limits.toml IR_SUPPLY=$(IR_SUPPLY) \
    IR_SCALE_LAYERS="$(IR_SCALE_LAYERS)" IR_SCALE=$(IR_SCALE) IR_OUT=$(IR_BUILD) \
    $(LIMIT) openroad -no_splash -no_init -threads 4 -exit scripts/ir_estimate.tcl

# Each net is analysed in a session of its own. Both in one session took over 12 GB, and the machine
# ended it for want of memory.
ir-estimate:
	mkdir -p $(IR_BUILD)
	for net in $(IR_NETS); do \
	    $(call ir_estimate,$(IR_RUN),signoff/l1d_top.bumps.toml,$$net) > $(IR_BUILD)/$$net.log 2>&1 || \
	        { tail -n 20 $(IR_BUILD)/$$net.log; exit 1; }; \
	done
	grep -E "^(layer|power|partition)" $(IR_BUILD)/$(firstword $(IR_NETS)).log
	grep -h "^ir_estimate" $(foreach net,$(IR_NETS),$(IR_BUILD)/$(net).log)

# The estimate must fail on a run folder that is not there and on a bump file that is not there.
ir-estimate-cases:
	mkdir -p $(CHECK_BUILD)/cases $(IR_BUILD)
	@$(call expect_failure,$(call ir_estimate,$(CHECK_BUILD)/cases/no_run,signoff/l1d_top.bumps.toml,VSS),ir_estimate_no_run,\
	    FAIL cannot read the sign-off run '$(CHECK_BUILD)/cases/no_run')
	@$(call expect_failure,$(call ir_estimate,$(IR_RUN),$(CHECK_BUILD)/cases/no_bumps.toml,VSS),ir_estimate_no_bumps,\
	    FAIL cannot read .*the bump points '$(CHECK_BUILD)/cases/no_bumps.toml')

# PIN ORDER
# The routed top's pins by edge, for the chip's integration. The table is read from the top's DEF as it
# stands and make routes nothing for it, so rewrite it whenever the top is routed again.
pin-order:
	tclsh scripts/pin_order.tcl $(TOP_BUILD)/final.def > doc/pin_order.rst.new || { rm -f doc/pin_order.rst.new; exit 1; }
	mv doc/pin_order.rst.new doc/pin_order.rst

# The routed top's west edge must run in the order that the interface document specifies, and the
# committed table must be the one that the routed top of this build gives.
check-pin-order: $(TOP_BUILD)/final.def
	tclsh scripts/pin_order.tcl $(TOP_BUILD)/final.def > $(TOP_BUILD)/pin_order.rst
	tclsh scripts/check_pin_order.tcl doc/interface.rst $(TOP_BUILD)/pin_order.rst
	$(call same_pin_order,$(TOP_BUILD)/pin_order.rst)

same_pin_order = ( cmp -s doc/pin_order.rst $(1) || { echo "FAIL doc/pin_order.rst is not the table of $(1): make pin-order"; exit 1; } )

# The check must fail on a routed order with the store handshake swapped, two bits of a way bus swapped
# and rst_n missing, each for its own reason, on a table that is not there, on an interface document
# without the west edge order, and on a committed table that differs from the routed top's.
PIN_ORDER_CASE = $(CHECK_BUILD)/cases/pin_order_faults.rst
PIN_ORDER_MISSING = $(CHECK_BUILD)/cases/missing.rst
PIN_ORDER_UNSPECIFIED = $(CHECK_BUILD)/cases/interface_without_order.rst
pin-order-cases:
	mkdir -p $(CHECK_BUILD)/cases
	sed -f tests/cases/pin_order_faults.sed doc/pin_order.rst > $(PIN_ORDER_CASE)
	@$(call expect_failure,tclsh scripts/check_pin_order.tcl doc/interface.rst $(PIN_ORDER_CASE),pin_order_faults,\
	    FAIL west edge: port 15 is st_req_ready$(comma) the specification has st_req_valid)
	grep -q "FAIL west edge: the bits of ld1_rsp_way run 2 1 0 from the north" $(CHECK_BUILD)/cases/pin_order_faults.log
	grep -q "FAIL west edge: pins missing (1): rst_n" $(CHECK_BUILD)/cases/pin_order_faults.log
	@$(call expect_failure,tclsh scripts/check_pin_order.tcl doc/interface.rst $(PIN_ORDER_MISSING),pin_order_missing,\
	    cannot read '$(PIN_ORDER_MISSING)')
	sed '/^West edge order$$/,/^Loads$$/{/^Loads$$/!d}' doc/interface.rst > $(PIN_ORDER_UNSPECIFIED)
	@$(call expect_failure,tclsh scripts/check_pin_order.tcl $(PIN_ORDER_UNSPECIFIED) doc/pin_order.rst,pin_order_unspecified,\
	    has no west edge order)
	@$(call expect_failure,$(call same_pin_order,$(PIN_ORDER_CASE)),pin_order_stale,FAIL doc/pin_order.rst is not the table)
