# RESET AS DATA
# Flops and clock gates that read an asynchronously asserted reset as data and are not cleared by it.
PYTHON ?= python3
RESET_DATA_DIR ?= $(BUILD)/reset_data
RESET_DATA_TREE := $(RESET_DATA_DIR)/slave_async

.PHONY: reset-data reset-data-cases

reset-data:
	$(PYTHON) scripts/check_reset_data.py --work $(RESET_DATA_DIR)/design

# The AHB slave put back on the synchronisers with the asynchronous set, and a small case with one flop that reads such
# a reset, must both fail with those flops listed.
reset-data-cases:
	@rm -rf $(RESET_DATA_TREE)
	@mkdir -p $(RESET_DATA_TREE)
	cp -r design.json models rtl $(RESET_DATA_TREE)/
	patch -s -p1 -d $(RESET_DATA_TREE) < tests/cases/reset_data_slave_async.patch
	$(PYTHON) scripts/check_reset_data.py --design $(RESET_DATA_TREE)/design.json --root $(RESET_DATA_TREE) \
	  --work $(RESET_DATA_TREE)/work > $(RESET_DATA_DIR)/old_slave.log; status=$$?; \
	  cat $(RESET_DATA_DIR)/old_slave.log; test $$status -ne 0
	grep -q '^u_ahb_slave.u_fabric_side.cross_req ' $(RESET_DATA_DIR)/old_slave.log
	grep -q '^u_ahb_slave.u_fabric_side.u_hold_gate.u_icg ' $(RESET_DATA_DIR)/old_slave.log
	$(PYTHON) scripts/check_reset_data.py --design tests/cases/reset_data_flop.json \
	  --work $(RESET_DATA_DIR)/flop > $(RESET_DATA_DIR)/flop.log; status=$$?; \
	  cat $(RESET_DATA_DIR)/flop.log; test $$status -ne 0
	grep -q '^busy ' $(RESET_DATA_DIR)/flop.log
	grep -q '^endpoints: 1 ' $(RESET_DATA_DIR)/flop.log
	@echo "reset-data-cases: 2 bad inputs caught"
