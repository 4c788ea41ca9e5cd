# STANDARD-CELL LEAKAGE
# Included by the Makefile after eco/vt.mk, whose rules call leakage_check. The swap must take the standard-cell leakage
# at SS at least LEAKAGE_MIN_PCT below that of the layout it starts from, as release 1.2 took it below release 1.1's.
# The SRAMs have a typical view only, so their leakage is reported apart and judged by nothing.
LEAKAGE_MIN_PCT := 40
LEAKAGE = $(PYTHON) scripts/check_leakage.py --platform $(FLOW_HOME)/platforms/asap7 --min-reduction $(LEAKAGE_MIN_PCT)

.PHONY: leakage-cases

# $(call leakage_check,BEFORE_NETLIST,AFTER_NETLIST,OUT_FILE)
define leakage_check
	@mkdir -p $(dir $(3))
	$(LEAKAGE) $(1) $(2) > $(3).new || { cat $(3).new; rm -f $(3).new; exit 1; }
	@mv $(3).new $(3)
	@cat $(3)
endef

# A0 before its swap given as its own successor, a copy with one inverter of the kit's SRAM flavour, which the flow doesn't
# read, and an empty netlist must all fail.
LEAKAGE_CASES := $(BUILD)/leakage_cases

leakage-cases:
	@rm -rf $(LEAKAGE_CASES)
	@mkdir -p $(LEAKAGE_CASES)
	! $(LEAKAGE) $(BUILD)/finish.v $(BUILD)/finish.v > $(LEAKAGE_CASES)/no_reduction.txt
	grep -q '^FAIL leakage: standard cells at SS 0.0% below before' $(LEAKAGE_CASES)/no_reduction.txt
	sed '0,/^ INVx1_ASAP7_75t_R /s// INVx1_ASAP7_75t_SRAM /' $(BUILD)/finish.v > $(LEAKAGE_CASES)/unknown_master.v
	! $(LEAKAGE) $(BUILD)/finish.v $(LEAKAGE_CASES)/unknown_master.v > $(LEAKAGE_CASES)/unknown_master.txt
	grep -q '^FAIL leakage: INVx1_ASAP7_75t_SRAM (1 in ' $(LEAKAGE_CASES)/unknown_master.txt
	: > $(LEAKAGE_CASES)/empty.v
	! $(LEAKAGE) $(BUILD)/finish.v $(LEAKAGE_CASES)/empty.v > $(LEAKAGE_CASES)/empty.txt
	grep -q '^FAIL leakage: .*empty.v has no cell instances' $(LEAKAGE_CASES)/empty.txt
	@echo "leakage-cases: no reduction, an unknown master and an empty netlist are caught"
