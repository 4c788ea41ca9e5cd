# SPARE CELLS
# Included by the Makefile after grade/grade.mk. Each level's last step (eco/spares.tcl) puts islands of spare cells
# into its swapped layout, so that a later change can be made in metal alone. The plan (Spare cells and metal-only
# changes) gives the reasons.
A0_16 := build/$(TOP)_a0_1.6
B0_16 := build/$(TOP)_b0_1.6
GRADE_16 := build/$(TOP)_1ghz_1.6
LEVELS_16 := $(A0_16) $(B0_16) $(GRADE_16)

SPARE_LIBERTY := $(addprefix $(KIT_LIB)/asap7sc7p5t_,$(subst %,RVT,$(CELL_GROUPS)))
SPARE_INPUTS := eco/spare_cells.tcl $(ECO_INPUTS)
# Setup slack (ps) that every path keeps after the spares, at SS in functional mode. The swaps leave a guard of 25 ps
# (A0, B0) and 15 ps (the grade) so that the spares' side effects on paths, new wires beside them and new loads, and a
# later change in metal still leave the flow's 10 ps of repair aim (the plan, Release 1.2, and its 1 GHz speed grade
# section).
SPARE_MIN_SETUP := 10
# The spares may add at most this share (%) to the standard-cell leakage at SS of the layout they go into.
SPARE_LEAKAGE_MAX_PCT := 1

.PHONY: spare-pictures picture-spares-cases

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

# $(call level_checks,FOLDER,START,SDC,GUARD): the layout's own figures: extraction, timing at the guard, leakage against
# the start, and the cells changed against the start.
define level_checks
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
$(call level_checks,$(1),$(2),$(3),$(4))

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

$(eval $(call spare_rules,$(A0_16),$(A0_SWAP),$(FUNC_SDC),$(SPARE_MIN_SETUP)))
$(eval $(call spare_rules,$(B0_16),$(B0_SWAP),$(B0_SDC),$(SPARE_MIN_SETUP),$(A0_16)/spare_leaves.txt))
$(eval $(call spare_rules,$(GRADE_16),$(GRADE_SWAP),$(GRADE_SDC),$(SPARE_MIN_SETUP)))

# Every step of the grade runs at its period.
$(GRADE_16)/%: export CLK_PERIOD_PS := $(GRADE_PERIOD)

# PICTURES
# The spares of each level's final layout. No spare is used yet, so the list of used spares is empty.
SPARES_UNUSED := build/spares_unused.tsv

$(SPARES_UNUSED):
	@mkdir -p $(@D)
	printf 'gate\tcell\tspare\tdistance_um\n' > $@

spare-pictures: $(foreach folder,$(LEVELS_16),$(folder)/spares.png)

$(foreach folder,$(LEVELS_16),$(folder)/spares.png): %/spares.png: %/finish.def $(SPARES_UNUSED) scripts/picture_spares.py scripts/picture_swaps.py
	$(PYTHON) scripts/picture_spares.py $*/finish.def $(SPARES_UNUSED) $@ --lef-dir $(FLOW_HOME)/platforms/asap7/lef > $*/spares.txt
	@cat $*/spares.txt

# Bad inputs of the spare picture: the swapped A0 layout, which has no spare cell, and a used spare in an island that
# the layout does not have.
SPARE_PICTURE_CASES := $(A0_16)/picture_cases

picture-spares-cases: $(A0_SWAP)/finish.def $(A0_16)/finish.def $(SPARES_UNUSED)
	@mkdir -p $(SPARE_PICTURE_CASES)
	! $(PYTHON) scripts/picture_spares.py $(A0_SWAP)/finish.def $(SPARES_UNUSED) $(SPARE_PICTURE_CASES)/no_spares.png \
	  --lef-dir $(FLOW_HOME)/platforms/asap7/lef > $(SPARE_PICTURE_CASES)/no_spares.log 2>&1
	grep -q '^FAIL: .* has no spare cell' $(SPARE_PICTURE_CASES)/no_spares.log
	{ cat $(SPARES_UNUSED); printf '_100_\tINVx2_ASAP7_75t_R\tspare_nowhere_invx2_0\t1.0\n'; } > $(SPARE_PICTURE_CASES)/unknown_spare.tsv
	! $(PYTHON) scripts/picture_spares.py $(A0_16)/finish.def $(SPARE_PICTURE_CASES)/unknown_spare.tsv \
	  $(SPARE_PICTURE_CASES)/unknown_spare.png --lef-dir $(FLOW_HOME)/platforms/asap7/lef > $(SPARE_PICTURE_CASES)/unknown_spare.log 2>&1
	grep -q '^FAIL: 1 used spares of .* are not spare cells of ' $(SPARE_PICTURE_CASES)/unknown_spare.log
	@echo "picture-spares-cases: a layout without spares and a used spare that the layout does not have are caught"
