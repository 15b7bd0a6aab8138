# PARTITION STEPS
PART_BUILD := build/l1d_part
PART_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/l1d_part.json"))["files"]))')
PART_SDC := constraints/l1d_part.sdc
PART_LIMIT := timeout 3600

PART_VIEW_DIR := $(PART_BUILD)/views
PART_CORNERS := SS TT FF

# Every step runs on four threads. The route script raises the count to eight for the router alone.
part_synthesis = SYNTH_THREADS=4 gatesyn tools/synth.tcl -top l1d_part -out $(PART_BUILD)/synth -sdc $(PART_SDC) \
    -files "$(PART_FILES)"
part_layout = PART_BUILD=$(PART_BUILD) laypnr -threads 4 -exit
part_netlist = $(or $(PART_NETLIST),$(PART_BUILD)/synth/l1d_part.v)

.PHONY: synth-part floorplan-part power-part place-part early-part
.PHONY: cts-part route-part gds-part views-part signoff-part picture-part FORCE

synth-part: $(PART_BUILD)/synth/l1d_part.v
floorplan-part: $(PART_BUILD)/1_floorplan.def
power-part: $(PART_BUILD)/2_power.def
place-part: $(PART_BUILD)/5_placed.def
cts-part: $(PART_BUILD)/6_1_cts.def
route-part: $(PART_BUILD)/6_final.def
gds-part: $(PART_BUILD)/6_final.gds
views-part: $(PART_VIEW_DIR)/l1d_part.lef $(foreach corner,$(PART_CORNERS),$(PART_VIEW_DIR)/l1d_part_$(corner).lib)

# CONTENT STAMPS
# As at the top, a step is redone when the content of its inputs or its settings changes, whatever
# their dates. Step STEP names them in part_STEP_INPUTS and part_STEP_SETTINGS, and its stamp is
# rewritten only when their hash changes. An input that another step writes is also a prerequisite
# of the stamp, so that it is brought up to date before it is hashed.
$(PART_BUILD)/stamps/%.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(part_$*_INPUTS) && echo '$(part_$*_SETTINGS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "partition $* inputs changed"; fi

# SYNTHESIS
part_synth_INPUTS = tools/synth.tcl $(PART_SDC) designs/l1d_part.json $(PART_FILES)
part_synth_SETTINGS = $(part_synthesis) $(FLOW_HOME)

$(PART_BUILD)/synth/l1d_part.v: $(PART_BUILD)/stamps/synth.sha
	$(PART_LIMIT) env $(part_synthesis) > $(PART_BUILD)/synth.log 2>&1

# FLOORPLAN AND POWER GRID
part_floorplan_INPUTS = $(part_netlist) $(PART_SDC) flow/part/setup.tcl flow/part/floorplan.tcl
part_floorplan_SETTINGS = $(part_layout) $(FLOW_HOME)

$(PART_BUILD)/stamps/floorplan.sha: $(part_netlist)

$(PART_BUILD)/1_floorplan.def: $(PART_BUILD)/stamps/floorplan.sha
	$(PART_LIMIT) env $(part_layout) flow/part/floorplan.tcl > $(PART_BUILD)/floorplan.log 2>&1

part_power_INPUTS = $(PART_BUILD)/1_floorplan.odb flow/part/setup.tcl flow/part/power.tcl
part_power_SETTINGS = $(part_layout) $(FLOW_HOME)

$(PART_BUILD)/stamps/power.sha: $(PART_BUILD)/1_floorplan.def

$(PART_BUILD)/2_power.def: $(PART_BUILD)/stamps/power.sha
	$(PART_LIMIT) env $(part_layout) flow/part/power.tcl > $(PART_BUILD)/power.log 2>&1

# PLACEMENT
part_place_INPUTS = $(PART_BUILD)/2_power.odb $(PART_SDC) flow/part/setup.tcl flow/part/place.tcl \
    flow/part/scan_swap.tcl flow/part/scan_stitch.tcl flow/scan_chains.tcl
part_place_SETTINGS = $(part_layout) $(FLOW_HOME)

$(PART_BUILD)/stamps/place.sha: $(PART_BUILD)/2_power.def

$(PART_BUILD)/5_placed.def: $(PART_BUILD)/stamps/place.sha
	$(PART_LIMIT) env $(part_layout) flow/part/place.tcl > $(PART_BUILD)/place.log 2>&1

# CLOCK TREE AND ROUTING
part_cts_INPUTS = $(PART_BUILD)/5_placed.odb $(PART_SDC) flow/part/setup.tcl flow/part/cts.tcl flow/macro_clocks.tcl \
    flow/part/report.tcl
part_cts_SETTINGS = $(part_layout) $(FLOW_HOME)

$(PART_BUILD)/stamps/cts.sha: $(PART_BUILD)/5_placed.def

$(PART_BUILD)/6_1_cts.def: $(PART_BUILD)/stamps/cts.sha
	$(PART_LIMIT) env $(part_layout) flow/part/cts.tcl > $(PART_BUILD)/cts.log 2>&1

part_route_INPUTS = $(PART_BUILD)/6_1_cts.odb $(PART_SDC) flow/part/setup.tcl flow/part/route.tcl flow/part/report.tcl tools/routed_repair.tcl
part_route_SETTINGS = $(part_layout) $(FLOW_HOME)

$(PART_BUILD)/stamps/route.sha: $(PART_BUILD)/6_1_cts.def

$(PART_BUILD)/6_final.def: $(PART_BUILD)/stamps/route.sha
	$(PART_LIMIT) env ROUTED_REPAIR=tools/routed_repair.tcl $(part_layout) flow/part/route.tcl > $(PART_BUILD)/route.log 2>&1

# GDS AND VIEWS
part_gds_INPUTS = $(PART_BUILD)/6_final.odb flow/part/setup.tcl flow/part/gds.tcl flow/part/gds_names.py
part_gds_SETTINGS = $(part_layout) $(FLOW_HOME) $(PYTHON_EXE)

$(PART_BUILD)/stamps/gds.sha: $(PART_BUILD)/6_final.def

$(PART_BUILD)/6_final.gds: $(PART_BUILD)/stamps/gds.sha
	$(PART_LIMIT) env $(part_layout) flow/part/gds.tcl > $(PART_BUILD)/gds.log 2>&1
	$(PART_LIMIT) $(PYTHON_EXE) flow/part/gds_names.py $@ >> $(PART_BUILD)/gds.log 2>&1

# One stamp serves every corner, whose name is the only setting that differs between them.
part_views_INPUTS = $(PART_BUILD)/6_final.odb $(PART_SDC) flow/part/setup.tcl flow/part/views.tcl
part_views_SETTINGS = $(part_layout) $(FLOW_HOME)

$(PART_BUILD)/stamps/views.sha: $(PART_BUILD)/6_final.def

$(PART_VIEW_DIR)/l1d_part_%.lib: $(PART_BUILD)/stamps/views.sha
	$(PART_LIMIT) env PART_CORNER=$* $(part_layout) flow/part/views.tcl > $(PART_BUILD)/views_$*.log 2>&1

$(PART_VIEW_DIR)/l1d_part.lef: $(PART_VIEW_DIR)/l1d_part_SS.lib

# SIGN-OFF
# The configuration's build folder follows PART_BUILD.
signoff-part: $(PART_BUILD)/6_final.gds views-part
	$(PART_LIMIT) signoff run signoff/l1d_part.toml -j 4 -D part_build=$(PART_BUILD)

early-part: $(PART_BUILD)/5_placed.def
	$(PART_LIMIT) signoff run signoff/l1d_part.toml -j 4 -D part_build=$(PART_BUILD) --early $(PART_BUILD)/5_placed.def

# PICTURE
part_picture_INPUTS = $(PART_BUILD)/6_final.gds flow/part/picture.py
part_picture_SETTINGS = $(PYTHON_EXE) $(FLOW_HOME)

$(PART_BUILD)/stamps/picture.sha: $(PART_BUILD)/6_final.gds

picture-part: doc/images/l1d_part.png

doc/images/l1d_part.png: $(PART_BUILD)/stamps/picture.sha
	$(PART_LIMIT) $(PYTHON_EXE) flow/part/picture.py $(PART_BUILD)/6_final.gds $@
