# RELEASE 1.0 REBUILT, AND RELEASE 1.1 BY FUNCTIONAL ECO
# Included by the Makefile after eco/eco.mk.
#
# Release 1.0 is rebuilt from the committed files alone: the 1.4 and 1.1 RTL changes, kept as eco/rtl_1.4.patch and
# eco/rtl_1.1.patch, are reversed on a copy of rtl/ in build/release_1.0, beside links to every other file of the
# repository, and the copy's own make builds A0 and B0 there as release 1.0 did. Their final DEF and netlist must have the checksums of release 1.0, which
# eco/release_1.0.sha256 holds.
REL10 := build/release_1.0
REL10_A0 := $(REL10)/build/$(TOP)
REL10_B0 := $(REL10)/build/$(TOP)_b0
REL10_ITEMS := $(filter-out build rtl,$(wildcard *))

.PHONY: release-1.0

# The copy's own make runs again when the content of any file that it reads changes; its stages then redo only what
# changed, and the checksums are compared again.
REL10_INPUTS := Makefile design.json $(sort $(shell find rtl flow constraints tools -type f)) $(wildcard eco/*.mk scripts/*.mk model/*.mk) \
  eco/rtl_1.4.patch eco/rtl_1.1.patch eco/release_1.0.sha256 eco/pins.tcl eco/repair.tcl eco/route.tcl eco/func_b0.patch eco/changed_cells.py

$(REL10)/release.stamp: $(REL10_INPUTS) FORCE
	$(call stamp,$(REL10_INPUTS),$(SYNTH_VERSION) $(PNR_VERSION))

$(REL10)/release.done: $(REL10)/release.stamp
	@mkdir -p $(REL10)/build
	@for item in $(REL10_ITEMS); do ln -sfn $(abspath .)/$$item $(REL10)/$$item; done
	@rm -rf $(REL10)/rtl.new && mkdir -p $(REL10)/rtl.new && cp -r rtl $(REL10)/rtl.new/
	@patch -s -R -p1 -d $(REL10)/rtl.new < eco/rtl_1.4.patch
	@patch -s -R -p1 -d $(REL10)/rtl.new < eco/rtl_1.1.patch
	@rm -rf $(REL10)/rtl && mv $(REL10)/rtl.new/rtl $(REL10)/rtl && rmdir $(REL10)/rtl.new
	@echo "release 1.0 from rtl/ with eco/rtl_1.4.patch and eco/rtl_1.1.patch reversed, in $(REL10)"
	$(MAKE) -C $(REL10) --no-print-directory layout b0 THREADS=$(THREADS) ROUTE_THREADS=$(ROUTE_THREADS)
	grep -v "^#" eco/release_1.0.sha256 | (cd $(REL10)/build && sha256sum --check --strict -)
	@echo "release-1.0: the final DEF and netlist of A0 and B0 have the checksums of release 1.0"
	@touch $@

release-1.0: $(REL10)/release.done

# Release 1.1 of each revision is its 1.0 final database with the RTL change made by query (eco/func_edit.tcl), the
# nets that it touched routed again (eco/func_route.tcl), and the finishing stage of the flow. The sign-off
# configurations name the 1.1 folders; the resynthesised 1.1 RTL in $(BUILD)/synth.v is their files.synth.
A0_11 := build/$(TOP)_a0_1.1
B0_11 := build/$(TOP)_b0_1.1
# The goal on each revision's changed cells against its 1.0 database, and B0 1.1 against A0 1.1 (the late-change terms).
FUNC_MAX_PCT := 0.5

.PHONY: release-1.1

# $(call finish_stage,FOLDER,SDC): the flow's finishing stage on FOLDER/route.odb.
define finish_stage
$(1)/finish.stamp: flow/finish.tcl $(ECO_INPUTS) $(1)/route.odb FORCE
	$$(call stamp,flow/finish.tcl $(ECO_INPUTS) $(1)/route.odb,$(PNR_VERSION))

$(1)/finish.odb: $(1)/finish.stamp
	@echo "finishing stage into $$@"
	@BUILD=$(1) SDC=$(2) THREADS=$(THREADS) PNR_HOOKS=$(PNR_HOOKS) \
	  $(PNR) -exit flow/finish.tcl > $(1)/finish.log 2>&1 || { tail -30 $(1)/finish.log; exit 1; }

$(1)/finish.def $(1)/finish.v $(1)/finish.gds: $(1)/finish.odb ;
endef

# $(call func_rules,FOLDER,START,SDC)
define func_rules
$(1)/func_edit.stamp: eco/func_edit.tcl $(ECO_INPUTS) $(3) $(REL10)/release.done FORCE
	$$(call stamp,eco/func_edit.tcl $(ECO_INPUTS) $(3) $(2)/finish.def $(2)/finish.v,$(PNR_VERSION))

$(1)/func_edit.odb: $(1)/func_edit.stamp
	@echo "functional ECO of $(2)/finish.odb into $$@"
	@mkdir -p $(1)
	@BUILD=$(1) START_DB=$(2)/finish.odb SDC=$(3) THREADS=$(THREADS) PNR_HOOKS=$(PNR_HOOKS) \
	  $(PNR) -exit eco/func_edit.tcl > $(1)/func_edit.log 2>&1 || { grep '^func:' $(1)/func_edit.log; tail -20 $(1)/func_edit.log; exit 1; }
	@grep '^func:' $(1)/func_edit.log

$(1)/route.stamp: eco/func_route.tcl $(ECO_INPUTS) $(1)/func_edit.odb FORCE
	$$(call stamp,eco/func_route.tcl $(ECO_INPUTS) $(1)/func_edit.odb,$(PNR_VERSION))

$(1)/route.odb: $(1)/route.stamp
	@echo "routing of the changed nets into $$@"
	@BUILD=$(1) SDC=$(3) THREADS=$(THREADS) ROUTE_THREADS=$(ROUTE_THREADS) PNR_HOOKS=$(PNR_HOOKS) \
	  $(PNR) -exit eco/func_route.tcl > $(1)/route.log 2>&1 || { tail -30 $(1)/route.log; exit 1; }
	@grep '^func:' $(1)/route.log

$(call finish_stage,$(1),$(3))

# The chain list of the 1.0 A0 layout (B0 kept its chains), with the removed scan flop taken out of its chain's length.
$(1)/scan_chains.txt: $(1)/finish.v eco/scan_chains_after.py
	$$(PYTHON) eco/scan_chains_after.py $(REL10_A0)/scan_chains.txt $(2)/finish.v $(1)/finish.v > $$@.new || { rm -f $$@.new; exit 1; }
	@mv $$@.new $$@

$(1)/changed_cells.txt: $(1)/finish.def eco/changed_cells.py
	$$(PYTHON) eco/changed_cells.py $(2)/finish.def $(1)/finish.def --max-pct $(FUNC_MAX_PCT) \
	  --list $(1)/changed_cells.tsv > $$@.new || { cat $$@.new; rm -f $$@.new; exit 1; }
	@mv $$@.new $$@
	@cat $$@
endef

$(eval $(call func_rules,$(A0_11),$(REL10_A0),$(FUNC_SDC)))
$(eval $(call func_rules,$(B0_11),$(REL10_B0),$(B0_SDC)))

# B0 1.1 against the A0 1.1 that it derives from, at the late-change limit.
$(B0_11)/changed_from_a0.txt: $(A0_11)/finish.def $(B0_11)/finish.def eco/changed_cells.py
	$(PYTHON) eco/changed_cells.py $(A0_11)/finish.def $(B0_11)/finish.def --max-pct $(ECO_MAX_PCT) \
	  --list $(B0_11)/changed_from_a0.tsv > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# The final DEF and netlist of both revisions must have the checksums of release 1.1.
.PHONY: release-1.1-check
release-1.1-check: $(A0_11)/finish.def $(A0_11)/finish.v $(B0_11)/finish.def $(B0_11)/finish.v
	grep -v "^#" eco/release_1.1.sha256 | (cd build && sha256sum --check --strict -)
	@echo "release-1.1-check: the final DEF and netlist of A0 and B0 have the checksums of release 1.1"

release-1.1: $(BUILD)/synth.v $(A0_11)/finish.gds $(B0_11)/finish.gds $(A0_11)/scan_chains.txt $(B0_11)/scan_chains.txt \
  $(A0_11)/changed_cells.txt $(B0_11)/changed_cells.txt $(B0_11)/changed_from_a0.txt

# OWN SCRIPTS ON A 1.1 REVISION
# As for release 1.0: the scan shift through every chain of the routed netlist (with the 1.1 chain list), the four-state
# reset run, utilisation, SLVT share, floorplan and scan targets, clock skew and insertion delay on the sign-off run's
# parasitics, and the changed cells against the 1.0 database; for B0 also against A0 1.1 at the late-change limit.
# $(call func_checks,FOLDER,FLOORPLAN_FLAGS,SIGNOFF_OUT)
define func_checks
	@failed=""; \
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(1)/finish.v SCAN_CHAINS=$(1)/scan_chains.txt \
	  SCAN_DEPS="$(1)/finish.v $(1)/scan_chains.txt" CHECKS_DIR=$(1)/checks || failed="$$failed scan-sim"; \
	$(MAKE) --no-print-directory xprop CHECKS_DIR=$(1)/checks || failed="$$failed xprop"; \
	$(PYTHON) scripts/check_utilisation.py $(1)/finish.def --max $(PLACE_CEILING) || failed="$$failed utilisation"; \
	$(PYTHON) scripts/check_slvt.py $(1)/finish.def || failed="$$failed SLVT"; \
	$(PYTHON) scripts/check_floorplan.py $(1)/finish.def $(2) || failed="$$failed floorplan"; \
	$(MAKE) --no-print-directory clock-skew SKEW_BUILD=$(1) SIGNOFF_OUT=$(3) || failed="$$failed clock-skew"; \
	$(MAKE) --no-print-directory $(1)/changed_cells.txt || failed="$$failed changed-cells"; \
	$(4) \
	if [ -n "$$failed" ]; then echo "own scripts on $(1) failed:$$failed"; exit 1; fi; \
	echo "own scripts on $(1): passed"
endef

.PHONY: final-checks-a0-1.1 final-checks-b0-1.1
final-checks-a0-1.1:
	$(call func_checks,$(A0_11),,$(SIGNOFF_OUT))

final-checks-b0-1.1:
	$(call func_checks,$(B0_11),--l2-east,$(SIGNOFF_OUT),$(MAKE) --no-print-directory $(B0_11)/changed_from_a0.txt || failed="$$failed changed-from-A0";)

# Bad inputs: the chain check given the netlists the wrong way round (a 1.0 chain one flop shorter than its list) must fail, and the
# A0 1.1 changed cells at a goal below their share must fail.
.PHONY: func-cases
func-cases:
	! $(PYTHON) eco/scan_chains_after.py $(REL10_A0)/scan_chains.txt $(A0_11)/finish.v $(REL10_A0)/finish.v \
	  > $(A0_11)/scan_chains_bad.txt 2> $(A0_11)/scan_chains_bad.log
	grep -q 'chain 19 of the 1.0 netlist has 124 flops, its list says 125' $(A0_11)/scan_chains_bad.log
	! $(PYTHON) eco/changed_cells.py $(REL10_A0)/finish.def $(A0_11)/finish.def --max-pct 0.05 > $(A0_11)/changed_cells_bad.txt
	grep -q '^FAIL' $(A0_11)/changed_cells_bad.txt
	@echo "func-cases: a chain shorter than its list and a share over its goal are caught"
