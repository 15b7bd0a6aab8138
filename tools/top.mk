# TOP LEVEL TOOLS
SYNTHESIZE_TOP = SYNTH_THREADS=$(THREADS) $(LIMIT) gatesyn tools/synth.tcl -top l1d_top -out $(TOP_BUILD)/synth \
    -sdc $(TOP_SDC) -files "$(TOP_FILES)" -box "l1d_part $(PART_LIB)"
LAYOUT = KIT_DIR=$(KIT_DIR) ROUTED_REPAIR=tools/routed_repair.tcl $(LIMIT) laypnr -exit
LAYOUT_CHECK = KIT_DIR=$(KIT_DIR) CELL_LEFS="$(CELL_LEFS)" PART_LEF=$(PART_LEF) timeout 600 laypnr -threads 4 -exit
