# Out of the build: the Makefile leaves this file out, and eco/eco.mk says at which commit it runs.
# WAY FENCE ECO
# Release 1.3's top is the routed top of the frozen design with the way fence brought in by scripted
# edits. Each stage writes a database of its own under a content stamp, so that a change restarts the
# ECO from the stage that it touches. The base top's steps are not redone unless their own inputs
# change.
ECO_TOP := $(ECO_TOP_BUILD)
ECO_PATCHED := build/eco/src/patches.txt
ECO_FILES := $(patsubst rtl/%,build/eco/src/rtl/%,$(TOP_FILES))
ECO_HANDOFF := $(ECO_TOP)/handoff
# The ECO's steps run on four threads, beside the sign-off runs that share the machine.
ECO_THREADS := 4

.PHONY: eco synth-eco eco-layout eco-patch eco-place eco-route eco-repair gds-eco handoff-eco eco-timing picture-eco

eco: eco-layout gds-eco handoff-eco

# CONTENT STAMPS
$(ECO_TOP)/stamps/%.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(eco_$*_INPUTS) && echo '$(eco_$*_SETTINGS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco $* inputs changed"; fi

# SYNTHESIS
# The base's script and settings. The modules that the patch changes stay whole, so that their ports
# remain nets, as tools/synth_eco.tcl says; they are the patched files that differ from rtl/, the top
# itself aside.
eco_synth_INPUTS = tools/synth.tcl tools/synth_eco.tcl $(TOP_SDC) designs/l1d_top.json $(ECO_PATCHED) $(ECO_FILES) $(PART_LIB)
eco_synth_SETTINGS = $(ECO_FILES) $(ECO_THREADS)
synth-eco: $(ECO_TOP)/synth/l1d_top.v

$(ECO_TOP)/stamps/synth.sha: $(ECO_PATCHED) $(PART_LIB)

$(ECO_TOP)/synth/l1d_top.v: $(ECO_TOP)/stamps/synth.sha
	keep=$$(for file in $(ECO_FILES); do cmp -s $$file rtl/$$(basename $$file) || basename $$file .v; done | grep -vx l1d_top | tr "\n" " "); \
	echo "kept whole: $$keep" > $(ECO_TOP)/synth.log; \
	SYNTH_THREADS=$(ECO_THREADS) $(LIMIT) gatesyn tools/synth_eco.tcl -top l1d_top -out $(ECO_TOP)/synth -sdc $(TOP_SDC) \
	    -files "$(ECO_FILES)" -box "l1d_part $(PART_LIB)" -keep "$$keep" >> $(ECO_TOP)/synth.log 2>&1

# LAYOUT
eco_settings = THREADS=$(ECO_THREADS) KIT_DIR=$(KIT_DIR) CELL_LEFS="$(CELL_LEFS)" SLOW_LIBS="$(SLOW_LIBS)" \
    PART_LEF=$(PART_LEF) PART_LIB=$(PART_LIB) TOP_SDC=$(TOP_FLOW_SDC) DONT_USE_CELLS="$(TOP_DONT_USE)" FLOW_DIR=flow/eco \
    RESULTS=$(ECO_TOP) BASE_DB=$(TOP_BUILD)/final.odb BASE_NETLIST=$(TOP_BUILD)/synth/l1d_top.v \
    ECO_NETLIST=$(ECO_TOP)/synth/l1d_top.v
ECO_LAYOUT = $(LIMIT) laypnr -threads $(ECO_THREADS) -exit
eco_netlist = printf 'read_db %s\nwrite_verilog %s\n' $(1) $(2) > $(ECO_TOP)/write_netlist.tcl && \
    KIT_DIR=$(KIT_DIR) $(ECO_LAYOUT) $(ECO_TOP)/write_netlist.tcl > $(ECO_TOP)/write_netlist.log 2>&1

# Register by register against the new netlist, in functional operation: exit 0 equal, 1 different.
ECO_PROVE = tclsh tools/eco_diff.tcl -golden $(ECO_TOP)/synth/l1d_top.v $(addprefix -lib ,$(EQCHECK_TOP_LIBS) $(PART_LIB)) \
    -clock clk -clock hclk -clock tck -constant scan_en=0 -constant scan_mode=0 -remove-port scan_out \
    -tie-pin l1d_part:scan_in $(addprefix -ignore-cell ,$(EQCHECK_PHYSICAL))

# Patch: the changed cones on the base's routed database. Each round is proved against the new
# netlist, and the points that differ, with the values that show it, go into the next round, until
# the proof passes.
eco_patch_INPUTS = $(TOP_BUILD)/final.odb $(TOP_BUILD)/synth/l1d_top.v $(ECO_TOP)/synth/l1d_top.v flow/top/read_design.tcl \
    flow/top/read_constraints.tcl $(TOP_FLOW_SDC) \
    flow/eco/patch.tcl flow/eco/netlist.tcl flow/eco/simulate.tcl flow/eco/layout_edits.tcl tools/eco_diff.tcl
eco_patch_SETTINGS = $(eco_settings) $(ECO_PROVE)
eco-patch: $(ECO_TOP)/patched.odb

$(ECO_TOP)/stamps/patch.sha: $(TOP_BUILD)/final.def $(ECO_TOP)/synth/l1d_top.v

$(ECO_TOP)/patched.odb: $(ECO_TOP)/stamps/patch.sha
	rm -f $(ECO_TOP)/proof_*.txt
	for round in 1 2 3 4; do \
	    $(eco_settings) $(ECO_LAYOUT) flow/eco/patch.tcl > $(ECO_TOP)/patch.log 2>&1 || { tail -n 20 $(ECO_TOP)/patch.log; exit 1; }; \
	    grep "^ECO \(endpoints\|cells\)" $(ECO_TOP)/patch.log; \
	    $(call eco_netlist,$(ECO_TOP)/patched.odb,$(ECO_TOP)/patched.v) || exit 1; \
	    $(ECO_PROVE) -run $(ECO_TOP)/proof -candidate $(ECO_TOP)/patched.v -out $(ECO_TOP)/proof_$$round.txt; \
	    case $$? in \
	        0) rm $(ECO_TOP)/proof_$$round.txt; exit 0;; \
	        1) echo "round $$round: the proof found points that differ, which the next round takes up";; \
	        *) echo "FAIL eco: the proof of round $$round gave no answer"; exit 1;; \
	    esac; \
	done; \
	echo "FAIL eco: the patch still differs from the new netlist after four rounds"; rm -f $@; exit 1

# Placement of the new cells, with every start cell locked.
eco_place_INPUTS = $(ECO_TOP)/patched.odb $(ECO_TOP)/patch_cells.rpt flow/top/read_design.tcl flow/eco/place.tcl
eco_place_SETTINGS = $(eco_settings)
eco-place: $(ECO_TOP)/placed.odb

$(ECO_TOP)/stamps/place.sha: $(ECO_TOP)/patched.odb

$(ECO_TOP)/placed.odb: $(ECO_TOP)/stamps/place.sha
	$(eco_settings) $(ECO_LAYOUT) flow/eco/place.tcl > $(ECO_TOP)/place.log 2>&1

# Incremental global route and detailed route of the changed nets.
eco_route_INPUTS = $(ECO_TOP)/placed.odb $(ECO_TOP)/patch_cells.rpt $(ECO_TOP)/patch_nets.txt $(TOP_FLOW_SDC) \
    flow/top/read_corners.tcl flow/top/read_constraints.tcl flow/eco/route.tcl
eco_route_SETTINGS = $(eco_settings)
eco-route: $(ECO_TOP)/routed.odb

$(ECO_TOP)/stamps/route.sha: $(ECO_TOP)/placed.odb

$(ECO_TOP)/routed.odb: $(ECO_TOP)/stamps/route.sha
	$(eco_settings) $(ECO_LAYOUT) flow/eco/route.tcl > $(ECO_TOP)/route.log 2>&1

# Repair of the new cells on extracted routes, with every start cell and untouched net held.
eco_repair_INPUTS = $(ECO_TOP)/routed.odb $(ECO_TOP)/patch_cells.rpt $(ECO_TOP)/patch_nets.txt $(ECO_TOP)/patch_ends.txt \
    $(TOP_FLOW_SDC) flow/top/read_corners.tcl flow/top/read_constraints.tcl flow/eco/repair.tcl tools/routed_repair.tcl
eco_repair_SETTINGS = $(eco_settings)
eco-repair: $(ECO_TOP)/repaired.odb

$(ECO_TOP)/stamps/repair.sha: $(ECO_TOP)/routed.odb

$(ECO_TOP)/repaired.odb: $(ECO_TOP)/stamps/repair.sha
	$(eco_settings) ROUTED_REPAIR=tools/routed_repair.tcl $(ECO_LAYOUT) flow/eco/repair.tcl > $(ECO_TOP)/repair.log 2>&1
	head -n 2 $(ECO_TOP)/repair_before.rpt $(ECO_TOP)/repair_after.rpt

# Fill, the databases and netlist of the finished layout, the count against the start, the router's
# check and the reports, and the proof of the finished netlist against the new one.
eco_final_INPUTS = $(ECO_TOP)/repaired.odb $(ECO_TOP)/start_cells.txt $(TOP_FLOW_SDC) flow/top/read_corners.tcl \
    flow/top/read_constraints.tcl flow/top/report.tcl flow/eco/final.tcl tools/eco_diff.tcl
eco_final_SETTINGS = $(eco_settings) $(ECO_PROVE)
eco-layout: $(ECO_TOP)/final.def

$(ECO_TOP)/stamps/final.sha: $(ECO_TOP)/repaired.odb

$(ECO_TOP)/final.def: $(ECO_TOP)/stamps/final.sha
	$(eco_settings) $(ECO_LAYOUT) flow/eco/final.tcl > $(ECO_TOP)/final.log 2>&1
	grep "^ECO against" $(ECO_TOP)/final.log
	$(ECO_PROVE) -run $(ECO_TOP)/proof -candidate $(ECO_TOP)/final.v -out $(ECO_TOP)/proof_final.txt

# TIMING
# The base's and the ECO's routed tops in one session each, with parasitics extracted from their wires,
# at SS and FF: the whole design and the changed ends.
eco_timing = TIMING_DB=$(1) TIMING_SPEF=$(ECO_TOP)/$(2).spef TIMING_ENDS=$(ECO_TOP)/patch_ends.txt $(eco_settings) \
    $(ECO_LAYOUT) flow/eco/timing.tcl > $(ECO_TOP)/timing_$(2).log 2>&1
# The timing script extracts only where no SPEF lies, so both are extracted again each time: a SPEF
# left from an earlier layout misses the new nets.
eco-timing: $(ECO_TOP)/final.def
	rm -f $(ECO_TOP)/base.spef $(ECO_TOP)/eco.spef
	$(call eco_timing,$(TOP_BUILD)/final.odb,base)
	$(call eco_timing,$(ECO_TOP)/final.odb,eco)
	grep -h "^TIMING" $(ECO_TOP)/timing_base.log $(ECO_TOP)/timing_eco.log

# GDS
# As the base top's, with the partition's GDS taken in; the partition is routed in a make of its own first.
eco_gds_INPUTS = $(ECO_TOP)/final.odb $(PART_BUILD)/6_final.gds flow/top/gds.tcl flow/top/gds_merge.py
eco_gds_SETTINGS = $(eco_settings)
gds-eco:
	$(MAKE) --no-print-directory gds-part views-part
	$(MAKE) --no-print-directory $(ECO_TOP)/final.gds

$(ECO_TOP)/stamps/gds.sha: $(ECO_TOP)/final.def $(PART_BUILD)/6_final.gds

$(ECO_TOP)/final.gds: $(ECO_TOP)/stamps/gds.sha
	$(eco_settings) FLOW_DIR=flow/top PART_GDS=$(PART_BUILD)/6_final.gds $(ECO_LAYOUT) flow/top/gds.tcl > $(ECO_TOP)/gds.log 2>&1
	$(LIMIT) $(PYTHON_EXE) flow/top/gds_merge.py $@ $(PART_BUILD)/6_final.gds >> $(ECO_TOP)/gds.log 2>&1

# HAND-OFF VIEWS
# As the base top's, from the ECO's routed database, in the base top's modes.
ECO_HANDOFF_VIEWS = $(ECO_HANDOFF)/l1d_top.v $(ECO_HANDOFF)/west_pins.txt $(ECO_HANDOFF)/l1d_top.lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(ECO_HANDOFF)/l1d_top_$(corner).spef $(ECO_HANDOFF)/l1d_top_$(corner).lib) \
    $(foreach mode,$(call mode_names,$(TOP_MODES)),$(ECO_HANDOFF)/l1d_top_$(mode).sdc)
eco_handoff_INPUTS = $(ECO_TOP)/final.odb $(TOP_SDC) $(TOP_MODE_SDCS) $(TOP_PART_LIBS) signoff/l1d_top.toml flow/handoff.tcl
eco_handoff_SETTINGS = $(HANDOFF_LAYOUT) $(FLOW_HOME)
handoff-eco:
	$(MAKE) --no-print-directory gds-part views-part gds-eco
	$(MAKE) --no-print-directory $(ECO_HANDOFF_VIEWS)

$(ECO_TOP)/stamps/handoff.sha: $(ECO_TOP)/final.def $(TOP_PART_LIBS)

$(ECO_HANDOFF)/l1d_top.v: $(ECO_TOP)/stamps/handoff.sha
	mkdir -p $(@D)
	HANDOFF_VIEWS="netlist pins" HANDOFF_DB=$(ECO_TOP)/final.odb HANDOFF_DIR=$(@D) \
	    $(HANDOFF_LAYOUT) flow/handoff.tcl > $(@D)/netlist.log 2>&1

$(ECO_HANDOFF)/west_pins.txt: $(ECO_HANDOFF)/l1d_top.v

$(ECO_HANDOFF)/l1d_top_%.spef: $(ECO_TOP)/stamps/handoff.sha
	mkdir -p $(@D)
	HANDOFF_VIEWS=spef HANDOFF_CORNER=$* HANDOFF_DB=$(ECO_TOP)/final.odb HANDOFF_DIR=$(@D) \
	    $(HANDOFF_LAYOUT) flow/handoff.tcl > $(@D)/spef_$*.log 2>&1

$(ECO_HANDOFF)/l1d_top_%.sdc: $(ECO_TOP)/stamps/handoff.sha
	mkdir -p $(@D)
	HANDOFF_VIEWS=sdc HANDOFF_MODE=$* HANDOFF_SDC="$(call mode_sdcs,$(TOP_MODES),$*)" \
	    HANDOFF_LIBS="$(call corner_libs,SS) $(KIT_LIBS)/fakeram7_256x34.lib $(PART_LIB)" \
	    HANDOFF_DB=$(ECO_TOP)/final.odb HANDOFF_DIR=$(@D) $(HANDOFF_LAYOUT) flow/handoff.tcl > $(@D)/sdc_$*.log 2>&1

$(ECO_HANDOFF)/l1d_top_%.lib: $(ECO_TOP)/stamps/handoff.sha
	mkdir -p $(@D)
	HANDOFF_VIEWS=model HANDOFF_CORNER=$* HANDOFF_MODE=func HANDOFF_SDC="$(call mode_sdcs,$(TOP_MODES),func)" \
	    HANDOFF_LIBS="$(call top_view_libs,$*)" HANDOFF_DB=$(ECO_TOP)/final.odb HANDOFF_DIR=$(@D) \
	    $(HANDOFF_LAYOUT) flow/handoff.tcl > $(@D)/model_$*.log 2>&1

$(ECO_HANDOFF)/l1d_top.lef: $(ECO_TOP)/stamps/handoff.sha
	mkdir -p $(@D)
	HANDOFF_VIEWS=lef HANDOFF_DB=$(ECO_TOP)/final.odb HANDOFF_DIR=$(@D) \
	    $(HANDOFF_LAYOUT) flow/handoff.tcl > $(@D)/lef.log 2>&1

# PICTURE
# The routed top around the change, the new cells picked out, drawn from the ECO's DEF and scaled for
# the run record. The picking needs the viewer, which draws offscreen here.
picture-eco: $(ECO_TOP)/final.def
	QT_QPA_PLATFORM=offscreen PART_LEF=$(PART_LEF) ECO_DEF=$(ECO_TOP)/final.def ECO_CELLS=$(ECO_TOP)/eco_cells.rpt \
	    PICTURE=$(ECO_TOP)/eco_change.png $(LIMIT) openroad -no_splash -gui flow/eco/picture.tcl > $(ECO_TOP)/picture.log 2>&1
	convert $(ECO_TOP)/eco_change.png -resize 25% -colors 64 -strip doc/images/l1d_top_eco.png

# EQUIVALENCE
# The finished netlist against the patched RTL in two steps: the ECO's synthesized netlist against the
# RTL, as eqcheck-top proves the base top, and the finished netlist against that netlist register by
# register, the last proof of eco-layout. Proved in one step, the finished netlist gave no answer in
# 20 minutes, eqcheck finding no relation between its registers and the RTL's.
ECO_EQCHECK = $(EQCHECK_BUILD)/eco
.PHONY: eqcheck-eco

eqcheck-eco: $(ECO_TOP)/final.def
	mkdir -p $(ECO_EQCHECK)
	timeout 600 gatesyn ref --top l1d_top $(addprefix --lib ,$(EQCHECK_TOP_LIBS) $(PART_LIB)) --remove-port scan_out \
	    --threads 4 --findings $(ECO_EQCHECK)/l1d_top.ref.found -o $(ECO_EQCHECK)/l1d_top.ref.v $(ECO_FILES) \
	    > $(ECO_EQCHECK)/ref.log 2>&1
	tclsh tools/eqcheck_job.tcl -run $(ECO_EQCHECK)/run -top l1d_top -reference $(ECO_EQCHECK)/l1d_top.ref.v \
	    -netlist $(ECO_TOP)/synth/l1d_top.v -hints $(ECO_TOP)/synth/stages -budget $(EQCHECK_BUDGET) \
	    $(addprefix -lib ,$(EQCHECK_TOP_LIBS)) -view $(PART_LIB) -clock clk -clock hclk -clock tck \
	    -constant scan_en=0 -constant scan_mode=0 -remove-port scan_out \
	    $(addprefix -ignore-cell ,$(EQCHECK_PHYSICAL)) -control-rule off
	$(call eqcheck_run,$(ECO_EQCHECK)/run)
	$(ECO_PROVE) -run $(ECO_EQCHECK)/layout -candidate $(ECO_TOP)/final.v -out $(ECO_EQCHECK)/layout_differences.txt

# FENCED TOP CHECKS
ECO_MODES := $(call toml_modes,signoff/l1d_top_eco.toml)
equiv-eco: eqcheck-top-eco
.PHONY: view-check-eco flat-timing-eco eqcheck-top-eco equiv-eco

# The fenced top's views, which the ECO stage writes, against its routed layout.
ECO_TOP_HANDOFF := $(ECO_TOP_BUILD)/handoff
eco_view_check = $(call view_check,$(1),$(2),$(3),$(ECO_TOP_BUILD)/final.odb,$(call top_view_libs,$(strip $(2))),\
    $(call mode_sdcs,$(ECO_MODES),func))

view-check-eco: $(foreach corner,$(VIEW_CHECK_CORNERS),$(ECO_TOP_HANDOFF)/l1d_top_$(corner).lib)
	@status=0; $(foreach corner,$(VIEW_CHECK_CORNERS),\
	    $(call view_check_step,eco_view_check,$(ECO_TOP_HANDOFF)/l1d_top_$(corner).lib,$(ECO_TOP_HANDOFF),$(corner))) exit $$status

# The fenced top with release 1.2's partition.
flat_eco = $(call flat_top,$(1),$(2),FLAT_NETLISTS="$(ECO_TOP_HANDOFF)/l1d_top.v $(PART_HANDOFF)/l1d_part.v" \
    FLAT_SPEF=$(ECO_TOP_HANDOFF)/l1d_top_$(1).spef FLAT_SDC="$(call mode_sdcs,$(ECO_MODES),$(2))" \
    FLAT_REPORTS=$(ECO_TOP_BUILD)/flat_timing)

flat-timing-eco: $(ECO_TOP_HANDOFF)/l1d_top.v $(PART_HANDOFF)/l1d_part.v \
    $(foreach corner,$(FLAT_CORNERS),$(ECO_TOP_HANDOFF)/l1d_top_$(corner).spef $(PART_HANDOFF)/l1d_part_$(corner).spef)
	@rm -rf $(ECO_TOP_BUILD)/flat_timing; mkdir -p $(ECO_TOP_BUILD)/flat_timing; status=0; \
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(call mode_names,$(ECO_MODES)),\
	    $(call flat_step,$(call flat_eco,$(corner),$(mode)),$(ECO_TOP_BUILD)/flat_timing/$(corner)_$(mode)))) \
	$(call flat_table,$(ECO_TOP_BUILD)/flat_timing,$(ECO_MODES)); exit $$status

# FENCED TOP
# The ECO's routed netlist against the patched RTL, with the top's settings, in two steps. In one step
# eqcheck finds no relation between the routed registers and the RTL's (exit 2 after 5 to 8 minutes, with
# the stages of either synthesis as hints or with none), since the netlist is the base top's apart
# from the cones that the ECO took from the synthesis of the patched RTL. So the ECO's synthesis is
# proved equal to the patched RTL, and the routed netlist equal to that synthesis register by
# register with the ECO's own comparison, in which only exit 0 passes too.
EQCHECK_ECO_LAYOUT := $(ECO_TOP_BUILD)/final
EQCHECK_ECO := $(EQCHECK_BUILD)/top_eco

eqcheck-top-eco: $(EQCHECK_ECO_LAYOUT).def $(ECO_TOP_BUILD)/synth/l1d_top.v $(PART_LIB) eco-sources
	$(call eqcheck_top,$(ECO_TOP_BUILD)/synth/l1d_top.v,$(EQCHECK_ECO)/synth,$(ECO_TOP_FILES),$(ECO_TOP_BUILD)/synth/stages)
	$(call eqcheck_netlist,$(EQCHECK_ECO_LAYOUT),$(EQCHECK_ECO)/l1d_top.v)
	$(ECO_PROVE) -run $(EQCHECK_ECO)/routed -candidate $(EQCHECK_ECO)/l1d_top.v -out $(EQCHECK_ECO)/routed.txt; \
	    status=$$?; grep -h 'Verdict' $(EQCHECK_ECO)/routed/eqcheck.out; exit $$status
