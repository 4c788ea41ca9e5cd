# OWN SIMULATIONS
# Included by the Makefile after tools/tools.mk, which gives SIM, CELL_LIBS and THREADS.
include tools/sim.mk

PYTHON ?= python3
CHECKS_DIR := build/checks
MACRO_MODELS := models/fakeram_256x64.sv models/fakeram7_256x32.sv models/fakeram7_64x28.sv

.PHONY: scan-sim scan-sim-cases xprop xprop-cases

# $(call own_run,FILE_LIST,TOP,LOG): a run passes on exit 0 with a PASS line of its own.
define own_run
	@$(call simulate,$(1),$(2)) > $(3) 2>&1 || { grep -E '^(ERROR|scan|xprop)' $(3) | head -40; tail -2 $(3); exit 1; }
	@grep -E '^(scan|xprop)' $(3)
	@grep -q -E '^(scan|xprop)[a-z ]*: PASS' $(3) || { echo "$(3) has no PASS line"; exit 1; }
endef

# SCAN SHIFT
# The placed netlist runs on models written from the kit's Liberty. Liberty gives the clock
# gate a state table and the tap cell no pins, which the reader skips, so both have models
# of their own.
SCAN_NETLIST ?= $(BUILD)/detail_place.v
SCAN_CHAINS ?= $(BUILD)/scan_chains.txt
# What makes the netlist and the chain list: the placement stage, or for a released layout its own files.
SCAN_DEPS ?= $(BUILD)/detail_place.odb
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_CELLS := $(SCAN_DIR)/cells.v
SCAN_OWN_MODELS := scripts/sim/ICGx1_ASAP7_75t_L.sv scripts/sim/TAPCELL_ASAP7_75t_R.sv scripts/sim/filler_cells.sv

$(SCAN_CELLS): $(CELL_LIBS)
	@mkdir -p $(@D)
	@echo "cell models from Liberty into $@"
	@yosys -q -l $(SCAN_DIR)/cells.log -p '$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@'

# $(call scan_files,NETLIST,FOLDER): the file list of a shift run, with the stitched chain
# lengths as plusargs, after the netlist has been held to the chain list and the models.
define scan_files
	@mkdir -p $(2)
	@$(PYTHON) scripts/sim/scan_chains.py $(SCAN_CHAINS) $(1) $(SCAN_CELLS) $(SCAN_OWN_MODELS) $(MACRO_MODELS) > $(2)/lengths.f
	@{ printf '%s\n' $(SCAN_CELLS) $(SCAN_OWN_MODELS) $(MACRO_MODELS) $(1) tests/scan_tb.sv; cat $(2)/lengths.f; } > $(2)/files.f
endef

scan-sim: $(SCAN_DEPS) $(SCAN_CELLS)
	@printf '%s\n' $(SCAN_CELLS) $(SCAN_OWN_MODELS) tests/scan_cells_tb.sv > $(SCAN_DIR)/cells.f
	$(call own_run,$(SCAN_DIR)/cells.f,scan_cells_tb,$(SCAN_DIR)/cells_sim.log)
	$(call scan_files,$(SCAN_NETLIST),$(SCAN_DIR))
	$(call own_run,$(SCAN_DIR)/files.f,scan_tb,$(SCAN_DIR)/scan_sim.log)

# Bad inputs: two chain ends swapped in a copy of the netlist, a clock gate model that
# ignores its test enable, and a netlist cell left without a model.
SCAN_CASES := $(CHECKS_DIR)/scan_cases

scan-sim-cases: $(BUILD)/detail_place.odb $(SCAN_CELLS)
	@rm -rf $(SCAN_CASES)
	@mkdir -p $(SCAN_CASES)
	$(PYTHON) tests/cases/scan_swap_links.py $(SCAN_CHAINS) $(SCAN_NETLIST) $(SCAN_CASES)/swapped.v --pair 3 12
	$(call scan_files,$(SCAN_CASES)/swapped.v,$(SCAN_CASES))
	! $(call simulate,$(SCAN_CASES)/files.f,scan_tb) > $(SCAN_CASES)/swapped.log 2>&1
	@grep -E '^(ERROR|scan: FAIL)' $(SCAN_CASES)/swapped.log
	grep -q -E 'scan: chain +3 ' $(SCAN_CASES)/swapped.log
	grep -q -E 'scan: chain +12 ' $(SCAN_CASES)/swapped.log
	grep -q 'scan: FAIL, 2 of 20 chains wrong' $(SCAN_CASES)/swapped.log
	sed 's/ENA | SE/ENA/' scripts/sim/ICGx1_ASAP7_75t_L.sv > $(SCAN_CASES)/ICGx1_ASAP7_75t_L.sv
	@printf '%s\n' $(SCAN_CELLS) $(SCAN_CASES)/ICGx1_ASAP7_75t_L.sv scripts/sim/TAPCELL_ASAP7_75t_R.sv \
	  tests/scan_cells_tb.sv > $(SCAN_CASES)/cells.f
	! $(call simulate,$(SCAN_CASES)/cells.f,scan_cells_tb) > $(SCAN_CASES)/cells.log 2>&1
	@grep -E '^(ERROR|scan cells: FAIL)' $(SCAN_CASES)/cells.log
	grep -q 'ICG passes every edge with SE' $(SCAN_CASES)/cells.log
	! $(PYTHON) scripts/sim/scan_chains.py $(SCAN_CHAINS) $(SCAN_NETLIST) $(SCAN_CELLS) $(MACRO_MODELS) \
	  > /dev/null 2> $(SCAN_CASES)/models.log
	@cat $(SCAN_CASES)/models.log
	grep -q 'no model for ICGx1_ASAP7_75t_L' $(SCAN_CASES)/models.log
	@echo "scan-sim-cases: 3 bad inputs caught"

# FOUR-STATE RESET CHECK
# The RTL from an unknown start, with the kit cell and macro models that it instantiates.
XPROP_DIR := $(CHECKS_DIR)/xprop
XPROP_MODELS := $(wildcard models/*.sv)

xprop:
	@mkdir -p $(XPROP_DIR)
	@printf '%s\n' $(RTL_FILES) $(XPROP_MODELS) tests/xprop_tb.sv > $(XPROP_DIR)/files.f
	$(call own_run,$(XPROP_DIR)/files.f,xprop_tb,$(XPROP_DIR)/xprop.log)

# Bad inputs: a copy of the RTL in which the lanes' response valid flop has lost its reset,
# and a run whose registers start at 0 instead of unknown.
XPROP_BAD := $(XPROP_DIR)/bad

xprop-cases: xprop
	@rm -rf $(XPROP_BAD)
	@mkdir -p $(XPROP_BAD)
	@cp --parents $(RTL_FILES) $(XPROP_BAD)
	patch -s -p1 -d $(XPROP_BAD) < tests/cases/xprop_lane_valid_reset.patch
	@printf '%s\n' $(addprefix $(XPROP_BAD)/,$(RTL_FILES)) $(XPROP_MODELS) tests/xprop_tb.sv > $(XPROP_BAD)/files.f
	! $(call simulate,$(XPROP_BAD)/files.f,xprop_tb) > $(XPROP_BAD)/xprop.log 2>&1
	@grep -E '^(ERROR|xprop: FAIL)|rsp_fetch_valid is' $(XPROP_BAD)/xprop.log | head -6
	grep -q 'rsp_fetch_valid is X' $(XPROP_BAD)/xprop.log
	grep -q 'xprop: FAIL' $(XPROP_BAD)/xprop.log
	! $(call simulate_from_zero,$(XPROP_DIR)/files.f,xprop_tb) > $(XPROP_BAD)/zero_start.log 2>&1
	@grep -E '^ERROR' $(XPROP_BAD)/zero_start.log
	grep -q 'the start was not unknown' $(XPROP_BAD)/zero_start.log
	@echo "xprop-cases: 2 bad inputs caught"

# The same shift run on the routed netlist.
.PHONY: scan-sim-final
scan-sim-final: $(BUILD)/finish.odb
	$(MAKE) scan-sim SCAN_NETLIST=$(BUILD)/finish.v
