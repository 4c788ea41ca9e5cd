# RELEASE 1.2 BY THRESHOLD-VOLTAGE SWAP
# Included by the Makefile after eco/func.mk.
#
# Release 1.2 of each revision is its 1.1 final database with logic cells swapped to slower flavours of themselves
# (eco/vt_swap.tcl) and the flow's finishing stage. No cell moves and no wire changes. A0 chooses its swaps from its own
# timing; B0 tries the same swaps, each checked again at the B0 budgets, so that B0 1.2 stays close to A0 1.2.
A0_12 := build/$(TOP)_a0_1.2
B0_12 := build/$(TOP)_b0_1.2
VT_HOOKS := $(wildcard tools/extracted_hooks.tcl)
# Setup slack in ps that every path keeps after the swap, derived in the plan (Release 1.2).
VT_GUARD := 25

.PHONY: release-1.2 vt-cases

# $(call vt_rules,FOLDER,START,SDC,SWAP_LIST[,GUARD[,HOLD_UNTIMED]])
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
$(1)/route.stamp: eco/vt_swap.tcl $(ECO_INPUTS) $(VT_HOOKS) $(2)/finish.def $(2)/finish.v $(1)/parasitics.spef $(4) FORCE
	$$(call stamp,eco/vt_swap.tcl flow/extract.tcl $(ECO_INPUTS) $(VT_HOOKS) $(2)/finish.def $(2)/finish.v $(4),$(PNR_VERSION) guard $(or $(5),$(VT_GUARD))$(if $(6), untimed held))

# The finishing stage reads route.odb, so the swap writes its database under that name.
$(1)/route.odb: $(1)/route.stamp
	@echo "threshold-voltage swap of $(2)/finish.odb into $$@"
	@mkdir -p $(1)
	@BUILD=$(1) START_DB=$(2)/finish.odb SDC=$(3) SWAP_LIST=$(4) SETUP_GUARD=$(or $(5),$(VT_GUARD)) HOLD_UNTIMED=$(6) THREADS=$(THREADS) PNR_HOOKS=$(VT_HOOKS) \
	  $(PNR) -exit eco/vt_swap.tcl > $(1)/route.log 2>&1 || { grep '^vt_swap:' $(1)/route.log; tail -20 $(1)/route.log; exit 1; }
	@grep '^vt_swap:' $(1)/route.log

$(1)/vt_swap.tsv: $(1)/route.odb ;

$(call finish_stage,$(1),$(3))

# Each mode at the slow and the fast corner, one session each.
$(call timing_rules,$(1),$(3),$(or $(5),$(VT_GUARD)))

# Every change against 1.1 must be a cell swapped in place for another flavour of itself.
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

$(eval $(call vt_rules,$(A0_12),$(A0_11),$(FUNC_SDC),))
$(eval $(call vt_rules,$(B0_12),$(B0_11),$(B0_SDC),$(A0_12)/vt_swap.tsv))

# B0 1.2 against the A0 1.2 that it derives from, at the late-change limit.
$(B0_12)/changed_from_a0.txt: $(A0_12)/finish.def $(B0_12)/finish.def eco/changed_cells.py
	$(PYTHON) eco/changed_cells.py $(A0_12)/finish.def $(B0_12)/finish.def --max-pct $(ECO_MAX_PCT) \
	  --list $(B0_12)/changed_from_a0.tsv > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

release-1.2: release-1.1 release-1.1-check $(foreach folder,$(A0_12) $(B0_12),$(folder)/finish.gds $(folder)/vt_timing.txt $(folder)/changed_cells.txt \
  $(folder)/leakage.txt $(folder)/swaps.png) $(B0_12)/changed_from_a0.txt

.PHONY: release-1.2-check
release-1.2-check: $(A0_12)/finish.def $(A0_12)/finish.v $(B0_12)/finish.def $(B0_12)/finish.v
	grep -v "^#" eco/release_1.2.sha256 | (cd build && sha256sum --check --strict -)
	@echo "release-1.2-check: the final DEF and netlist of A0 and B0 have the checksums of release 1.2"

# Bad inputs: the timing check at a guard that the layout cannot keep must fail, and the 1.1 functional ECO, which
# added and removed cells, is no flavour swap.
vt-cases: $(A0_12)/finish.odb
	! env BUILD=$(A0_12) MODE=func CORNER=SS SDC=$(FUNC_SDC) MIN_SETUP=500 THREADS=$(THREADS) PNR_HOOKS=$(VT_HOOKS) \
	  $(PNR) -exit eco/vt_check.tcl > $(A0_12)/vt_check_bad.log 2>&1
	grep -q '^vt_check: func SS setup .* (at least 500).*: FAIL$$' $(A0_12)/vt_check_bad.log
	! $(PYTHON) eco/changed_cells.py $(REL10_A0)/finish.def $(A0_11)/finish.def --flavour-only --max-pct 100 \
	  > $(A0_12)/changed_cells_bad.txt
	grep -q '^FAIL: .* changes are not flavour swaps in place' $(A0_12)/changed_cells_bad.txt
	@echo "vt-cases: a guard the layout misses and a change that is no flavour swap are caught"

# OWN SCRIPTS ON A 1.2 REVISION
# Those of release 1.1 (eco/func.mk), the timing of each mode at SS and FF and the leakage against 1.1; for B0 also the
# cells changed against A0 1.2 at the late-change limit.
.PHONY: final-checks-a0-1.2 final-checks-b0-1.2
final-checks-a0-1.2:
	$(call func_checks,$(A0_12),,$(SIGNOFF_OUT),$(VT_CHECKS_A0))

final-checks-b0-1.2:
	$(call func_checks,$(B0_12),--l2-east,$(SIGNOFF_OUT),$(VT_CHECKS_B0))

# $(call vt_checks,FOLDER): the timing of each mode and the leakage of a swapped layout, as a step of func_checks.
vt_checks = $(MAKE) --no-print-directory $(1)/vt_timing.txt $(1)/leakage.txt || failed="$$failed timing-and-leakage";
VT_CHECKS_A0 = $(call vt_checks,$(A0_12))
VT_CHECKS_B0 = $(call vt_checks,$(B0_12)) \
  $(MAKE) --no-print-directory $(B0_12)/changed_from_a0.txt || failed="$$failed changed-from-A0";
