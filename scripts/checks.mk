# PROJECT CHECKS
# Included by the Makefile after tools/tools.mk, which gives PNR, the layout
# tool's command.
PYTHON ?= python3
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeram7_64x28,$(KIT_LEF)/$(macro).lef)
PLACE_CEILING := 65

.PHONY: checks check-cases picture place-report b0-trial

checks: $(BUILD)/detail_place.odb
	$(PYTHON) scripts/check_utilisation.py $(BUILD)/floorplan.def --target 50 --tolerance 1
	$(PYTHON) scripts/check_utilisation.py $(BUILD)/detail_place.def --max $(PLACE_CEILING)
	$(PYTHON) scripts/check_slvt.py $(BUILD)/synth.v
	$(PYTHON) scripts/check_slvt.py $(BUILD)/detail_place.def
	$(PYTHON) scripts/check_floorplan.py $(BUILD)/detail_place.def

# Every check must catch its bad cases.
check-cases:
	PYTHON=$(PYTHON) sh scripts/check_cases.sh

# LAYOUT PICTURE
picture: $(BUILD)/detail_place.png

$(BUILD)/detail_place.png: $(BUILD)/detail_place.odb scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/detail_place.def PICTURE_PNG=$@ PICTURE_LEFS="$(PICTURE_LEFS)" \
	  openroad -threads $(THREADS) -exit scripts/picture.tcl > $(BUILD)/picture.log 2>&1 || { tail -5 $(BUILD)/picture.log; exit 1; }

# PLACEMENT TIMING
# Slack by clock and unit in both modes, the congestion of a trial global route
# and an estimate of the static drop.
PLACE_REPORT_ENV = BUILD=$(BUILD) THREADS=$(THREADS) PNR_HOOKS=$(PNR_HOOKS)

place-report: $(BUILD)/detail_place.odb
	$(PLACE_REPORT_ENV) SDC=$(FUNC_SDC) MODE=func CONGESTION=1 IR=1 \
	  $(PNR) -exit flow/timing_report.tcl > $(BUILD)/timing_func.log 2>&1 || { tail -20 $(BUILD)/timing_func.log; exit 1; }
	$(PLACE_REPORT_ENV) SDC=$(SHIFT_SDC) MODE=shift \
	  $(PNR) -exit flow/timing_report.tcl > $(BUILD)/timing_shift.log 2>&1 || { tail -20 $(BUILD)/timing_shift.log; exit 1; }
	grep -h -E '^(slack|unit|ports):|Worstcase IR drop|Percentage drop' $(BUILD)/timing_func.log $(BUILD)/timing_shift.log

# B0 TRIAL
# The L2 pins moved east on a copy of the placed A0 database.
b0-trial: $(BUILD)/b0_trial.odb

$(BUILD)/b0_trial.odb: $(BUILD)/detail_place.odb flow/b0_trial.tcl
	BUILD=$(BUILD) SDC=$(FUNC_SDC) THREADS=$(THREADS) PNR_HOOKS=$(PNR_HOOKS) \
	  $(PNR) -exit flow/b0_trial.tcl > $(BUILD)/b0_trial.log 2>&1 || { tail -20 $(BUILD)/b0_trial.log; exit 1; }
	grep '^b0:' $(BUILD)/b0_trial.log

# FLOW VERIFICATION
# The placed design has no unconstrained endpoint, illegal macro or open supply pin; a damaged copy of the database and
# constraints without one port's budgets must both fail.
.PHONY: verify verify-cases

verify: $(BUILD)/detail_place.odb
	BUILD=$(BUILD) STAGE=detail_place SDC=$(FUNC_SDC) THREADS=$(THREADS) PNR_HOOKS=$(PNR_HOOKS) \
	  $(PNR) -exit flow/verify.tcl > $(BUILD)/verify.log 2>&1 || { grep -E '^(FAIL|  )' $(BUILD)/verify.log | head -20; exit 1; }
	grep '^verify' $(BUILD)/verify.log

verify-cases: $(BUILD)/detail_place.odb
	BUILD=$(BUILD) THREADS=$(THREADS) $(PNR) -exit tests/cases/verify_bad_db.tcl > $(BUILD)/verify_bad_db.log 2>&1
	! BUILD=$(BUILD) STAGE=verify_bad SDC=$(FUNC_SDC) THREADS=$(THREADS) PNR_HOOKS=$(PNR_HOOKS) \
	  $(PNR) -exit flow/verify.tcl > $(BUILD)/verify_bad.log 2>&1
	grep -q 'FAIL macros .* overlap' $(BUILD)/verify_bad.log
	grep -q 'FAIL 1 supply pins are not connected' $(BUILD)/verify_bad.log
	! BUILD=$(BUILD) STAGE=detail_place SDC=tests/cases/verify_unconstrained.sdc THREADS=$(THREADS) PNR_HOOKS=$(PNR_HOOKS) \
	  $(PNR) -exit flow/verify.tcl > $(BUILD)/verify_unconstrained.log 2>&1
	grep -q 'FAIL timing setup is not clean' $(BUILD)/verify_unconstrained.log
	@echo "verify-cases: 2 bad inputs caught"

# ROUTED DESIGN
# Utilisation, SLVT share and the floorplan targets of the routed DEF, and the clock insertion delay and skew at both
# corners from the sign-off run's extracted parasitics. A limit below the measured skew must fail.
SIGNOFF_OUT ?= build/signoff_a0
SKEW_BUILD ?= $(BUILD)
SKEW_ENV = DEF=$(SKEW_BUILD)/finish.def

.PHONY: checks-final clock-skew clock-skew-cases final-checks final-checks-b0 floorplan-b0-cases

checks-final: $(BUILD)/finish.def
	$(PYTHON) scripts/check_utilisation.py $(BUILD)/finish.def --max $(PLACE_CEILING)
	$(PYTHON) scripts/check_slvt.py $(BUILD)/finish.def
	$(PYTHON) scripts/check_floorplan.py $(BUILD)/finish.def

# The own scripts judge SS and FF; SKEW_CORNERS=TT gives the typical figures for the integration notes.
SKEW_CORNERS ?= SS FF
clock-skew:
	for corner in $(SKEW_CORNERS); do \
	  $(SKEW_ENV) SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef CORNER=$$corner \
	    openroad -threads $(THREADS) -exit scripts/check_clock_skew.tcl > $(SKEW_BUILD)/clock_skew_$$corner.log 2>&1 \
	    || { grep -E '^(clock|FAIL)' $(SKEW_BUILD)/clock_skew_$$corner.log; exit 1; }; \
	  grep -E '^clock' $(SKEW_BUILD)/clock_skew_$$corner.log; \
	done

# OWN SCRIPTS ON A ROUTED REVISION
# The scan shift through every chain of the routed netlist, the four-state reset run, utilisation, SLVT share, the
# floorplan and scan targets, clock skew and insertion delay on the sign-off run's parasitics. Every script runs; any
# failure fails the target at the end.
final-checks: $(BUILD)/finish.def
	@failed=""; \
	$(MAKE) --no-print-directory scan-sim-final || failed="$$failed scan-sim"; \
	$(MAKE) --no-print-directory xprop || failed="$$failed xprop"; \
	$(MAKE) --no-print-directory checks-final || failed="$$failed utilisation/SLVT/floorplan"; \
	$(MAKE) --no-print-directory clock-skew SIGNOFF_OUT=$(SIGNOFF_OUT) || failed="$$failed clock-skew"; \
	if [ -n "$$failed" ]; then echo "own scripts on A0 failed:$$failed"; exit 1; fi; \
	echo "own scripts on A0: passed"

# B0 keeps A0's chains, so the chain list is A0's.
final-checks-b0: $(B0_BUILD)/finish.def
	@failed=""; \
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(B0_BUILD)/finish.v CHECKS_DIR=build/checks_b0 \
	  || failed="$$failed scan-sim"; \
	$(MAKE) --no-print-directory xprop CHECKS_DIR=build/checks_b0 || failed="$$failed xprop"; \
	$(PYTHON) scripts/check_utilisation.py $(B0_BUILD)/finish.def --max $(PLACE_CEILING) || failed="$$failed utilisation"; \
	$(PYTHON) scripts/check_slvt.py $(B0_BUILD)/finish.def || failed="$$failed SLVT"; \
	$(PYTHON) scripts/check_floorplan.py $(B0_BUILD)/finish.def --l2-east || failed="$$failed floorplan"; \
	$(MAKE) --no-print-directory clock-skew SKEW_BUILD=$(B0_BUILD) SIGNOFF_OUT=$(SIGNOFF_OUT) || failed="$$failed clock-skew"; \
	$(MAKE) --no-print-directory $(B0_BUILD)/changed_cells.txt || failed="$$failed changed-cells"; \
	$(MAKE) --no-print-directory changed-cells-cases floorplan-b0-cases || failed="$$failed bad-cases"; \
	if [ -n "$$failed" ]; then echo "own scripts on B0 failed:$$failed"; exit 1; fi; \
	echo "own scripts on B0: passed"

# The A0 layout, whose L2 pins are still at the west end, must fail the B0 pin check.
floorplan-b0-cases: $(BUILD)/finish.def
	! $(PYTHON) scripts/check_floorplan.py $(BUILD)/finish.def --l2-east > $(BUILD)/floorplan_b0_bad.log
	grep -q 'FAIL.*L2 group east of every other north pin' $(BUILD)/floorplan_b0_bad.log
	@echo "floorplan-b0-cases: L2 pins at the west end are caught"

clock-skew-cases: $(BUILD)/finish.def
	! $(SKEW_ENV) SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef CORNER=SS SKEW_LIMIT_PS=40 \
	  openroad -threads $(THREADS) -exit scripts/check_clock_skew.tcl > $(BUILD)/clock_skew_bad.log 2>&1
	grep -q 'FAIL clk: skew' $(BUILD)/clock_skew_bad.log
	@echo "clock-skew-cases: a 40 ps limit is caught"

# CLOCK INSERTION
# The mean register arrival of each clock, from which the port budgets count, with the earliest and latest register, at
# every corner on the sign-off run's parasitics, for the integration notes. It judges no limit, and fails only where the
# layout or its parasitics can't be read, or where its mean is not the one that the budgets count from.
INSERTION_CORNERS := SS TT FF

.PHONY: clock-insertion clock-insertion-b0 clock-insertion-cases

clock-insertion:
	@rm -f $(SKEW_BUILD)/clock_insertion.txt
	@for corner in $(INSERTION_CORNERS); do \
	  echo "clock insertion of $(SKEW_BUILD)/finish.def at $$corner"; \
	  $(SKEW_ENV) SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef CORNER=$$corner \
	    openroad -threads $(THREADS) -exit scripts/clock_insertion.tcl > $(SKEW_BUILD)/clock_insertion_$$corner.log 2>&1 \
	    || { grep -E '^(FAIL|Error)' $(SKEW_BUILD)/clock_insertion_$$corner.log || tail -5 $(SKEW_BUILD)/clock_insertion_$$corner.log; \
	         exit 1; }; \
	  grep '^insertion:' $(SKEW_BUILD)/clock_insertion_$$corner.log >> $(SKEW_BUILD)/clock_insertion.txt; \
	done
	@cat $(SKEW_BUILD)/clock_insertion.txt

clock-insertion-b0:
	$(MAKE) --no-print-directory clock-insertion SKEW_BUILD=$(B0_BUILD) SIGNOFF_OUT=$(SIGNOFF_B0)

# The sign-off parasitics without the net of the clock's first buffer must stop the script before any figure.
INSERTION_CASES := $(BUILD)/clock_insertion_cases

clock-insertion-cases:
	@rm -rf $(INSERTION_CASES)
	@mkdir -p $(INSERTION_CASES)
	awk '$$1 == "*NAME_MAP" { map = 1 } map && $$2 == "clknet_0_clk" { id = $$1 } \
	  /^\*D_NET/ && $$2 == id { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0 }' \
	  $(SIGNOFF_OUT)/parasitics/SS.spef > $(INSERTION_CASES)/SS.spef
	! $(SKEW_ENV) SPEF=$(INSERTION_CASES)/SS.spef CORNER=SS \
	  openroad -threads $(THREADS) -exit scripts/clock_insertion.tcl > $(INSERTION_CASES)/bad_spef.log 2>&1
	grep -q 'FAIL clock net of clkbuf_0_clk/Y has no parasitics' $(INSERTION_CASES)/bad_spef.log
	! grep -q '^insertion:' $(INSERTION_CASES)/bad_spef.log
	@echo "clock-insertion-cases: parasitics without the clock's first net are caught"
