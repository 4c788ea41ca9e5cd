# B0 TIMING ECO
# Included by the Makefile. The ECO starts from A0's final database and writes B0 into a folder of its own; A0's files
# stay as they are. The B0 constraints are A0's with the patch in eco/ applied to a copy.
B0_BUILD := build/$(TOP)_b0
B0_CONFIG := signoff/$(TOP)_b0.toml
B0_SDC := $(B0_BUILD)/constraints/func.sdc
ECO_MAX_PCT := 4

.PHONY: b0 b0-checks changed-cells-cases

$(B0_SDC): $(FUNC_SDC) eco/func_b0.patch
	@mkdir -p $(@D)
	patch --quiet -o - $(FUNC_SDC) < eco/func_b0.patch > $@.new
	@mv $@.new $@

ECO_INPUTS := flow/setup.tcl flow/settings.tcl flow/libraries.tcl $(B0_SDC) $(SHIFT_SDC) $(PNR_HOOKS)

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

# $(call eco_step,STAGE,SCRIPT)
define eco_step
	@echo "ECO stage $(1) into $(B0_BUILD)/$(1).odb"
	@BUILD=$(B0_BUILD) NETLIST=$(BUILD)/synth.v SDC=$(B0_SDC) THREADS=$(THREADS) ROUTE_THREADS=$(ROUTE_THREADS) \
	  PNR_HOOKS=$(PNR_HOOKS) A0_DB=$(BUILD)/finish.odb \
	  $(PNR) -exit $(2) > $(B0_BUILD)/$(1).log 2>&1 || { tail -30 $(B0_BUILD)/$(1).log; exit 1; }
endef

# $(call eco_stage,STAGE,SCRIPT,INPUT)
define eco_stage
$(B0_BUILD)/$(1).stamp: $(2) $(ECO_INPUTS) $(3) FORCE
	$$(call stamp,$(2) $(ECO_INPUTS) $(3),$(PNR_VERSION))

$(B0_BUILD)/$(1).odb: $(B0_BUILD)/$(1).stamp
	$$(call eco_step,$(1),$(2))
endef

$(eval $(call eco_stage,eco_pins,eco/pins.tcl,$(BUILD)/finish.odb))
$(eval $(call eco_stage,eco_repair,eco/repair.tcl,$(B0_BUILD)/eco_pins.odb))
$(eval $(call eco_stage,route,eco/route.tcl,$(B0_BUILD)/eco_repair.odb))
# The finishing stage is A0's own: fill, checks, DEF, netlist and GDS.
$(eval $(call eco_stage,finish,flow/finish.tcl,$(B0_BUILD)/route.odb))

$(B0_BUILD)/finish.def $(B0_BUILD)/finish.v $(B0_BUILD)/finish.gds: $(B0_BUILD)/finish.odb ;

# The ECO moves no flop and keeps every chain.
$(B0_BUILD)/scan_chains.txt: $(BUILD)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

# CHANGED CELLS
$(B0_BUILD)/changed_cells.txt: $(BUILD)/finish.def $(B0_BUILD)/finish.def eco/changed_cells.py
	$(PYTHON) eco/changed_cells.py $(BUILD)/finish.def $(B0_BUILD)/finish.def --max-pct $(ECO_MAX_PCT) \
	  --list $(B0_BUILD)/changed_cells.tsv > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

$(B0_BUILD)/changed_cells.tsv: $(B0_BUILD)/changed_cells.txt ;

b0: $(B0_BUILD)/finish.def $(B0_BUILD)/finish.gds $(B0_BUILD)/changed_cells.txt

# A limit below the count must fail.
changed-cells-cases: $(B0_BUILD)/finish.def
	! $(PYTHON) eco/changed_cells.py $(BUILD)/finish.def $(B0_BUILD)/finish.def --max-pct 0.1 > $(B0_BUILD)/changed_cells_bad.txt
	grep -q '^FAIL' $(B0_BUILD)/changed_cells_bad.txt
	@echo "changed-cells-cases: a 0.1% limit is caught"
