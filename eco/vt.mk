# THRESHOLD-VOLTAGE SWAP
# Included by the Makefile after eco/eco.mk. Each level's routed layout has its logic cells swapped to slower flavours
# of themselves (eco/vt_swap.tcl), then takes the flow's finishing stage. No cell moves and no wire changes. A0 chooses
# its swaps from its own timing; B0 tries the same swaps, each checked again at the B0 budgets, so that B0 stays close
# to A0. The grade swaps at its own guard in grade/grade.mk.
A0_SWAP := build/$(TOP)_a0_swap
B0_SWAP := build/$(TOP)_b0_swap
VT_HOOKS := $(wildcard tools/extracted_hooks.tcl)
# Setup slack in ps that every path keeps after the swap, derived in the plan (Release 1.2: leakage by threshold-voltage swap).
VT_GUARD := 25

.PHONY: vt-cases

# $(call vt_rules,FOLDER,START,SDC,SWAP_LIST[,GUARD[,HOLD_UNTIMED[,ADDED_LIST]]])
# $(call timing_rules,FOLDER,SDC,GUARD): setup and hold of FOLDER/finish.odb on FOLDER/parasitics.spef in both modes at SS
# and FF (eco/vt_check.tcl), with setup at least GUARD ps in functional mode at SS.
define timing_rules
$(1)/vt_check_%.txt: $(1)/finish.odb $(1)/parasitics.spef eco/vt_check.tcl $(VT_HOOKS)
	@mode=$$$$(echo $$* | cut -d_ -f1); corner=$$$$(echo $$* | cut -d_ -f2); \
	sdc=$(2); [ $$$$mode = shift ] && sdc=$(SHIFT_SDC); \
	guard=0; [ $$$$mode = func ] && [ $$$$corner = SS ] && guard=$(3); \
	BUILD=$(1) MODE=$$$$mode CORNER=$$$$corner SDC=$$$$sdc MIN_SETUP=$$$$guard THREADS=$(THREADS) PNR_HOOKS=$(VT_HOOKS) \
	  $(PNR) -exit eco/vt_check.tcl > $(1)/vt_check_$$*.log 2>&1; status=$$$$?; \
	grep '^vt_check:' $(1)/vt_check_$$*.log > $$@.new; cat $$@.new; \
	if [ $$$$status -ne 0 ] || ! grep -q ': PASS$$$$' $$@.new; then rm -f $$@.new; exit 1; fi
	@mv $$@.new $$@

$(1)/vt_timing.txt: $(addprefix $(1)/vt_check_,func_SS.txt func_FF.txt shift_SS.txt shift_FF.txt)
	cat $$^ > $$@
endef

define vt_rules
# Sign-off's extractor, run from the DEF, since the layout tool's own extraction differs from it by several ps.
$(1)/parasitics.spef: $(2)/finish.def flow/extract.tcl
	$$(call extract_spef,$(2)/finish.def,$$@,$(1)/extract.log)

# The SPEF carries a date, so the stamp holds the extraction's inputs in its place.
$(1)/route.stamp: eco/vt_swap.tcl $(ECO_INPUTS) $(VT_HOOKS) $(2)/finish.def $(2)/finish.v $(1)/parasitics.spef $(4) $(7) FORCE
	$$(call stamp,eco/vt_swap.tcl flow/extract.tcl $(ECO_INPUTS) $(VT_HOOKS) $(2)/finish.def $(2)/finish.v $(4) $(7),$(PNR_VERSION) guard $(or $(5),$(VT_GUARD))$(if $(6), untimed held))

# The finishing stage reads route.odb, so the swap writes its database under that name.
$(1)/route.odb: $(1)/route.stamp
	@echo "threshold-voltage swap of $(2)/finish.odb into $$@"
	@mkdir -p $(1)
	@BUILD=$(1) START_DB=$(2)/finish.odb SDC=$(3) SWAP_LIST=$(4) SETUP_GUARD=$(or $(5),$(VT_GUARD)) HOLD_UNTIMED=$(6) ADDED_LIST=$(7) THREADS=$(THREADS) PNR_HOOKS=$(VT_HOOKS) \
	  $(PNR) -exit eco/vt_swap.tcl > $(1)/route.log 2>&1 || { grep '^vt_swap:' $(1)/route.log; tail -20 $(1)/route.log; exit 1; }
	@grep '^vt_swap:' $(1)/route.log

$(1)/vt_swap.tsv: $(1)/route.odb ;

$(call finish_stage,$(1),$(3))

# Each mode at the slow and the fast corner, one session each.
$(call timing_rules,$(1),$(3),$(or $(5),$(VT_GUARD)))

# Every change against the start must be a cell swapped in place for another flavour of itself.
$(1)/changed_cells.txt: $(1)/finish.def eco/changed_cells.py
	$$(PYTHON) eco/changed_cells.py $(2)/finish.def $(1)/finish.def --flavour-only --max-pct 100 \
	  --list $(1)/changed_cells.tsv > $$@.new || { cat $$@.new; rm -f $$@.new; exit 1; }
	@mv $$@.new $$@
	@cat $$@

$(1)/leakage.txt: $(1)/finish.v $(2)/finish.v scripts/check_leakage.py
	$$(call leakage_check,$(2)/finish.v,$(1)/finish.v,$$@)

$(1)/swaps.png: $(1)/finish.def $(1)/vt_swap.tsv scripts/picture_swaps.py
	$$(PYTHON) scripts/picture_swaps.py $(1)/finish.def $(1)/vt_swap.tsv $$@ --lef-dir $(FLOW_HOME)/platforms/asap7/lef

# The swap keeps every scan chain as it was.
$(1)/scan_chains.txt: $(2)/scan_chains.txt
	@mkdir -p $(1)
	cp $$< $$@
endef

$(eval $(call vt_rules,$(A0_SWAP),$(BUILD),$(FUNC_SDC),))
$(eval $(call vt_rules,$(B0_SWAP),$(B0_BUILD),$(B0_SDC),$(A0_SWAP)/vt_swap.tsv,,,$(B0_BUILD)/changed_cells.tsv))

# Bad inputs: the timing check at a guard that the layout cannot keep must fail, and the B0 ECO, which adds and
# resizes cells, is no flavour swap.
vt-cases: $(A0_SWAP)/finish.odb $(B0_BUILD)/finish.def
	! env BUILD=$(A0_SWAP) MODE=func CORNER=SS SDC=$(FUNC_SDC) MIN_SETUP=500 THREADS=$(THREADS) PNR_HOOKS=$(VT_HOOKS) \
	  $(PNR) -exit eco/vt_check.tcl > $(A0_SWAP)/vt_check_bad.log 2>&1
	grep -q '^vt_check: func SS setup .* (at least 500).*: FAIL$$' $(A0_SWAP)/vt_check_bad.log
	! $(PYTHON) eco/changed_cells.py $(BUILD)/finish.def $(B0_BUILD)/finish.def --flavour-only --max-pct 100 \
	  > $(A0_SWAP)/changed_cells_bad.txt
	grep -q '^FAIL: .* changes are not flavour swaps in place' $(A0_SWAP)/changed_cells_bad.txt
	@echo "vt-cases: a guard the layout misses and a change that is no flavour swap are caught"

# $(call vt_checks,FOLDER): the timing of each mode and the leakage of a layout, as a step of level_checks.
vt_checks = $(MAKE) --no-print-directory $(1)/vt_timing.txt $(1)/leakage.txt || failed="$$failed timing-and-leakage";
