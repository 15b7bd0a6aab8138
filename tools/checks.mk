# OWN CHECKS
CHECK_BUILD := build/checks
CHECK_LIMIT := timeout 1800
CHECK_LEFS = KIT_DIR=$(KIT_DIR) CELL_LEFS="$(CELL_LEFS)"
CHECK_LAYOUT = $(CHECK_LEFS) $(CHECK_LIMIT) laypnr -threads 4 -exit
# The benches of the checks, which the fenced top takes from its patched copy.
CHECK_TB ?= tb
SIMULATE = $(CHECK_LIMIT) poppy sim --threads 4 --build-threads 4 -nospecify --seed 1
MACRO_MODELS := $(CHECK_TB)/models/fakeram_256x64.v $(CHECK_TB)/models/fakeram7_256x32.v $(CHECK_TB)/models/fakeram7_256x34.v
TOP_RTL_NO_PART = $(filter-out rtl/l1d_part.v,$(TOP_FILES))

# Layouts and netlists under check. The routed ones are given by check-own-routed.
PART_LAYOUT ?= $(PART_BUILD)/5_placed.odb
TOP_LAYOUT ?= $(TOP_BUILD)/placed.odb
PART_ROUTED := $(PART_BUILD)/6_final.def
TOP_ROUTED := $(TOP_BUILD)/final.def
PART_ROUTED_DB := $(PART_BUILD)/6_final.odb
TOP_ROUTED_DB := $(TOP_BUILD)/final.odb
PART_SYNTH := $(PART_BUILD)/synth/l1d_part.v
TOP_SYNTH := $(TOP_BUILD)/synth/l1d_top.v

.PHONY: check-own check-own-routed check-cases-own cell-models
.PHONY: check-shares-part check-shares-top check-chains-part check-chains-top scan-shift-part scan-shift-top
.PHONY: mbist-rtl mbist-part-synth mbist-synth mbist-part-layout mbist-layout mbist-cycles-layout mbist-cycles-case
.PHONY: xcheck-rtl xcheck-rtl-idle-x xcheck-synth xcheck-part-layout xcheck-layout
.PHONY: check-ir-share clock-tree-part clock-tree-top clock-tree-cases
.PHONY: proof-netlists prove-reset-bypass prove-scan-select prove-cases

# What can be checked before routing.
check-own: check-shares-part check-shares-top check-chains-part scan-shift-part mbist-rtl mbist-part-synth \
    mbist-synth mbist-part-layout xcheck-rtl xcheck-synth xcheck-part-layout check-cases-own prove-cases

# Both routed levels, once they exist.
check-own-routed:
	$(MAKE) -k --no-print-directory PART_LAYOUT=$(PART_ROUTED) TOP_LAYOUT=$(TOP_ROUTED) check-shares-part check-shares-top \
	    check-chains-part check-chains-top scan-shift-part scan-shift-top mbist-part-layout mbist-layout \
	    mbist-cycles-layout mbist-cycles-case xcheck-part-layout xcheck-layout clock-tree-part clock-tree-top clock-tree-cases \
	    prove-reset-bypass prove-scan-select

# CELL MODELS
# The kit models its cells in RVT only. Copies renamed to the LVT and SLVT names stand in for those,
# whose function is the same. Flop and latch outputs get 10 ps in the copies, so that a flop on a
# shallower branch of a built clock tree cannot change its output before a deeper flop has taken the
# same edge; without delays the order of such events in zero time is the simulator's choice.
cell-models: $(CHECK_BUILD)/cells/cells.f

$(CHECK_BUILD)/cells/cells.f:
	mkdir -p $(@D)
	for vt in R L SL; do \
	    for model in $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_*.v; do \
	        name=$$(basename $$model .v); \
	        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e 's/^\tbuf (Q/\tbuf #0.01 (Q/' $$model \
	            > $(@D)/$${name/RVT/$$vt}.v; \
	    done; \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(KIT_DIR)/verilog/stdcell/empty.v > $(@D)/empty_$$vt.v; \
	done
	ls $(@D)/*.v > $@.new
	test $$(wc -l < $@.new) -eq 18
	mv $@.new $@

# SHARES
check-shares-part:
	CHECK_DESIGN=$(PART_LAYOUT) $(CHECK_LAYOUT) scripts/check_shares.tcl

check-shares-top:
	CHECK_DESIGN=$(TOP_LAYOUT) PART_LEF=$(PART_LEF) $(CHECK_LAYOUT) scripts/check_shares.tcl

# CHAINS
# The trace writes each level's chain table, the bench's include and the netlist of the layout.
check-chains-part:
	mkdir -p $(CHECK_BUILD)/part
	CHECK_LEVEL=part CHECK_DESIGN=$(PART_LAYOUT) CHAIN_TABLE=$(CHECK_BUILD)/part/chains.txt \
	    CHAIN_BENCH=$(CHECK_BUILD)/part/chains.svh CHAIN_NETLIST=$(CHECK_BUILD)/part/l1d_part.v \
	    $(CHECK_LAYOUT) scripts/check_chains.tcl > $(CHECK_BUILD)/part/chains.log 2>&1 || { tail -n 20 $(CHECK_BUILD)/part/chains.log; exit 1; }
	grep -E "^(ok|FAIL|check_chains)" $(CHECK_BUILD)/part/chains.log

check-chains-top: check-chains-part
	mkdir -p $(CHECK_BUILD)/top
	CHECK_LEVEL=top CHECK_DESIGN=$(TOP_LAYOUT) PART_LEF=$(PART_LEF) CHAIN_PART_TABLE=$(CHECK_BUILD)/part/chains.txt \
	    CHAIN_TABLE=$(CHECK_BUILD)/top/chains.txt CHAIN_BENCH=$(CHECK_BUILD)/top/chains.svh \
	    CHAIN_NETLIST=$(CHECK_BUILD)/top/l1d_top.v \
	    $(CHECK_LAYOUT) scripts/check_chains.tcl > $(CHECK_BUILD)/top/chains.log 2>&1 || { tail -n 20 $(CHECK_BUILD)/top/chains.log; exit 1; }
	grep -E "^(ok|FAIL|check_chains)" $(CHECK_BUILD)/top/chains.log

# SCAN SHIFT
# run_bench: folder, bench, pass line, then the simulator's arguments.
run_bench = $(SIMULATE) $(4) --top $(2) > $(1)/$(2).log 2>&1 || { grep -v "^fakeram" $(1)/$(2).log | tail -n 20; exit 1; }; \
    grep -h "^$(3)" $(1)/$(2).log | tail -n 4; grep -q "^$(3) PASS" $(1)/$(2).log || exit 1

scan-shift-part: check-chains-part cell-models
	@$(call run_bench,$(CHECK_BUILD)/part,scan_shift_tb,scan_shift:,-I $(CHECK_BUILD)/part \
	    -f $(CHECK_BUILD)/cells/cells.f $(MACRO_MODELS) $(CHECK_BUILD)/part/l1d_part.v $(CHECK_TB)/scan_shift_tb.sv)

scan-shift-top: check-chains-top cell-models
	@$(call run_bench,$(CHECK_BUILD)/top,scan_shift_tb,scan_shift:,-I $(CHECK_BUILD)/top -DSCAN_TOP \
	    -f $(CHECK_BUILD)/cells/cells.f $(MACRO_MODELS) $(CHECK_BUILD)/top/l1d_top.v $(CHECK_BUILD)/part/l1d_part.v \
	    $(CHECK_TB)/scan_shift_tb.sv)

# MBIST
# Each design runs March C- with good macros, then once with a stuck cell in a data macro of
# u_part2 (fail bit 53) and once in a tag macro of the second copy (fail bit 93).
STUCK_DATA := '+stuck_macro=u_part2.g_bank[1].u_subbank.g_data_macro[3].u_sram.u_macro' +stuck_word=77 +stuck_bit=5 \
    +stuck_value=1 +expect_fail=53
STUCK_TAG := '+stuck_macro=g_pipe[1].u_tag_pipe.g_way[5].u_tag.u_macro' +stuck_word=130 +stuck_bit=33 +stuck_value=0 \
    +expect_fail=93
mbist_runs = mkdir -p $(1) $(1)/data $(1)/tag; \
    $(call run_bench,$(1),mbist_tap_tb,mbist_tap:,$(2)); \
    $(call run_bench,$(1)/data,mbist_tap_tb,mbist_tap:,$(2) $(STUCK_DATA)); \
    $(call run_bench,$(1)/tag,mbist_tap_tb,mbist_tap:,$(2) $(STUCK_TAG))

mbist-rtl: cell-models
	@$(call mbist_runs,$(CHECK_BUILD)/mbist_rtl,-f $(CHECK_BUILD)/cells/cells.f $(TOP_FILES) $(MACRO_MODELS) \
	    $(CHECK_TB)/mbist_tap_tb.sv)

mbist-part-synth: cell-models
	@$(call mbist_runs,$(CHECK_BUILD)/mbist_part_synth,-f $(CHECK_BUILD)/cells/cells.f $(TOP_RTL_NO_PART) $(PART_SYNTH) \
	    $(MACRO_MODELS) $(CHECK_TB)/mbist_tap_tb.sv)

mbist-synth: cell-models
	@$(call mbist_runs,$(CHECK_BUILD)/mbist_synth,-f $(CHECK_BUILD)/cells/cells.f $(TOP_SYNTH) $(PART_SYNTH) \
	    $(MACRO_MODELS) $(CHECK_TB)/mbist_tap_tb.sv)

# The top's RTL around the partition's netlist written from its layout.
mbist-part-layout: check-chains-part cell-models
	@$(call mbist_runs,$(CHECK_BUILD)/mbist_part_layout,-f $(CHECK_BUILD)/cells/cells.f $(TOP_RTL_NO_PART) \
	    $(CHECK_BUILD)/part/l1d_part.v $(MACRO_MODELS) $(CHECK_TB)/mbist_tap_tb.sv)

mbist-layout: check-chains-top cell-models
	@$(call mbist_runs,$(CHECK_BUILD)/mbist_layout,-f $(CHECK_BUILD)/cells/cells.f $(CHECK_BUILD)/top/l1d_top.v \
	    $(CHECK_BUILD)/part/l1d_part.v $(MACRO_MODELS) $(CHECK_TB)/mbist_tap_tb.sv)

# MBIST RUN TIME
# A monitor beside the bench counts the clk cycles in which every ready output is low, from the start to
# the last engine's done. It fails on fewer cycles than March C- takes, and over +max_cycles if given.
mbist-cycles-layout: check-chains-top cell-models
	mkdir -p $(CHECK_BUILD)/mbist_cycles
	@$(call run_bench,$(CHECK_BUILD)/mbist_cycles,mbist_tap_tb,mbist_cycles:,-f $(CHECK_BUILD)/cells/cells.f \
	    $(CHECK_BUILD)/top/l1d_top.v $(CHECK_BUILD)/part/l1d_part.v $(MACRO_MODELS) $(CHECK_TB)/mbist_tap_tb.sv \
	    $(CHECK_TB)/mbist_cycles.sv --top mbist_cycles)

# A bound of 2560 cycles leaves none for the start and done registers, so the RTL must fail it.
mbist-cycles-case: cell-models
	mkdir -p $(CHECK_BUILD)/cases
	@$(call expect_failure,$(SIMULATE) -f $(CHECK_BUILD)/cells/cells.f $(TOP_FILES) $(MACRO_MODELS) tb/mbist_tap_tb.sv \
	    tb/mbist_cycles.sv --top mbist_cycles --top mbist_tap_tb +max_cycles=2560,mbist_cycles,FAIL$(comma) [0-9]* cycles$(comma) over 2560)

# X CHECK
xcheck-rtl: cell-models
	mkdir -p $(CHECK_BUILD)/xcheck_rtl
	@$(call run_bench,$(CHECK_BUILD)/xcheck_rtl,xcheck_tb,xcheck:,-f $(CHECK_BUILD)/cells/cells.f $(TOP_FILES) \
	    $(MACRO_MODELS) $(CHECK_TB)/xcheck_tb.sv)

# Unknown payloads while valid is low; not required by the specification, kept to show the pessimism.
xcheck-rtl-idle-x: cell-models
	mkdir -p $(CHECK_BUILD)/xcheck_idle_x
	@$(call run_bench,$(CHECK_BUILD)/xcheck_idle_x,xcheck_tb,xcheck:,-f $(CHECK_BUILD)/cells/cells.f $(TOP_FILES) \
	    $(MACRO_MODELS) $(CHECK_TB)/xcheck_tb.sv +idle_x)

xcheck-synth: cell-models
	mkdir -p $(CHECK_BUILD)/xcheck_synth
	@$(call run_bench,$(CHECK_BUILD)/xcheck_synth,xcheck_tb,xcheck:,-f $(CHECK_BUILD)/cells/cells.f $(TOP_SYNTH) \
	    $(PART_SYNTH) $(MACRO_MODELS) $(CHECK_TB)/xcheck_tb.sv)

xcheck-part-layout: check-chains-part cell-models
	mkdir -p $(CHECK_BUILD)/xcheck_part_layout
	@$(call run_bench,$(CHECK_BUILD)/xcheck_part_layout,xcheck_tb,xcheck:,-f $(CHECK_BUILD)/cells/cells.f \
	    $(TOP_RTL_NO_PART) $(CHECK_BUILD)/part/l1d_part.v $(MACRO_MODELS) $(CHECK_TB)/xcheck_tb.sv)

xcheck-layout: check-chains-top cell-models
	mkdir -p $(CHECK_BUILD)/xcheck_layout
	@$(call run_bench,$(CHECK_BUILD)/xcheck_layout,xcheck_tb,xcheck:,-f $(CHECK_BUILD)/cells/cells.f \
	    $(CHECK_BUILD)/top/l1d_top.v $(CHECK_BUILD)/part/l1d_part.v $(MACRO_MODELS) $(CHECK_TB)/xcheck_tb.sv)

# CLOCK TREES
# The routed databases at SS and at FF, one corner a session, against the specification's skew bounds.
CLOCK_CORNERS := SS FF
PART_CLOCK_LIBS = $(SLOW_LIBS) $(KIT_LIBS)/fakeram_256x64.lib $(KIT_LIBS)/fakeram7_256x32.lib
TOP_CLOCK_LIBS = $(SLOW_LIBS) $(KIT_LIBS)/fakeram7_256x34.lib
clock_tree = CHECK_LEVEL=$(1) CHECK_DESIGN=$(2) CHECK_CORNER=$(3) CHECK_SDC=$(4) CHECK_LIBS="$(5)" PART_LIB=$(PART_LIB) \
    $(CHECK_LAYOUT) scripts/check_clock_tree.tcl
run_clock_tree = mkdir -p $(CHECK_BUILD)/clock_tree; status=0; \
    for corner in $(CLOCK_CORNERS); do \
        log=$(CHECK_BUILD)/clock_tree/$(1)_$$corner.log; \
        $(call clock_tree,$(1),$(2),$$corner,$(3),$(4)) > $$log 2>&1 || status=1; \
        grep -E "^(clk|hclk|tck|ok|FAIL|Error|check_clock_tree)|^      " $$log; \
    done; exit $$status

clock-tree-part:
	@$(call run_clock_tree,part,$(PART_ROUTED_DB),constraints/l1d_part.sdc,$(PART_CLOCK_LIBS))

clock-tree-top:
	@$(call run_clock_tree,top,$(TOP_ROUTED_DB),$(TOP_FLOW_SDC),$(TOP_CLOCK_LIBS))

# The clock tree check must fail on the routed partition against a bound of 1 ps, on a layout that is
# not there, and on the routed top against a bound of 0.01 ps on the partitions' clock pins.
TOP_CLOCK_CASE_BOUNDS = l1d_top clk all 50 l1d_top clk ungated 35 l1d_top clk partitions 0.01 \
    l1d_top hclk all 50 l1d_top hclk ungated 35 l1d_top tck all 50 l1d_top tck ungated 35
clock-tree-cases:
	mkdir -p $(CHECK_BUILD)/cases
	@$(call expect_failure,CLOCK_SKEW_BOUNDS="l1d_part clk all 1 l1d_part clk ungated 1" \
	    $(call clock_tree,part,$(PART_ROUTED_DB),SS,constraints/l1d_part.sdc,$(PART_CLOCK_LIBS)),clock_tree_bound,\
	    FAIL clk skew of all registers [0-9.]* ps$(comma) over 1 ps)
	@$(call expect_failure,$(call clock_tree,part,$(PART_BUILD)/missing.odb,SS,constraints/l1d_part.sdc,\
	    $(PART_CLOCK_LIBS)),clock_tree_missing,cannot read '$(PART_BUILD)/missing.odb')
	@$(call expect_failure,CLOCK_SKEW_BOUNDS="$(TOP_CLOCK_CASE_BOUNDS)" \
	    $(call clock_tree,top,$(TOP_ROUTED_DB),SS,$(TOP_FLOW_SDC),$(TOP_CLOCK_LIBS)),clock_tree_partitions,\
	    FAIL clk skew of partition clock pins [0-9.]* ps$(comma) over 0.01 ps)

# EXCEPTION PROOFS
# Yosys proves two timing exceptions on the routed netlists, with the gates read from their Liberty
# function and flops, latches, clock gates, macros and partitions kept as boxes. In func and mbist
# rst_n reaches no register data pin but rst_q's, on which the partition's reset multicycle path rests.
# In shift every scan flop takes SI, on which the top's false paths to the scan flops' D pins rest.
PROOF_BUILD := build/proofs
PROVE = YOSYS_MAX_THREADS=4 $(CHECK_LIMIT) yosys -q
PROOF_LOGIC_LIBS = $(foreach lib,$(SLOW_LIBS),$(if $(findstring _SEQ_,$(lib)),,$(lib)))
PROOF_SEQ_LIBS = $(foreach lib,$(SLOW_LIBS),$(if $(findstring _SEQ_,$(lib)),$(lib)))
PROOF_PART_BOXES = $(PROOF_SEQ_LIBS) $(KIT_LIBS)/fakeram_256x64.lib $(KIT_LIBS)/fakeram7_256x32.lib
PROOF_TOP_BOXES = $(PROOF_SEQ_LIBS) $(KIT_LIBS)/fakeram7_256x34.lib $(PART_LIB)
PROOF_PART_NETLIST := $(PROOF_BUILD)/part/l1d_part.v
PROOF_TOP_NETLIST := $(PROOF_BUILD)/top/l1d_top.v

# The netlist of a routed database, written afresh on every run since the flow rewrites the database.
proof_netlist = mkdir -p $(dir $(2)) && printf 'read_db %s\nwrite_verilog %s\n' $(1) $(2) > $(dir $(2))write_netlist.tcl && \
    $(CHECK_LAYOUT) $(dir $(2))write_netlist.tcl > $(dir $(2))write_netlist.log 2>&1 || \
    { tail -n 5 $(dir $(2))write_netlist.log; exit 1; }

# prove: script, run folder, netlist, top, ties, boxes, then further settings. The console keeps
# the proof's own lines and Yosys's warnings, and the whole log goes beside them.
prove = mkdir -p $(strip $(2)) && PROOF_NETLIST=$(strip $(3)) PROOF_TOP=$(strip $(4)) PROOF_TIES="$(strip $(5))" \
    PROOF_LOGIC_LIBS="$(PROOF_LOGIC_LIBS)" PROOF_BOX_LIBS="$(strip $(6))" PROOF_RUN=$(strip $(2)) $(7) \
    $(PROVE) -l $(strip $(2))/$(strip $(1)).yosys.log -c scripts/$(strip $(1)).tcl
run_proof = $(call prove,$(1),$(2),$(3),$(4),$(5),$(6),$(7)) > $(2)/$(1).log 2>&1 || \
    { grep -E "^(ok|FAIL|$(1))" $(2)/$(1).log | tail -n 20; tail -n 5 $(2)/$(1).log; exit 1; }; \
    grep -E "^(ok|FAIL|$(1))" $(2)/$(1).log; grep -q "^ok " $(2)/$(1).log

# Both proofs read the same two netlists, written once for a make run that asks for both.
proof-netlists:
	@$(call proof_netlist,$(PART_ROUTED_DB),$(PROOF_PART_NETLIST))
	@$(call proof_netlist,$(TOP_ROUTED_DB),$(PROOF_TOP_NETLIST))

prove-reset-bypass: proof-netlists
	@$(call run_proof,prove_reset_bypass,$(PROOF_BUILD)/part,$(PROOF_PART_NETLIST),l1d_part,scan_mode=0 scan_en=0,\
	    $(PROOF_PART_BOXES))
	@$(call run_proof,prove_reset_bypass,$(PROOF_BUILD)/top_rst_n,$(PROOF_TOP_NETLIST),l1d_top,scan_mode=0 scan_en=0,\
	    $(PROOF_TOP_BOXES),PROOF_RESET_PORT=rst_n PROOF_RESET_FIRST=u_core_reset.stage1)
	@$(call run_proof,prove_reset_bypass,$(PROOF_BUILD)/top_hresetn,$(PROOF_TOP_NETLIST),l1d_top,scan_mode=0 scan_en=0,\
	    $(PROOF_TOP_BOXES),PROOF_RESET_PORT=hresetn PROOF_RESET_FIRST="u_ahb_reset.stage1 u_ahb_reset_core.stage1")

prove-scan-select: proof-netlists
	@$(call run_proof,prove_scan_select,$(PROOF_BUILD)/part,$(PROOF_PART_NETLIST),l1d_part,scan_mode=1 scan_en=1,\
	    $(PROOF_PART_BOXES))
	@$(call run_proof,prove_scan_select,$(PROOF_BUILD)/top,$(PROOF_TOP_NETLIST),l1d_top,scan_mode=1 scan_en=1,\
	    $(PROOF_TOP_BOXES),PROOF_ONE_PINS="l1d_part:scan_en l1d_part:scan_mode")

# The reset proof must fail on a register whose reset term takes rst_n without the scan_mode select,
# the scan proof on a scan flop whose SE is gated by a functional enable, and on a scan flop whose
# Liberty function takes D with SE at 1. The first netlist also folds the bypass into a register
# that does not depend on rst_n, which the reset proof must clear.
prove-cases:
	mkdir -p $(CHECK_BUILD)/cases
	@$(call expect_failure,$(call prove,prove_reset_bypass,$(PROOF_BUILD)/cases/reset,tests/cases/reset_bypass_folded/l1d_part.v,\
	    l1d_part,scan_mode=0 scan_en=0,$(PROOF_PART_BOXES)),reset_bypass_folded,\
	    FAIL hold_q.*/D (SDFHx1_ASAP7_75t_R) depends on rst_n)
	grep -q " 2 other pins on 2 nets" $(CHECK_BUILD)/cases/reset_bypass_folded.log
	! grep "FAIL valid_q" $(CHECK_BUILD)/cases/reset_bypass_folded.log
	@$(call expect_failure,$(call prove,prove_scan_select,$(PROOF_BUILD)/cases/scan,tests/cases/scan_enable_gated/l1d_part.v,\
	    l1d_part,scan_mode=1 scan_en=1,$(PROOF_PART_BOXES)),scan_enable_gated,\
	    FAIL count_q.*/SE (SDFHx1_ASAP7_75t_R) is count_enable)
	@$(call expect_failure,$(call prove,prove_scan_select,$(PROOF_BUILD)/cases/function,tests/cases/reset_bypass_folded/l1d_part.v,\
	    l1d_part,scan_mode=1 scan_en=1,tests/cases/scan_select_swapped.lib),scan_select_swapped,\
	    FAIL SDFHx1_ASAP7_75t_R does not take SI with SE at 1)

# IR DROP SHARES
# The share reads both levels' own sign-off runs.
check-ir-share:
	tclsh scripts/check_ir_share.tcl build/signoff/l1d_part/report.json build/signoff/l1d_top/report.json

# CASES
# Each own check must fail on its case, and for the stated reason.
# The four-state case is the top's RTL with a patch that leaves load port 0's ready register out of
# the arbiter's reset, applied to a copy.
XCHECK_CASE = $(CHECK_BUILD)/cases/xcheck_unreset_ready
expect_failure = { $(1); } > $(CHECK_BUILD)/cases/$(2).log 2>&1 && { echo "$(2): the check passed"; exit 1; }; \
    grep -q "$(strip $(3))" $(CHECK_BUILD)/cases/$(2).log || { tail -n 20 $(CHECK_BUILD)/cases/$(2).log; exit 1; }; \
    echo "$(2): fails as it must"

check-cases-own: cell-models
	mkdir -p $(CHECK_BUILD)/cases
	@$(call expect_failure,CHECK_DESIGN=tests/cases/shares_slvt_hold.def $(CHECK_LAYOUT) scripts/check_shares.tcl,shares,\
	    FAIL 2 hold buffers)
	@$(call expect_failure,CHECK_LEVEL=part CHECK_DESIGN=tests/cases/scan_short_chain/l1d_part.v \
	    $(CHECK_LAYOUT) scripts/check_chains.tcl,chains,FAIL 10 chains of 1 to 2 flops)
	@$(call expect_failure,CHECK_LEVEL=top CHECK_DESIGN=tests/cases/top_chain_bypass/l1d_top.v \
	    PART_LEF=tests/cases/top_chain_bypass/l1d_part.lef CHAIN_PART_TABLE=tests/cases/top_chain_bypass/part_chains.txt \
	    $(CHECK_LAYOUT) scripts/check_chains.tcl,chains_top,FAIL chains cross 0 1 partitions)
	@$(call expect_failure,$(SIMULATE) -I tests/cases/scan_short_chain -f $(CHECK_BUILD)/cells/cells.f \
	    tests/cases/scan_short_chain/l1d_part.v tb/scan_shift_tb.sv --top scan_shift_tb,scan_shift,\
	    chain 9$(comma) 1 flops$(comma) 1 inversions: [1-9])
	@$(call expect_failure,$(SIMULATE) -f $(CHECK_BUILD)/cells/cells.f $(TOP_FILES) $(MACRO_MODELS) tb/mbist_tap_tb.sv \
	    --top mbist_tap_tb -f tests/cases/mbist_stuck_unexpected.f,mbist,fail bit 29 set)
	rm -rf $(XCHECK_CASE) && mkdir -p $(XCHECK_CASE) && cp --parents $(TOP_FILES) $(XCHECK_CASE)
	patch -s -d $(XCHECK_CASE) -p1 < tests/cases/xcheck_unreset_ready.patch
	@$(call expect_failure,$(SIMULATE) -f $(CHECK_BUILD)/cells/cells.f $(addprefix $(XCHECK_CASE)/,$(TOP_FILES)) \
	    $(MACRO_MODELS) tb/xcheck_tb.sv --top xcheck_tb,xcheck,ld0_req_ready is x)
	@$(call expect_failure,tclsh scripts/check_ir_share.tcl tests/cases/ir_share/part.json \
	    tests/cases/ir_share/top_over_share.json,ir_share,FAIL top drop 1.950%)
	@$(call expect_failure,tclsh scripts/check_ir_share.tcl tests/cases/ir_share/part.json \
	    tests/cases/ir_share/top_no_ir.json,ir_missing,has no result of the ir check)

comma := ,
