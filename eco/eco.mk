# Release 1.3's way fence was an ECO on the routed top of release 1.2, made from copies of rtl/ and tb/
# with the patches of this folder applied. The fenced top is now laid out from rtl/, which holds the
# patches, so these rules and tools/eco.mk are out of the build. They run at commit 70390d8, where the
# Makefile includes them and rtl/ is the RTL that the patches apply to.

# FENCED TOP
# Release 1.3's functional ECO on the routed top, built from the patched copies that eco-sources writes.
ECO_TOP_BUILD := build/l1d_top_eco
ECO_TOP_FILES = $(call design_files,designs/l1d_top_eco.json)


# The fenced top's RTL and bench are the patched copies, so its bench needs no layout.
bench-eco: eco-sources
	$(LIMIT) signoff run signoff/l1d_top_eco.toml --only lock,design,bench -j $(THREADS) -D part_views=$(PART_VIEWS)


# ECO SOURCES
# Release 1.3's RTL and bench are copies of rtl/ and tb/ with the patches of eco/ applied in a fixed order,
# the RTL's first. A patch must apply exactly: any hunk that needs fuzz is rejected, and a reject fails
# the step. The frozen rtl/ and tb/ are never patched in place.
ECO_BUILD := build/eco
ECO_ORDER := eco/rtl.patch eco/tb.patch
ECO_PATCHES := $(wildcard $(ECO_ORDER))
ECO_UNORDERED := $(filter-out $(ECO_ORDER),$(wildcard eco/*.patch))
ECO_SOURCES := $(ECO_BUILD)/src/patches.txt
sources_INPUTS = $(ECO_PATCHES) $(shell find rtl tb -type f | LC_ALL=C sort)
sources_SETTINGS = $(ECO_PATCHES) $(ECO_UNORDERED)

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)

$(ECO_BUILD)/stamps/%.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $($*_INPUTS) && echo '$($*_SETTINGS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

$(ECO_SOURCES): $(ECO_BUILD)/stamps/sources.sha
	test -f eco/rtl.patch
	test -z "$(ECO_UNORDERED)" || { echo "FAIL eco: $(ECO_UNORDERED) has no place in the order $(ECO_ORDER)"; exit 1; }
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl tb $(@D)
	for file in $(ECO_PATCHES); do \
	    echo "$$file" >> $@.log; \
	    patch -d $(@D) -p1 --fuzz=0 --batch --forward --reject-file=- --no-backup-if-mismatch < $$file >> $@.log 2>&1 || \
	        { cat $@.log; echo "FAIL eco: $$file does not apply exactly"; exit 1; }; \
	done
	mv $@.log $@

# FENCED TOP CHECKS
# The top's own checks run again on the ECO's routed layout, with the patched bench and release 1.2's
# routed partition, and keep their results apart from the top's. The checks that read the routed top
# are given the ECO's layout and netlist in their variables, so the top's own targets are untouched and
# nothing of the top is rebuilt for them. Macro power and the IR share read the ECO's sign-off run.
ECO_CHECK_BUILD := build/checks/eco
ECO_FINAL := $(ECO_TOP_BUILD)/final
ECO_ROUTED_CHECKS := check-shares-top check-chains-top scan-shift-top mbist-layout mbist-cycles-layout xcheck-layout \
    clock-tree-top prove-reset-bypass prove-scan-select
ECO_LAYOUT_CHECKS := check-routed-eco flow-check-eco check-pin-order-eco equiv-eco flat-timing-eco \
    view-check-eco
ECO_SIGNOFF_CHECKS := macro-power-eco check-ir-share-eco

.PHONY: check-eco check-eco-layout check-routed-eco flow-check-eco check-pin-order-eco
.PHONY: macro-power-eco check-ir-share-eco

check-eco:
	$(MAKE) --no-print-directory -k $(ECO_LAYOUT_CHECKS) $(ECO_SIGNOFF_CHECKS)

check-eco-layout:
	$(MAKE) --no-print-directory -k $(ECO_LAYOUT_CHECKS)

check-routed-eco: eco-sources $(ECO_FINAL).def
	$(MAKE) --no-print-directory -k CHECK_BUILD=$(ECO_CHECK_BUILD) PROOF_BUILD=$(ECO_CHECK_BUILD)/proofs \
	    CHECK_TB=$(ECO_BUILD)/src/tb PART_LAYOUT=$(PART_ROUTED) TOP_LAYOUT=$(ECO_FINAL).def \
	    TOP_ROUTED_DB=$(ECO_FINAL).odb $(ECO_ROUTED_CHECKS)

flow-check-eco: $(ECO_FINAL).def
	$(call flow_check,l1d_top,$(ECO_FINAL).odb,$(TOP_FLOW_SDC),$(KIT_LIBS)/fakeram7_256x34.lib $(PART_LIB),1,\
	    $(ECO_TOP_BUILD)/final_drc.rpt)

# The ECO leaves every pin as it was, so its table must be the committed one but for the hash of the
# DEF that the table names.
unhashed = sed 's/DEF with sha256 [0-9a-f]*/DEF/' $(1)

check-pin-order-eco: $(ECO_FINAL).def
	mkdir -p $(ECO_CHECK_BUILD)
	tclsh scripts/pin_order.tcl $(ECO_FINAL).def > $(ECO_CHECK_BUILD)/pin_order.rst
	tclsh scripts/check_pin_order.tcl doc/interface.rst $(ECO_CHECK_BUILD)/pin_order.rst
	cmp -s <($(call unhashed,doc/pin_order.rst)) <($(call unhashed,$(ECO_CHECK_BUILD)/pin_order.rst)) || \
	    { echo "FAIL the ECO's pins differ from those of doc/pin_order.rst"; exit 1; }

macro-power-eco:
	$(PYTHON) scripts/check_macro_power.py signoff/l1d_top.limits.toml build/signoff/l1d_top-eco/power/instances.tsv \
	    $(ECO_FINAL).def

check-ir-share-eco:
	tclsh scripts/check_ir_share.tcl build/signoff/l1d_part/report.json build/signoff/l1d_top-eco/report.json
