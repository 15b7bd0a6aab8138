# PARTITION STEPS
# Synthesis by gatesyn, then floorplan, power grid, placement, clock tree, routing, GDS and the
# hand-off views by laypnr, from the repository root.
PART_BUILD := build/l1d_part
PART_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/l1d_part.json"))["files"]))')
PART_SDC := constraints/l1d_part.sdc
PART_LIMIT := timeout 3600

PART_VIEW_DIR := $(PART_BUILD)/views
PART_CORNERS := SS TT FF

.PHONY: synth-part floorplan-part power-part place-part early-part
.PHONY: cts-part route-part gds-part views-part signoff-part picture-part

synth-part: $(PART_BUILD)/synth/l1d_part.v
floorplan-part: $(PART_BUILD)/1_floorplan.odb
power-part: $(PART_BUILD)/2_power.odb
place-part: $(PART_BUILD)/5_placed.def
cts-part: $(PART_BUILD)/6_1_cts.def
route-part: $(PART_BUILD)/6_final.def
gds-part: $(PART_BUILD)/6_final.gds
views-part: $(PART_VIEW_DIR)/l1d_part.lef $(foreach corner,$(PART_CORNERS),$(PART_VIEW_DIR)/l1d_part_$(corner).lib)

$(PART_BUILD)/synth/l1d_part.v: tools/synth.tcl $(PART_SDC) designs/l1d_part.json $(PART_FILES)
	mkdir -p $(PART_BUILD)
	SYNTH_THREADS=4 $(PART_LIMIT) gatesyn tools/synth.tcl -top l1d_part -out $(PART_BUILD)/synth \
	    -sdc $(PART_SDC) -files "$(PART_FILES)" > $(PART_BUILD)/synth.log 2>&1

$(PART_BUILD)/1_floorplan.odb: $(PART_BUILD)/synth/l1d_part.v flow/part/setup.tcl flow/part/floorplan.tcl
	$(PART_LIMIT) laypnr -exit flow/part/floorplan.tcl > $(PART_BUILD)/floorplan.log 2>&1

$(PART_BUILD)/2_power.odb: $(PART_BUILD)/1_floorplan.odb flow/part/power.tcl
	$(PART_LIMIT) laypnr -exit flow/part/power.tcl > $(PART_BUILD)/power.log 2>&1

$(PART_BUILD)/5_placed.def: $(PART_BUILD)/2_power.odb flow/part/place.tcl flow/part/scan_swap.tcl \
    flow/part/scan_stitch.tcl
	$(PART_LIMIT) laypnr -exit flow/part/place.tcl > $(PART_BUILD)/place.log 2>&1

# The router runs on up to eight threads, every other step on four.
$(PART_BUILD)/6_1_cts.def: $(PART_BUILD)/5_placed.def $(PART_SDC) flow/part/cts.tcl flow/macro_clocks.tcl flow/part/report.tcl
	$(PART_LIMIT) laypnr -exit flow/part/cts.tcl > $(PART_BUILD)/cts.log 2>&1

$(PART_BUILD)/6_final.def: $(PART_BUILD)/6_1_cts.def flow/part/route.tcl flow/part/report.tcl
	$(PART_LIMIT) laypnr -exit flow/part/route.tcl > $(PART_BUILD)/route.log 2>&1

$(PART_BUILD)/6_final.gds: $(PART_BUILD)/6_final.def flow/part/gds.tcl
	$(PART_LIMIT) laypnr -exit flow/part/gds.tcl > $(PART_BUILD)/gds.log 2>&1

$(PART_VIEW_DIR)/l1d_part_%.lib: $(PART_BUILD)/6_final.def $(PART_SDC) flow/part/views.tcl
	PART_CORNER=$* $(PART_LIMIT) laypnr -exit flow/part/views.tcl > $(PART_BUILD)/views_$*.log 2>&1

$(PART_VIEW_DIR)/l1d_part.lef: $(PART_VIEW_DIR)/l1d_part_SS.lib

signoff-part: $(PART_BUILD)/6_final.gds views-part
	$(PART_LIMIT) signoff run signoff/l1d_part.toml -j 4

early-part: $(PART_BUILD)/5_placed.def
	$(PART_LIMIT) signoff run signoff/l1d_part.toml --early $(PART_BUILD)/5_placed.def

picture-part: doc/images/l1d_part.png

doc/images/l1d_part.png: $(PART_BUILD)/6_final.gds flow/part/picture.py
	$(PART_LIMIT) $(PYTHON_EXE) flow/part/picture.py $< $@
