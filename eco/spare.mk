# RELEASE 1.4: SPARE CELLS AND THE CONTROL REGISTER BY A METAL-ONLY CHANGE
# Included by the Makefile after grade/grade.mk. Each level takes two steps, each a stage of its own with its database:
# the base (eco/spares.tcl) puts islands of spare cells into the released layout, and the change (eco/control_eco.tcl)
# maps the synthesised CONTROL patch onto them and routes the nets that it touched. The plan (Spare cells and
# metal-only changes) gives the reasons.
A0_14_BASE := build/$(TOP)_a0_1.4_base
A0_14 := build/$(TOP)_a0_1.4
B0_14_BASE := build/$(TOP)_b0_1.4_base
B0_14 := build/$(TOP)_b0_1.4
GRADE_14_BASE := build/$(TOP)_1ghz_1.4_base
GRADE_14 := build/$(TOP)_1ghz_1.4
LEVELS_14 := $(A0_14) $(B0_14) $(GRADE_14)
BASES_14 := $(A0_14_BASE) $(B0_14_BASE) $(GRADE_14_BASE)

CONTROL_PATCH := build/control_patch/patch.v
SPARE_LIBERTY := $(addprefix $(KIT_LIB)/asap7sc7p5t_,$(subst %,RVT,$(CELL_GROUPS)))
SPARE_INPUTS := eco/spare_cells.tcl $(ECO_INPUTS)
# Setup slack (ps) that every path keeps after each step, at SS in functional mode. The swaps of releases 1.2 and 1.3
# left a guard of 25 ps (A0, B0) and 15 ps (the grade) so that a later ECO's side effects on paths that it does not
# change, new wires beside them and new loads, would still leave the flow's 10 ps of repair aim (the plan, Release
# 1.2, and its 1 GHz speed grade section). Release 1.4 is that ECO.
ECO_14_MIN_SETUP := 10
# Setup slack (ps) that the paths through the change keep at SS in functional mode (eco/change_paths.tcl): the guard
# that each level kept after its swap, 25 ps on A0 and B0 and 15 ps on the grade.
CHANGE_14_MIN_SETUP := 25
GRADE_CHANGE_14_MIN_SETUP := 15
# The spares may add at most this share (%) to the standard-cell leakage at SS of the layout they go into; the change
# adds none, since it only reconnects pins.
SPARE_LEAKAGE_MAX_PCT := 1

.PHONY: release-1.4 release-1.4-check spares-cases spares-equiv release-1.4-equiv spare-pictures

# THE PATCH
# The RTL change as new next states of the registers it touches, built from the spare mix alone.
$(CONTROL_PATCH): eco/control_patch.sv eco/control_patch_synth.tcl eco/control_patch.sdc eco/spare_cells.tcl
	@mkdir -p $(@D)
	$(SYNTH) eco/control_patch_synth.tcl eco/control_patch.sv $@.new $(SPARE_LIBERTY) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; rm -f $@.new; exit 1; }
	@grep -A 20 'cells$$' $(@D)/synth.log | sed -n '1,/^$$/p'
	@mv $@.new $@

# $(call edit_route,FOLDER,STAGE,SDC): detailed routing of the nets that the edit stage left without wires.
define edit_route
$(1)/route.stamp: eco/spare_route.tcl $(ECO_INPUTS) $(1)/$(2).odb $(1)/$(2)_nets.txt FORCE
	$$(call stamp,eco/spare_route.tcl $(ECO_INPUTS) $(1)/$(2).odb $(1)/$(2)_nets.txt,$(PNR_VERSION))

$(1)/route.odb: $(1)/route.stamp
	@echo "routing of the nets that $(2) touched into $$@"
	@BUILD=$(1) EDIT_STAGE=$(2) SDC=$(3) THREADS=$(THREADS) ROUTE_THREADS=$(ROUTE_THREADS) PNR_HOOKS=$(PNR_HOOKS) \
	  $(PNR) -exit eco/spare_route.tcl > $(1)/route.log 2>&1 || { tail -30 $(1)/route.log; exit 1; }
	@grep '^route:' $(1)/route.log
endef

# $(call level_14_checks,FOLDER,START,SDC,GUARD): the layout's own figures: extraction, timing at the guard, leakage against
# the start, and the cells changed against the start.
define level_14_checks
$(1)/parasitics.spef: $(1)/finish.def flow/extract.tcl
	$$(call extract_spef,$(1)/finish.def,$$@,$(1)/extract.log)

$(call timing_rules,$(1),$(3),$(4))

$(1)/leakage.txt: $(1)/finish.v $(2)/finish.v scripts/check_leakage.py
	$$(PYTHON) scripts/check_leakage.py --platform $(FLOW_HOME)/platforms/asap7 --min-reduction -$(SPARE_LEAKAGE_MAX_PCT) \
	  $(2)/finish.v $(1)/finish.v > $$@.new || { cat $$@.new; rm -f $$@.new; exit 1; }
	@mv $$@.new $$@
	@cat $$@
endef

# $(call spare_rules,BASE,START,SDC,GUARD,LEAF_MAP)
define spare_rules
# The start's extraction, on which the leaves for the spare flops are chosen. The SPEF carries a date, so the stamp
# holds the extraction's inputs in its place.
$(1)/start.spef: $(2)/finish.def flow/extract.tcl
	$$(call extract_spef,$(2)/finish.def,$$@,$(1)/start_extract.log)

$(1)/spares.stamp: eco/spares.tcl $(SPARE_INPUTS) $(VT_HOOKS) $(3) $(2)/finish.def $(2)/finish.v $(1)/start.spef $(5) FORCE
	$$(call stamp,eco/spares.tcl flow/extract.tcl $(SPARE_INPUTS) $(VT_HOOKS) $(3) $(2)/finish.def $(2)/finish.v $(5),$(PNR_VERSION))

$(1)/spares.odb: $(1)/spares.stamp
	@echo "spare cells into $(2)/finish.odb, saved as $$@"
	@mkdir -p $(1)
	@BUILD=$(1) START_DB=$(2)/finish.odb START_SPEF=$(1)/start.spef LEAF_MAP=$(5) SDC=$(3) THREADS=$(THREADS) PNR_HOOKS=$(VT_HOOKS) \
	  $(PNR) -exit eco/spares.tcl > $(1)/spares.log 2>&1 || { grep '^spares:' $(1)/spares.log; tail -20 $(1)/spares.log; exit 1; }
	@grep '^spares:' $(1)/spares.log

$(1)/spares_nets.txt $(1)/spare_leaves.txt: $(1)/spares.odb ;

$(call edit_route,$(1),spares,$(3))
$(call finish_stage,$(1),$(3))
$(call level_14_checks,$(1),$(2),$(3),$(4))

# The base changes no chain: the spare flops are in none.
$(1)/scan_chains.txt: $(2)/scan_chains.txt
	@mkdir -p $(1)
	cp $$< $$@

# No start cell is moved, removed or resized; the spares and their tie cells are the cells added.
$(1)/changed_cells.txt: $(1)/finish.def eco/changed_cells.py
	$$(PYTHON) eco/changed_cells.py $(2)/finish.def $(1)/finish.def --max-pct 100 --only-added spare_ \
	  --list $(1)/changed_cells.tsv > $$@.new || { cat $$@.new; rm -f $$@.new; exit 1; }
	@mv $$@.new $$@
	@cat $$@
endef

# $(call control_rules,FOLDER,BASE,SDC,GUARD,CHANGE_GUARD)
define control_rules
$(1)/control_eco.stamp: eco/control_eco.tcl $(SPARE_INPUTS) $(VT_HOOKS) $(3) $(CONTROL_PATCH) $(2)/finish.def $(2)/finish.v $(2)/parasitics.spef $(2)/scan_chains.txt FORCE
	$$(call stamp,eco/control_eco.tcl $(SPARE_INPUTS) $(VT_HOOKS) $(3) $(CONTROL_PATCH) $(2)/finish.def $(2)/finish.v $(2)/parasitics.spef $(2)/scan_chains.txt,$(PNR_VERSION))

$(1)/control_eco.odb: $(1)/control_eco.stamp
	@echo "CONTROL mapped onto the spares of $(2)/finish.odb, saved as $$@"
	@mkdir -p $(1)
	@BUILD=$(1) START_DB=$(2)/finish.odb START_SPEF=$(2)/parasitics.spef PATCH=$(CONTROL_PATCH) SDC=$(3) THREADS=$(THREADS) \
	  PNR_HOOKS=$(VT_HOOKS) $(PNR) -exit eco/control_eco.tcl > $(1)/control_eco.log 2>&1 || { grep '^eco:' $(1)/control_eco.log; tail -20 $(1)/control_eco.log; exit 1; }
	@grep '^eco:' $(1)/control_eco.log

$(1)/control_eco.tsv $(1)/control_eco_nets.txt: $(1)/control_eco.odb ;

# The chains of the base, with the CONTROL flops in them.
$(1)/scan_chains.txt: $(1)/control_eco.odb ;

$(call edit_route,$(1),control_eco,$(3))
$(call finish_stage,$(1),$(3))
$(call level_14_checks,$(1),$(2),$(3),$(4))

# The paths through the change, at the level's guard after its swap.
$(1)/change_paths.txt: $(1)/finish.odb $(1)/parasitics.spef $(1)/control_eco.tsv $(1)/control_eco_nets.txt eco/change_paths.tcl $(VT_HOOKS)
	@BUILD=$(1) MODE=func CORNER=SS SDC=$(3) MIN_SETUP=$(5) THREADS=$(THREADS) PNR_HOOKS=$(VT_HOOKS) \
	  $(PNR) -exit eco/change_paths.tcl > $(1)/change_paths.log 2>&1; status=$$$$?; \
	grep '^change_paths:' $(1)/change_paths.log > $$@.new; cat $$@.new; \
	if [ $$$$status -ne 0 ] || ! grep -q ': PASS$$$$' $$@.new; then rm -f $$@.new; exit 1; fi
	@mv $$@.new $$@

# A metal-only change: nothing added, removed, resized or moved against the base.
$(1)/changed_cells.txt: $(1)/finish.def eco/changed_cells.py
	$$(PYTHON) eco/changed_cells.py $(2)/finish.def $(1)/finish.def --max-pct 0 \
	  --list $(1)/changed_cells.tsv > $$@.new || { cat $$@.new; rm -f $$@.new; exit 1; }
	@mv $$@.new $$@
	@cat $$@
endef

$(eval $(call spare_rules,$(A0_14_BASE),$(A0_12),$(FUNC_SDC),$(ECO_14_MIN_SETUP)))
$(eval $(call spare_rules,$(B0_14_BASE),$(B0_12),$(B0_SDC),$(ECO_14_MIN_SETUP),$(A0_14_BASE)/spare_leaves.txt))
$(eval $(call spare_rules,$(GRADE_14_BASE),$(GRADE_13),$(GRADE_SDC),$(ECO_14_MIN_SETUP)))
$(eval $(call control_rules,$(A0_14),$(A0_14_BASE),$(FUNC_SDC),$(ECO_14_MIN_SETUP),$(CHANGE_14_MIN_SETUP)))
$(eval $(call control_rules,$(B0_14),$(B0_14_BASE),$(B0_SDC),$(ECO_14_MIN_SETUP),$(CHANGE_14_MIN_SETUP)))
$(eval $(call control_rules,$(GRADE_14),$(GRADE_14_BASE),$(GRADE_SDC),$(ECO_14_MIN_SETUP),$(GRADE_CHANGE_14_MIN_SETUP)))

# Every step of the grade runs at its period.
$(GRADE_14_BASE)/%: export CLK_PERIOD_PS := $(GRADE_PERIOD)
$(GRADE_14)/%: export CLK_PERIOD_PS := $(GRADE_PERIOD)

# B0 1.4 against A0 1.4, at the late-change limit.
$(B0_14)/changed_from_a0.txt: $(A0_14)/finish.def $(B0_14)/finish.def eco/changed_cells.py
	$(PYTHON) eco/changed_cells.py $(A0_14)/finish.def $(B0_14)/finish.def --max-pct $(ECO_MAX_PCT) \
	  --list $(B0_14)/changed_from_a0.tsv > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

release-1.4: release-1.2-check release-1.3-check $(CONTROL_PATCH) \
  $(foreach folder,$(BASES_14) $(LEVELS_14),$(folder)/finish.gds $(folder)/vt_timing.txt $(folder)/leakage.txt $(folder)/changed_cells.txt) \
  $(foreach folder,$(LEVELS_14),$(folder)/change_paths.txt) $(B0_14)/changed_from_a0.txt spare-pictures

spare-pictures: $(foreach folder,$(LEVELS_14),$(folder)/spares.png)

# EQUIVALENCE
# Each base against the released RTL (that of release 1.3, in build/release_1.3), and each 1.4 netlist against the RTL,
# by the equivalence checker; sign-off's equiv and rtl checks judge the 1.4 netlists too.
spares-equiv: $(foreach folder,$(BASES_14),$(folder)/finish.v) $(REL13)/rtl.done
	+for folder in $(BASES_14); do \
	  $(MAKE) -C $(REL13) --no-print-directory equiv-netlist NETLIST=$$folder/finish.v STAGES=$(GRADE_BUILD)/synth_stages \
	    EQ_OUT=$$folder/equivalence_released || exit 1; \
	done

# The CONTROL flops keep their spare names, and under them the checker found no relation between the registers within
# its budget (INCONCLUSIVE). It is given a copy of each netlist with those two instances under the RTL register's name
# (eco/control_names.py); cells, pins and nets are unchanged.
release-1.4-equiv: $(foreach folder,$(LEVELS_14),$(folder)/finish.v $(folder)/control_eco.tsv) $(BUILD)/synth.v eco/control_names.py
	+for folder in $(LEVELS_14); do \
	  $(PYTHON) eco/control_names.py $$folder/finish.v $$folder/control_eco.tsv $$folder/finish_named.v || exit 1; \
	  $(MAKE) --no-print-directory equiv-netlist NETLIST=$$folder/finish_named.v STAGES=$(BUILD)/synth_stages \
	    EQ_OUT=$$folder/equivalence_final || exit 1; \
	done

# Bad inputs of the spare picture: the A0 1.2 layout, which has no spare cell, and A0's change with its first spare
# moved into an island that the layout does not have.
SPARE_PICTURE_CASES := $(A0_14)/picture_cases

.PHONY: picture-spares-cases
picture-spares-cases: $(A0_12)/finish.def $(A0_14)/finish.def $(A0_14)/control_eco.tsv
	@mkdir -p $(SPARE_PICTURE_CASES)
	! $(PYTHON) scripts/picture_spares.py $(A0_12)/finish.def $(A0_14)/control_eco.tsv $(SPARE_PICTURE_CASES)/no_spares.png \
	  --lef-dir $(FLOW_HOME)/platforms/asap7/lef > $(SPARE_PICTURE_CASES)/no_spares.log 2>&1
	grep -q '^FAIL: .* has no spare cell' $(SPARE_PICTURE_CASES)/no_spares.log
	sed '2s/\tspare_[a-z0-9]*_/\tspare_nowhere_/' $(A0_14)/control_eco.tsv > $(SPARE_PICTURE_CASES)/unknown_spare.tsv
	! cmp -s $(A0_14)/control_eco.tsv $(SPARE_PICTURE_CASES)/unknown_spare.tsv
	! $(PYTHON) scripts/picture_spares.py $(A0_14)/finish.def $(SPARE_PICTURE_CASES)/unknown_spare.tsv \
	  $(SPARE_PICTURE_CASES)/unknown_spare.png --lef-dir $(FLOW_HOME)/platforms/asap7/lef > $(SPARE_PICTURE_CASES)/unknown_spare.log 2>&1
	grep -q '^FAIL: 1 used spares of .* are not spare cells of ' $(SPARE_PICTURE_CASES)/unknown_spare.log
	@echo "picture-spares-cases: a layout without spares and a used spare that the layout does not have are caught"

# PICTURES
# The spares of each level's final layout, with those that CONTROL used.
$(foreach folder,$(LEVELS_14),$(folder)/spares.png): %/spares.png: %/finish.def %/control_eco.tsv scripts/picture_spares.py scripts/picture_swaps.py
	$(PYTHON) scripts/picture_spares.py $*/finish.def $*/control_eco.tsv $@ --lef-dir $(FLOW_HOME)/platforms/asap7/lef > $*/spares.txt
	@cat $*/spares.txt

# BAD INPUTS OF THE CHANGE
# A patch with a gate of a cell that no spare has (an AND2 made an XOR2), and two gates forced onto one spare, must each
# stop the stage before it edits anything.
SPARE_CASES := $(A0_14)/cases

spares-cases: $(A0_14_BASE)/finish.odb $(A0_14_BASE)/finish.def $(A0_14_BASE)/parasitics.spef $(CONTROL_PATCH)
	@rm -rf $(SPARE_CASES)
	@mkdir -p $(SPARE_CASES)
	sed '0,/AND2x2_ASAP7_75t_R/s//XOR2x1_ASAP7_75t_R/' $(CONTROL_PATCH) > $(SPARE_CASES)/no_spare.v
	! cmp -s $(CONTROL_PATCH) $(SPARE_CASES)/no_spare.v
	! env BUILD=$(SPARE_CASES) START_DB=$(A0_14_BASE)/finish.odb START_SPEF=$(A0_14_BASE)/parasitics.spef \
	  PATCH=$(SPARE_CASES)/no_spare.v SDC=$(FUNC_SDC) THREADS=$(THREADS) PNR_HOOKS=$(VT_HOOKS) $(PNR) -exit eco/control_eco.tcl > $(SPARE_CASES)/no_spare.log 2>&1
	grep -q '^eco: FAIL no spare of XOR2x1_ASAP7_75t_R for gate ' $(SPARE_CASES)/no_spare.log
	gates="$$(grep -o 'INVx2_ASAP7_75t_R _[0-9]*_' $(CONTROL_PATCH) | head -2 | cut -d' ' -f2)"; \
	spare="$$(grep -o -m1 'spare_command_invx2_[0-9]*' $(A0_14_BASE)/finish.def)"; \
	test -n "$$spare" && test $$(echo $$gates | wc -w) -eq 2; \
	! env BUILD=$(SPARE_CASES) START_DB=$(A0_14_BASE)/finish.odb START_SPEF=$(A0_14_BASE)/parasitics.spef \
	  PATCH=$(CONTROL_PATCH) SDC=$(FUNC_SDC) ECO_MAP="$$(echo $$gates | cut -d' ' -f1) $$spare $$(echo $$gates | cut -d' ' -f2) $$spare" \
	  THREADS=$(THREADS) PNR_HOOKS=$(VT_HOOKS) $(PNR) -exit eco/control_eco.tcl > $(SPARE_CASES)/used.log 2>&1
	grep -q '^eco: FAIL gate .* is mapped onto spare_command_invx2_[0-9]*, which is already used' $(SPARE_CASES)/used.log
	! test -e $(SPARE_CASES)/control_eco.odb
	@echo "spares-cases: a gate with no spare of its cell and a spare used twice stop the change before any edit"

# Bad input of the check of the paths through the change: A0's change held to a guard of 1,000 ps.
.PHONY: change-paths-case
change-paths-case: $(A0_14)/finish.odb $(A0_14)/parasitics.spef $(A0_14)/control_eco.tsv $(A0_14)/control_eco_nets.txt
	! env BUILD=$(A0_14) MODE=func CORNER=SS SDC=$(FUNC_SDC) MIN_SETUP=1000 THREADS=$(THREADS) PNR_HOOKS=$(VT_HOOKS) \
	  $(PNR) -exit eco/change_paths.tcl > $(A0_14)/change_paths_bad.log 2>&1
	grep -q '^change_paths: func SS setup .* (at least 1000), .*: FAIL$$' $(A0_14)/change_paths_bad.log
	@echo "change-paths-case: a change under its guard is caught"

# OWN SCRIPTS ON A 1.4 LEVEL
# Those of a 1.2 revision, on the 1.4 layout, with the step's own timing at ECO_14_MIN_SETUP, the leakage and changed
# cells against the base; B0 also against A0 1.4. The bases: timing, leakage and changed cells against the release.
.PHONY: final-checks-a0-1.4 final-checks-b0-1.4 final-checks-1ghz-1.4 base-checks-1.4
final-checks-a0-1.4:
	$(call func_checks,$(A0_14),,$(SIGNOFF_OUT),$(call vt_checks,$(A0_14)) \
	  $(MAKE) --no-print-directory $(A0_14)/change_paths.txt || failed="$$failed change-paths";)

final-checks-b0-1.4:
	$(call func_checks,$(B0_14),--l2-east,$(SIGNOFF_OUT),$(call vt_checks,$(B0_14)) \
	  $(MAKE) --no-print-directory $(B0_14)/change_paths.txt || failed="$$failed change-paths"; \
	  $(MAKE) --no-print-directory $(B0_14)/changed_from_a0.txt || failed="$$failed changed-from-A0";)

final-checks-1ghz-1.4:
	$(call func_checks,$(GRADE_14),--l2-east,$(SIGNOFF_OUT),$(call vt_checks,$(GRADE_14)) \
	  $(MAKE) --no-print-directory $(GRADE_14)/change_paths.txt || failed="$$failed change-paths";)

base-checks-1.4:
	@failed=""; \
	for folder in $(BASES_14); do \
	  $(MAKE) --no-print-directory $$folder/vt_timing.txt $$folder/leakage.txt $$folder/changed_cells.txt \
	    || failed="$$failed $$folder"; \
	done; \
	if [ -n "$$failed" ]; then echo "base checks failed:$$failed"; exit 1; fi; \
	echo "base checks of release 1.4: passed"

# CHECKSUMS
release-1.4-check: $(foreach folder,$(BASES_14) $(LEVELS_14),$(folder)/finish.def $(folder)/finish.v)
	grep -v "^#" eco/release_1.4.sha256 | (cd build && sha256sum --check --strict -)
	@echo "release-1.4-check: the final DEF and netlist of every 1.4 base and level have the checksums of release 1.4"
