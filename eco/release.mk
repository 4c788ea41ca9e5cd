# RELEASE 1.6
# Included by the Makefile after eco/spare.mk. Every level is laid out from the RTL: A0 by the flow, B0 by the timing
# ECO on A0's routed database, the grade by the flow at its own period in B0's floorplan. Each is then swapped to
# slower flavours and given its spare cells. A0 1.6, B0 1.6 and the grade 1.6 are the spare stages' layouts.
.PHONY: release-1.6 release-1.6-check release-1.6-equiv final-checks-a0-1.6 final-checks-b0-1.6 final-checks-1ghz-1.6

# B0 1.6 against A0 1.6, at the late-change limit.
$(B0_16)/changed_from_a0.txt: $(A0_16)/finish.def $(B0_16)/finish.def eco/changed_cells.py
	$(PYTHON) eco/changed_cells.py $(A0_16)/finish.def $(B0_16)/finish.def --max-pct $(ECO_MAX_PCT) \
	  --list $(B0_16)/changed_from_a0.tsv > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

SWAPS := $(A0_SWAP) $(B0_SWAP) $(GRADE_SWAP)

release-1.6: $(BUILD)/synth.v $(B0_BUILD)/changed_cells.txt \
  $(foreach folder,$(SWAPS) $(LEVELS_16),$(folder)/finish.gds $(folder)/vt_timing.txt $(folder)/leakage.txt $(folder)/changed_cells.txt) \
  $(foreach folder,$(SWAPS),$(folder)/swaps.png) $(B0_16)/changed_from_a0.txt spare-pictures

# CHECKSUMS
# make release-1.6 must give every final DEF and netlist the checksums of the release (eco/release_1.6.sha256).
release-1.6-check: $(foreach folder,$(LEVELS_16),$(folder)/finish.def $(folder)/finish.v)
	grep -v "^#" eco/release_1.6.sha256 | (cd build && sha256sum --check --strict -)
	@echo "release-1.6-check: the final DEF and netlist of every level have the checksums of release 1.6"

# EQUIVALENCE
# Each final netlist against the RTL, by the equivalence checker, beside sign-off's equiv and rtl checks.
release-1.6-equiv: $(foreach folder,$(LEVELS_16),$(folder)/finish.v) $(BUILD)/synth.v $(GRADE_BUILD)/synth.v
	$(call prove_equal,$(A0_16)/finish.v,$(BUILD)/synth_stages,$(A0_16)/equivalence_final)
	$(call prove_equal,$(B0_16)/finish.v,$(BUILD)/synth_stages,$(B0_16)/equivalence_final)
	$(call prove_equal,$(GRADE_16)/finish.v,$(GRADE_BUILD)/synth_stages,$(GRADE_16)/equivalence_final)

# OWN SCRIPTS ON A LEVEL
# The scan shift through every chain of the routed netlist, the four-state reset run, utilisation, SLVT share, the
# floorplan and scan targets, clock skew and insertion delay on the sign-off run's parasitics, the timing of each mode
# at SS and FF at the spares' guard, the leakage and the cells changed against the swapped layout. Every script runs;
# any failure fails the target at the end.
# $(call level_own_checks,FOLDER,FLOORPLAN_FLAGS,SIGNOFF_OUT[,MORE])
define level_own_checks
	@failed=""; \
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(1)/finish.v SCAN_CHAINS=$(1)/scan_chains.txt \
	  SCAN_DEPS="$(1)/finish.v $(1)/scan_chains.txt" CHECKS_DIR=$(1)/checks || failed="$$failed scan-sim"; \
	$(MAKE) --no-print-directory xprop CHECKS_DIR=$(1)/checks || failed="$$failed xprop"; \
	$(PYTHON) scripts/check_utilisation.py $(1)/finish.def --max $(PLACE_CEILING) || failed="$$failed utilisation"; \
	$(PYTHON) scripts/check_slvt.py $(1)/finish.def || failed="$$failed SLVT"; \
	$(PYTHON) scripts/check_floorplan.py $(1)/finish.def $(2) || failed="$$failed floorplan"; \
	$(MAKE) --no-print-directory clock-skew SKEW_BUILD=$(1) SIGNOFF_OUT=$(3) || failed="$$failed clock-skew"; \
	$(MAKE) --no-print-directory $(1)/changed_cells.txt || failed="$$failed changed-cells"; \
	$(call vt_checks,$(1)) \
	$(4) \
	if [ -n "$$failed" ]; then echo "own scripts on $(1) failed:$$failed"; exit 1; fi; \
	echo "own scripts on $(1): passed"
endef

final-checks-a0-1.6:
	$(call level_own_checks,$(A0_16),,$(SIGNOFF_OUT))

final-checks-b0-1.6:
	$(call level_own_checks,$(B0_16),--l2-east,$(SIGNOFF_OUT),$(MAKE) --no-print-directory $(B0_16)/changed_from_a0.txt \
	  || failed="$$failed changed-from-A0";)

final-checks-1ghz-1.6:
	$(call level_own_checks,$(GRADE_16),--l2-east,$(SIGNOFF_OUT))

# The swapped layouts, which the spares start from: their timing at the swap's guard, their leakage against the
# layout before the swap, and that every change was a flavour swap in place.
.PHONY: swap-checks
swap-checks:
	@failed=""; \
	for folder in $(SWAPS); do \
	  $(MAKE) --no-print-directory $$folder/vt_timing.txt $$folder/leakage.txt $$folder/changed_cells.txt \
	    || failed="$$failed $$folder"; \
	done; \
	if [ -n "$$failed" ]; then echo "swap checks failed:$$failed"; exit 1; fi; \
	echo "swap checks: passed"

# PICTURES
# The routed layout of each level, as in runs/ (make release-pictures, then copied there by hand).
.PHONY: release-pictures
release-pictures: $(foreach folder,$(LEVELS_16),$(folder)/finish.png)

$(foreach folder,$(LEVELS_16),$(folder)/finish.png): %/finish.png: %/finish.def scripts/picture.tcl
	$(call route_picture,$*)
