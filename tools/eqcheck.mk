# EQUIVALENCE
# Macros and partitions are compared at their pins.
EQCHECK_BUILD := build/eqcheck
EQCHECK_LIMIT := timeout 1800
EQCHECK_BUDGET := 1500
EQCHECK_KIT := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQCHECK_CELL_LIBS := $(foreach vt,RVT LVT SLVT,$(EQCHECK_KIT)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(EQCHECK_KIT)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(EQCHECK_KIT)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(EQCHECK_KIT)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(EQCHECK_KIT)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
EQCHECK_PART_LIBS := $(EQCHECK_CELL_LIBS) $(EQCHECK_KIT)/fakeram_256x64.lib $(EQCHECK_KIT)/fakeram7_256x32.lib
EQCHECK_TOP_LIBS := $(EQCHECK_PART_LIBS) $(EQCHECK_KIT)/fakeram7_256x34.lib
EQCHECK_PHYSICAL := 'TAPCELL*' 'FILLER*' 'DECAP*'

.PHONY: eqcheck eqcheck-part eqcheck-top equiv-part equiv-top

eqcheck: eqcheck-part eqcheck-top

# The tool-neutral names that the Makefile's test uses
equiv-part: eqcheck-part
equiv-top: eqcheck-top

# Only exit 0 passes, so no answer (2) fails as a difference does. The checker refuses a path
# through a symbolic link, and build/ is one, so it runs in the resolved folder.
eqcheck_run = cd $$(readlink -f $(1)) && { $(EQCHECK_LIMIT) eqcheck --config job.yaml > eqcheck.out 2>&1; \
    status=$$?; grep -h 'Verdict' eqcheck.out; exit $$status; }

# The netlist of a layout, written from its database.
eqcheck_netlist = printf 'read_db %s\nwrite_verilog %s\n' $(1).odb $(2) > $(dir $(2))write_netlist.tcl && \
    timeout 600 laypnr -threads 4 -exit $(dir $(2))write_netlist.tcl > $(dir $(2))write_netlist.log 2>&1

# PARTITION
# The last layout that the partition's flow writes. Its scan outputs are stitched, while the RTL
# ties them low, so they leave both designs and the check holds in functional mode. The lockup
# latches of the chains have no partner in the RTL, which the control rule refuses.
EQCHECK_PART_LAYOUT := $(PART_BUILD)/6_final
EQCHECK_PART := $(EQCHECK_BUILD)/part

eqcheck-part: $(EQCHECK_PART_LAYOUT).def
	mkdir -p $(EQCHECK_PART)
	$(call eqcheck_netlist,$(EQCHECK_PART_LAYOUT),$(EQCHECK_PART)/l1d_part.v)
	timeout 600 gatesyn ref --top l1d_part $(addprefix --lib ,$(EQCHECK_PART_LIBS)) --remove-port scan_out \
	    --threads 4 --findings $(EQCHECK_PART)/l1d_part.ref.found -o $(EQCHECK_PART)/l1d_part.ref.v \
	    $(call design_files,designs/l1d_part.json) > $(EQCHECK_PART)/ref.log 2>&1
	tclsh tools/eqcheck_job.tcl -run $(EQCHECK_PART)/run -top l1d_part -reference $(EQCHECK_PART)/l1d_part.ref.v \
	    -netlist $(EQCHECK_PART)/l1d_part.v -hints $(PART_BUILD)/synth/stages -budget $(EQCHECK_BUDGET) \
	    $(addprefix -lib ,$(EQCHECK_PART_LIBS)) -clock clk -constant scan_en=0 -constant scan_mode=0 \
	    -remove-port scan_out $(addprefix -ignore-cell ,$(EQCHECK_PHYSICAL)) -control-rule off
	$(call eqcheck_run,$(EQCHECK_PART)/run)

# TOP LEVEL
# The last layout of the top, with each partition a cell of its Liberty view. The three clocks
# are asynchronous, so the control rule is off and crossings are left to the sign-off check.
# The chains drive the partitions' scan inputs, which the RTL ties low. They matter to no
# functional output with scan_en and scan_mode low, so the netlist copy ties them low too.
EQUIV_TOP_LAYOUT ?= $(TOP_BUILD)/placed
EQCHECK_TOP_LAYOUT := $(EQUIV_TOP_LAYOUT)
EQCHECK_TOP := $(EQCHECK_BUILD)/top

# eqcheck_top: the netlist, the run's folder, the RTL files and the synthesis stages.
define eqcheck_top
mkdir -p $(2)
timeout 600 gatesyn ref --top l1d_top $(addprefix --lib ,$(EQCHECK_TOP_LIBS) $(PART_LIB)) --remove-port scan_out \
    --threads 4 --findings $(2)/l1d_top.ref.found -o $(2)/l1d_top.ref.v \
    $(3) > $(2)/ref.log 2>&1
tclsh tools/eqcheck_job.tcl -run $(2)/run -top l1d_top -reference $(2)/l1d_top.ref.v \
    -netlist $(1) -hints $(4) -budget $(EQCHECK_BUDGET) \
    $(addprefix -lib ,$(EQCHECK_TOP_LIBS)) -view $(PART_LIB) -clock clk -clock hclk -clock tck \
    -constant scan_en=0 -constant scan_mode=0 -remove-port scan_out -tie-pin l1d_part:scan_in \
    $(addprefix -ignore-cell ,$(EQCHECK_PHYSICAL)) -control-rule off
$(call eqcheck_run,$(2)/run)
endef

eqcheck-top: $(EQCHECK_TOP_LAYOUT).def $(PART_LIB)
	mkdir -p $(EQCHECK_TOP)
	$(call eqcheck_netlist,$(EQCHECK_TOP_LAYOUT),$(EQCHECK_TOP)/l1d_top.v)
	$(call eqcheck_top,$(EQCHECK_TOP)/l1d_top.v,$(EQCHECK_TOP),$(TOP_FILES),$(TOP_BUILD)/synth/stages)

