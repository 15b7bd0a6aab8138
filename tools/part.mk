# PARTITION STEPS
# Synthesis by gatesyn, then floorplan, power grid and placement by laypnr, from the repository root.
PART_BUILD := build/l1d_part
PART_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/l1d_part.json"))["files"]))')
PART_SDC := constraints/l1d_part.sdc
PART_LIMIT := timeout 3600

.PHONY: synth-part floorplan-part power-part place-part early-part

synth-part: $(PART_BUILD)/synth/l1d_part.v
floorplan-part: $(PART_BUILD)/1_floorplan.odb
power-part: $(PART_BUILD)/2_power.odb
place-part: $(PART_BUILD)/5_placed.def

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

early-part: $(PART_BUILD)/5_placed.def
	$(PART_LIMIT) signoff run signoff/l1d_part.toml --early $(PART_BUILD)/5_placed.def
