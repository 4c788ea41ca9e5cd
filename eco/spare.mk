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
# The spares may add at most this share (%) to the standard-cell leakage at SS of the layout they go into; the change
# adds none, since it only reconnects pins.
SPARE_LEAKAGE_MAX_PCT := 1

.PHONY: release-1.4 release-1.4-check spares-cases spares-equiv release-1.4-equiv

# THE PATCH
# The RTL change as new next states of the registers it touches, built from the spare mix alone.
$(CONTROL_PATCH): eco/control_patch.sv eco/control_patch_synth.tcl eco/spare_cells.tcl
	@mkdir -p $(@D)
	$(SYNTH) eco/control_patch_synth.tcl eco/control_patch.sv $@.new $(SPARE_LIBERTY) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; rm -f $@.new; exit 1; }
	@grep -A 20 'cells$$' $(@D)/synth.log | sed -n '1,/^$$/p'
	@mv $@.new $@

# $(call edit_route,FOLDER,STAGE,SDC): detailed routing of the nets that the edit stage left without wires.
define edit_route
$(1)/route.stamp: eco/spare_route.tcl $(ECO_INPUTS) $(1)/$(2).odb FORCE
	$$(call stamp,eco/spare_route.tcl $(ECO_INPUTS) $(1)/$(2).odb,$(PNR_VERSION))

$(1)/route.odb: $(1)/route.stamp
	@echo "routing of the nets that $(2) touched into $$@"
	@BUILD=$(1) EDIT_STAGE=$(2) SDC=$(3) THREADS=$(THREADS) ROUTE_THREADS=$(ROUTE_THREADS) PNR_HOOKS=$(PNR_HOOKS) \
	  $(PNR) -exit eco/spare_route.tcl > $(1)/route.log 2>&1 || { tail -30 $(1)/route.log; exit 1; }
	@grep '^route:' $(1)/route.log
endef

# $(call level_14_checks,FOLDER,START,SDC,GUARD): the layout's own figures: extraction, timing at the guard, leakage against
# the start, the start's scan chains (no chain changes), and the cells changed against the start.
define level_14_checks
$(1)/parasitics.spef: $(1)/finish.def flow/extract.tcl
	$$(call extract_spef,$(1)/finish.def,$$@,$(1)/extract.log)

$(call timing_rules,$(1),$(3),$(4))

$(1)/leakage.txt: $(1)/finish.v $(2)/finish.v scripts/check_leakage.py
	$(PYTHON) scripts/check_leakage.py --platform $(FLOW_HOME)/platforms/asap7 --min-reduction -$(SPARE_LEAKAGE_MAX_PCT) \
	  $(2)/finish.v $(1)/finish.v > $$@.new || { cat $$@.new; rm -f $$@.new; exit 1; }
	@mv $$@.new $$@
	@cat $$@

$(1)/scan_chains.txt: $(2)/scan_chains.txt
	cp $$< $$@
endef

# $(call spare_rules,BASE,START,SDC,GUARD)
define spare_rules
$(1)/spares.stamp: eco/spares.tcl $(SPARE_INPUTS) $(3) $(2)/finish.def $(2)/finish.v FORCE
	$$(call stamp,eco/spares.tcl $(SPARE_INPUTS) $(3) $(2)/finish.def $(2)/finish.v,$(PNR_VERSION))

$(1)/spares.odb: $(1)/spares.stamp
	@echo "spare cells into $(2)/finish.odb, saved as $$@"
	@mkdir -p $(1)
	@BUILD=$(1) START_DB=$(2)/finish.odb SDC=$(3) THREADS=$(THREADS) PNR_HOOKS=$(PNR_HOOKS) \
	  $(PNR) -exit eco/spares.tcl > $(1)/spares.log 2>&1 || { grep '^spares:' $(1)/spares.log; tail -20 $(1)/spares.log; exit 1; }
	@grep '^spares:' $(1)/spares.log

$(call edit_route,$(1),spares,$(3))
$(call finish_stage,$(1),$(3))
$(call level_14_checks,$(1),$(2),$(3),$(4))

# No start cell is moved, removed or resized; the spares and their tie cells are the cells added.
$(1)/changed_cells.txt: $(1)/finish.def eco/changed_cells.py
	$$(PYTHON) eco/changed_cells.py $(2)/finish.def $(1)/finish.def --max-pct 100 --only-added spare_ \
	  --list $(1)/changed_cells.tsv > $$@.new || { cat $$@.new; rm -f $$@.new; exit 1; }
	@mv $$@.new $$@
	@cat $$@
endef

# $(call control_rules,FOLDER,BASE,SDC,GUARD)
define control_rules
$(1)/control_eco.stamp: eco/control_eco.tcl $(SPARE_INPUTS) $(3) $(CONTROL_PATCH) $(2)/finish.def $(2)/finish.v FORCE
	$$(call stamp,eco/control_eco.tcl $(SPARE_INPUTS) $(3) $(CONTROL_PATCH) $(2)/finish.def $(2)/finish.v,$(PNR_VERSION))

$(1)/control_eco.odb: $(1)/control_eco.stamp
	@echo "CONTROL mapped onto the spares of $(2)/finish.odb, saved as $$@"
	@mkdir -p $(1)
	@BUILD=$(1) START_DB=$(2)/finish.odb PATCH=$(CONTROL_PATCH) SDC=$(3) THREADS=$(THREADS) PNR_HOOKS=$(PNR_HOOKS) \
	  $(PNR) -exit eco/control_eco.tcl > $(1)/control_eco.log 2>&1 || { grep '^eco:' $(1)/control_eco.log; tail -20 $(1)/control_eco.log; exit 1; }
	@grep '^eco:' $(1)/control_eco.log

$(1)/control_eco.tsv $(1)/control_eco_nets.txt: $(1)/control_eco.odb ;

$(call edit_route,$(1),control_eco,$(3))
$(call finish_stage,$(1),$(3))
$(call level_14_checks,$(1),$(2),$(3),$(4))

# A metal-only change: nothing added, removed, resized or moved against the base.
$(1)/changed_cells.txt: $(1)/finish.def eco/changed_cells.py
	$$(PYTHON) eco/changed_cells.py $(2)/finish.def $(1)/finish.def --max-pct 0 \
	  --list $(1)/changed_cells.tsv > $$@.new || { cat $$@.new; rm -f $$@.new; exit 1; }
	@mv $$@.new $$@
	@cat $$@
endef

$(eval $(call spare_rules,$(A0_14_BASE),$(A0_12),$(FUNC_SDC),$(VT_GUARD)))
$(eval $(call spare_rules,$(B0_14_BASE),$(B0_12),$(B0_SDC),$(VT_GUARD)))
$(eval $(call spare_rules,$(GRADE_14_BASE),$(GRADE_13),$(GRADE_SDC),$(GRADE_GUARD)))
$(eval $(call control_rules,$(A0_14),$(A0_14_BASE),$(FUNC_SDC),$(VT_GUARD)))
$(eval $(call control_rules,$(B0_14),$(B0_14_BASE),$(B0_SDC),$(VT_GUARD)))
$(eval $(call control_rules,$(GRADE_14),$(GRADE_14_BASE),$(GRADE_SDC),$(GRADE_GUARD)))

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
  $(B0_14)/changed_from_a0.txt

# EQUIVALENCE
# Each base against the released RTL (that of release 1.3, in build/release_1.3), and each 1.4 netlist against the RTL,
# by the equivalence checker; sign-off's equiv and rtl checks judge the 1.4 netlists too.
spares-equiv: $(foreach folder,$(BASES_14),$(folder)/finish.v) $(REL13)/rtl.done
	+for folder in $(BASES_14); do \
	  $(MAKE) -C $(REL13) --no-print-directory equiv-netlist NETLIST=$$folder/finish.v STAGES=$(GRADE_BUILD)/synth_stages \
	    EQ_OUT=$$folder/equivalence_released || exit 1; \
	done

release-1.4-equiv: $(foreach folder,$(LEVELS_14),$(folder)/finish.v) $(BUILD)/synth.v
	+for folder in $(LEVELS_14); do \
	  $(MAKE) --no-print-directory equiv-netlist NETLIST=$$folder/finish.v STAGES=$(BUILD)/synth_stages \
	    EQ_OUT=$$folder/equivalence_final || exit 1; \
	done
