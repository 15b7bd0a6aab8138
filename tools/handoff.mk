# HAND-OFF VIEWS
# The GDS of both levels and the partition's LEF and Liberty come from the levels' own steps.
PART_HANDOFF := $(PART_BUILD)/handoff
TOP_HANDOFF := $(TOP_BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
# The views do not depend on the thread count, so they take four and leave room for other runs.
HANDOFF_THREADS := 4
HANDOFF_LAYOUT = THREADS=$(HANDOFF_THREADS) KIT_DIR=$(KIT_DIR) $(LIMIT) laypnr -exit
SRAM_LIBS := $(KIT_LIBS)/fakeram_256x64.lib $(KIT_LIBS)/fakeram7_256x32.lib $(KIT_LIBS)/fakeram7_256x34.lib

# Each level's modes and their SDC files, as its sign-off configuration and the files that it includes
# list them: NAME=FILE,FILE.
toml_modes = $(shell $(PYTHON) -c 'import sys, tomllib; read = lambda path: tomllib.load(open(path, "rb")); \
    top = read(sys.argv[1]); included = top.get("include", []); \
    parts = [top] + [read(path) for path in ([included] if isinstance(included, str) else included)]; \
    print(" ".join(mode["name"] + "=" + ",".join(mode["sdc"]) for part in parts for mode in part.get("mode", [])))' $(1))
mode_names = $(foreach entry,$(1),$(firstword $(subst =, ,$(entry))))
mode_sdcs = $(subst $(handoff_comma), ,$(patsubst $(2)=%,%,$(filter $(2)=%,$(1))))
handoff_comma := ,
PART_MODES := $(call toml_modes,signoff/l1d_part.toml)
TOP_MODES := $(call toml_modes,signoff/l1d_top.toml)

.PHONY: handoff handoff-part handoff-top view-check-part view-check-top view-check-cases flat-timing flat-timing-part flat-timing-cases

# The partition is routed in a make of its own first, so that a clean checkout builds the top against
# the routed partition's views and not the placed abstract.
handoff:
	$(MAKE) --no-print-directory gds-part views-part
	$(MAKE) --no-print-directory handoff-part handoff-top view-check-part view-check-top

handoff-part: gds-part views-part $(PART_HANDOFF)/l1d_part.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(PART_HANDOFF)/l1d_part_$(corner).spef) \
    $(foreach mode,$(call mode_names,$(PART_MODES)),$(PART_HANDOFF)/l1d_part_$(mode).sdc)

handoff-top: gds-top $(TOP_HANDOFF)/l1d_top.v $(TOP_HANDOFF)/west_pins.txt $(TOP_HANDOFF)/l1d_top.lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(TOP_HANDOFF)/l1d_top_$(corner).spef $(TOP_HANDOFF)/l1d_top_$(corner).lib) \
    $(foreach mode,$(call mode_names,$(TOP_MODES)),$(TOP_HANDOFF)/l1d_top_$(mode).sdc)

# PARTITION
# One content stamp serves every corner and mode, as for the partition's views.
part_handoff_INPUTS = $(PART_BUILD)/6_final.odb $(PART_SDC) signoff/l1d_part.toml flow/handoff.tcl
part_handoff_SETTINGS = $(HANDOFF_LAYOUT) $(FLOW_HOME)

$(PART_BUILD)/stamps/handoff.sha: $(PART_BUILD)/6_final.def

$(PART_HANDOFF)/l1d_part.v: $(PART_BUILD)/stamps/handoff.sha
	mkdir -p $(@D)
	HANDOFF_VIEWS=netlist HANDOFF_DB=$(PART_BUILD)/6_final.odb HANDOFF_DIR=$(@D) \
	    $(HANDOFF_LAYOUT) flow/handoff.tcl > $(@D)/netlist.log 2>&1

$(PART_HANDOFF)/l1d_part_%.spef: $(PART_BUILD)/stamps/handoff.sha
	mkdir -p $(@D)
	HANDOFF_VIEWS=spef HANDOFF_CORNER=$* HANDOFF_DB=$(PART_BUILD)/6_final.odb HANDOFF_DIR=$(@D) \
	    $(HANDOFF_LAYOUT) flow/handoff.tcl > $(@D)/spef_$*.log 2>&1

$(PART_HANDOFF)/l1d_part_%.sdc: $(PART_BUILD)/stamps/handoff.sha
	mkdir -p $(@D)
	HANDOFF_VIEWS=sdc HANDOFF_MODE=$* HANDOFF_SDC="$(call mode_sdcs,$(PART_MODES),$*)" \
	    HANDOFF_LIBS="$(call corner_libs,SS) $(KIT_LIBS)/fakeram_256x64.lib $(KIT_LIBS)/fakeram7_256x32.lib" \
	    HANDOFF_DB=$(PART_BUILD)/6_final.odb HANDOFF_DIR=$(@D) $(HANDOFF_LAYOUT) flow/handoff.tcl > $(@D)/sdc_$*.log 2>&1

# TOP LEVEL
# One content stamp serves every view of the top. The timing models read the partition's view of
# their own corner.
TOP_PART_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(PART_VIEWS)/l1d_part_$(corner).lib)
handoff_INPUTS = $(TOP_BUILD)/final.odb $(TOP_SDC) $(TOP_MODE_SDCS) $(TOP_PART_LIBS) signoff/l1d_top.toml \
    signoff/l1d_top.common.toml flow/handoff.tcl
handoff_SETTINGS = $(HANDOFF_LAYOUT) $(FLOW_HOME)

$(TOP_BUILD)/stamps/handoff.sha: $(TOP_BUILD)/final.def $(TOP_PART_LIBS)

$(TOP_HANDOFF)/l1d_top.v: $(TOP_BUILD)/stamps/handoff.sha
	mkdir -p $(@D)
	HANDOFF_VIEWS="netlist pins" HANDOFF_DB=$(TOP_BUILD)/final.odb HANDOFF_DIR=$(@D) \
	    $(HANDOFF_LAYOUT) flow/handoff.tcl > $(@D)/netlist.log 2>&1

$(TOP_HANDOFF)/west_pins.txt: $(TOP_HANDOFF)/l1d_top.v

$(TOP_HANDOFF)/l1d_top_%.spef: $(TOP_BUILD)/stamps/handoff.sha
	mkdir -p $(@D)
	HANDOFF_VIEWS=spef HANDOFF_CORNER=$* HANDOFF_DB=$(TOP_BUILD)/final.odb HANDOFF_DIR=$(@D) \
	    $(HANDOFF_LAYOUT) flow/handoff.tcl > $(@D)/spef_$*.log 2>&1

$(TOP_HANDOFF)/l1d_top_%.sdc: $(TOP_BUILD)/stamps/handoff.sha
	mkdir -p $(@D)
	HANDOFF_VIEWS=sdc HANDOFF_MODE=$* HANDOFF_SDC="$(call mode_sdcs,$(TOP_MODES),$*)" \
	    HANDOFF_LIBS="$(call corner_libs,SS) $(KIT_LIBS)/fakeram7_256x34.lib $(PART_LIB)" \
	    HANDOFF_DB=$(TOP_BUILD)/final.odb HANDOFF_DIR=$(@D) $(HANDOFF_LAYOUT) flow/handoff.tcl > $(@D)/sdc_$*.log 2>&1

# The chip places the top as a macro. Its Liberty holds the functional mode, one corner a session.
top_view_libs = $(call corner_libs,$(1)) $(KIT_LIBS)/fakeram7_256x34.lib $(PART_VIEWS)/l1d_part_$(1).lib

$(TOP_HANDOFF)/l1d_top_%.lib: $(TOP_BUILD)/stamps/handoff.sha
	mkdir -p $(@D)
	HANDOFF_VIEWS=model HANDOFF_CORNER=$* HANDOFF_MODE=func HANDOFF_SDC="$(call mode_sdcs,$(TOP_MODES),func)" \
	    HANDOFF_LIBS="$(call top_view_libs,$*)" HANDOFF_DB=$(TOP_BUILD)/final.odb HANDOFF_DIR=$(@D) \
	    $(HANDOFF_LAYOUT) flow/handoff.tcl > $(@D)/model_$*.log 2>&1

$(TOP_HANDOFF)/l1d_top.lef: $(TOP_BUILD)/stamps/handoff.sha
	mkdir -p $(@D)
	HANDOFF_VIEWS=lef HANDOFF_DB=$(TOP_BUILD)/final.odb HANDOFF_DIR=$(@D) \
	    $(HANDOFF_LAYOUT) flow/handoff.tcl > $(@D)/lef.log 2>&1

# VIEW CHECK
# Each level's Liberty of each corner against its routed layout's own timing at its ports, in the
# functional mode: setup and hold at every input, clock-to-output and the combinational arcs at every
# output. Each run prints its verdicts, and the figures of every compared arc go to
# view_check_CORNER.txt beside the level's hand-off views.
VIEW_CHECK_CORNERS := $(HANDOFF_CORNERS)
view_check = VIEW_LIB=$(strip $(1)) VIEW_CORNER=$(strip $(2)) VIEW_REPORT=$(strip $(3)) VIEW_DB=$(4) VIEW_LIBS="$(5)" \
    VIEW_SDC="$(6)" VIEW_MODE=func $(HANDOFF_LAYOUT) scripts/check_view_timing.tcl
top_view_check = $(call view_check,$(1),$(2),$(3),$(TOP_BUILD)/final.odb,$(call top_view_libs,$(strip $(2))),\
    $(call mode_sdcs,$(TOP_MODES),func))
part_view_check = $(call view_check,$(1),$(2),$(3),$(PART_BUILD)/6_final.odb,$(call corner_libs,$(strip $(2))) \
    $(KIT_LIBS)/fakeram_256x64.lib $(KIT_LIBS)/fakeram7_256x32.lib,$(call mode_sdcs,$(PART_MODES),func))
view_check_step = { $(call $(1),$(2),$(4),$(3)/view_check_$(4).txt); } > $(3)/view_check_$(4).log 2>&1 || status=1; \
    grep -E "^(FAIL|VIEW|check_view_timing)" $(3)/view_check_$(4).log || tail -n 3 $(3)/view_check_$(4).log;

view-check-top: $(foreach corner,$(VIEW_CHECK_CORNERS),$(TOP_HANDOFF)/l1d_top_$(corner).lib)
	@status=0; $(foreach corner,$(VIEW_CHECK_CORNERS),\
	    $(call view_check_step,top_view_check,$(TOP_HANDOFF)/l1d_top_$(corner).lib,$(TOP_HANDOFF),$(corner))) exit $$status

view-check-part: views-part
	@mkdir -p $(PART_HANDOFF); status=0; $(foreach corner,$(VIEW_CHECK_CORNERS),\
	    $(call view_check_step,part_view_check,$(PART_BUILD)/views/l1d_part_$(corner).lib,$(PART_HANDOFF),$(corner))) exit $$status

# The view check must fail on a view whose setup at one input is 5 ps short, and on the typical view
# taken for the slow one.
view-check-cases: $(TOP_HANDOFF)/l1d_top_SS.lib $(TOP_HANDOFF)/l1d_top_TT.lib
	mkdir -p $(CHECK_BUILD)/cases
	awk -f tests/cases/top_view_setup_short.awk $< > $(CHECK_BUILD)/cases/l1d_top_setup_short.lib
	@$(call expect_failure,$(call top_view_check,$(CHECK_BUILD)/cases/l1d_top_setup_short.lib,SS,\
	    $(CHECK_BUILD)/cases/view_setup_short.txt),view_setup_short,FAIL setup ld0_req_valid clk rising)
	@$(call expect_failure,$(call top_view_check,$(TOP_HANDOFF)/l1d_top_TT.lib,SS,\
	    $(CHECK_BUILD)/cases/view_typical.txt),view_typical,FAIL setup)

# FLAT TIMING
# Both levels' netlists and parasitics in one design, every mode at the slow and the fast corner, one
# corner and mode a session. Each run prints its verdicts; the table follows, also into table.txt beside
# the runs' logs and paths, and any failed run fails the target.
FLAT_CORNERS := SS FF
FLAT_PARTS := u_part0 u_part1 u_part2 u_part3
FLAT_HEADER := corner mode     setup_wns   setup_tns  failing   hold_wns    hold_tns  failing  unconstrained
flat_step = { $(1); } > $(2).log 2>&1 || { status=1; echo "FAILED $(notdir $(2))"; tail -n 3 $(2).log; }; \
    grep -E "^(note|parasitics|ok|open|FAIL)" $(2).log || true;
flat_part = FLAT_DESIGN=l1d_part FLAT_NETLISTS=$(PART_HANDOFF)/l1d_part.v FLAT_SPEF=$(PART_HANDOFF)/l1d_part_$(1).spef \
    FLAT_LIBS="$(call corner_libs,$(1)) $(SRAM_LIBS)" FLAT_CORNER=$(1) FLAT_MODE=$(2) \
    FLAT_SDC="$(call mode_sdcs,$(PART_MODES),$(2))" FLAT_REPORTS=$(PART_BUILD)/flat_timing \
    $(3) $(HANDOFF_LAYOUT) scripts/flat_timing.tcl
flat_top = FLAT_DESIGN=l1d_top FLAT_NETLISTS="$(TOP_HANDOFF)/l1d_top.v $(PART_HANDOFF)/l1d_part.v" \
    FLAT_SPEF=$(TOP_HANDOFF)/l1d_top_$(1).spef FLAT_PART_CELL=l1d_part FLAT_PARTS="$(FLAT_PARTS)" \
    FLAT_PART_SPEF=$(PART_HANDOFF)/l1d_part_$(1).spef FLAT_LIBS="$(call corner_libs,$(1)) $(SRAM_LIBS)" \
    FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_SDC="$(call mode_sdcs,$(TOP_MODES),$(2))" \
    FLAT_REPORTS=$(TOP_BUILD)/flat_timing $(3) $(HANDOFF_LAYOUT) scripts/flat_timing.tcl
flat_table = { echo "$(FLAT_HEADER)"; for corner in $(FLAT_CORNERS); do for mode in $(call mode_names,$(2)); do \
    cat $(1)/$${corner}_$${mode}.txt 2>/dev/null || echo "$$corner $$mode no figures"; done; done; } | tee $(1)/table.txt

flat-timing-part: $(PART_HANDOFF)/l1d_part.v $(foreach corner,$(FLAT_CORNERS),$(PART_HANDOFF)/l1d_part_$(corner).spef)
	@rm -rf $(PART_BUILD)/flat_timing; mkdir -p $(PART_BUILD)/flat_timing; status=0; \
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(call mode_names,$(PART_MODES)),\
	    $(call flat_step,$(call flat_part,$(corner),$(mode)),$(PART_BUILD)/flat_timing/$(corner)_$(mode)))) \
	$(call flat_table,$(PART_BUILD)/flat_timing,$(PART_MODES)); exit $$status

flat-timing: $(TOP_HANDOFF)/l1d_top.v $(PART_HANDOFF)/l1d_part.v \
    $(foreach corner,$(FLAT_CORNERS),$(TOP_HANDOFF)/l1d_top_$(corner).spef $(PART_HANDOFF)/l1d_part_$(corner).spef)
	@rm -rf $(TOP_BUILD)/flat_timing; mkdir -p $(TOP_BUILD)/flat_timing; status=0; \
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(call mode_names,$(TOP_MODES)),\
	    $(call flat_step,$(call flat_top,$(corner),$(mode)),$(TOP_BUILD)/flat_timing/$(corner)_$(mode)))) \
	$(call flat_table,$(TOP_BUILD)/flat_timing,$(TOP_MODES)); exit $$status

# The flat timing must fail on a top whose netlist leaves out a partition, on a missing SPEF and on
# a SPEF that holds only the clock net.
FLAT_CASE := tests/cases/flat_timing_part_left_out
flat-timing-cases: $(PART_HANDOFF)/l1d_part.v $(PART_HANDOFF)/l1d_part_SS.spef
	mkdir -p $(CHECK_BUILD)/cases
	@$(call expect_failure,$(call flat_top,SS,func,FLAT_NETLISTS="$(FLAT_CASE)/l1d_top.v $(PART_HANDOFF)/l1d_part.v" \
	    FLAT_SPEF=$(FLAT_CASE)/l1d_top.spef FLAT_REPORTS=$(CHECK_BUILD)/cases/flat_timing),flat_timing_part_left_out,\
	    the netlist holds the l1d_part instances {u_part0 u_part1 u_part2})
	@$(call expect_failure,$(call flat_part,SS,func,FLAT_SPEF=$(PART_HANDOFF)/l1d_part_missing.spef \
	    FLAT_REPORTS=$(CHECK_BUILD)/cases/flat_timing),flat_timing_missing_spef,cannot read '$(PART_HANDOFF)/l1d_part_missing.spef')
	@$(call expect_failure,$(call flat_part,SS,func,FLAT_SPEF=tests/cases/flat_timing_unannotated/l1d_part.spef \
	    FLAT_REPORTS=$(CHECK_BUILD)/cases/flat_timing),flat_timing_unannotated,FAIL [0-9]* loaded drivers have no parasitics)
