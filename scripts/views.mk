# HAND-OFF VIEWS
# Included by the Makefile after tools/tools.mk, which gives PNR, the layout tool's command, and after eco/vt.mk,
# grade/grade.mk and eco/spare.mk, which name the released folders; the views are those of release 1.6. The views of a
# revision are written from its final database into FOLDER/views, never committed, and read back before the target
# ends. `views` and `views-b0` are those of A0 and B0, `views-1ghz` those of the 1 GHz grade, each with the sign-off
# configuration and the whole sign-off run of that layout.
VIEWS_A0 ?= $(A0_16)
VIEWS_A0_CONFIG ?= $(CONFIG)
VIEWS_SIGNOFF_A0 ?= build/signoff_a0
VIEWS_B0 ?= $(B0_16)
VIEWS_B0_CONFIG ?= $(B0_CONFIG)
VIEWS_SIGNOFF_B0 ?= build/signoff_b0
VIEWS_1GHZ ?= $(GRADE_16)
VIEWS_1GHZ_CONFIG ?= $(GRADE_CONFIG)
VIEWS_SIGNOFF_1GHZ ?= build/signoff_1ghz

PYTHON ?= python3
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEWS_HOOKS := tools/views_hooks.tcl
VIEWS_LIBRARIES := flow/settings.tcl flow/libraries.tcl
# The timer's messages that fail a read-back: errors, and parasitics or cells that the netlist does not match.
TIMER_FAULTS := '^Error|^Warning.*(\.spef|not found)'
# The port tables compare the models with the whole sign-off runs of make signoff, which time every corner.
VIEW_PORT_CORNERS := SS TT FF

.PHONY: views views-b0 views-1ghz views-ports views-b0-ports views-1ghz-ports views-cases

# $(call views_rules,TARGET,FOLDER,CONFIG,SIGNOFF_RUN)
define views_rules
$(1)_FILES := $(addprefix $(2)/views/$(TOP),.gds .def .lef .v _sim.v $(VIEW_MODES:%=_%.sdc) \
  $(VIEW_CORNERS:%=_%.spef) $(VIEW_CORNERS:%=_%.lib))

$(1): $$($(1)_FILES) $(2)/views_read.log $(VIEW_CORNERS:%=$(2)/views_spef_%.log)
	@echo "views of $(2)/finish.odb in $(2)/views:"
	@cd $(2)/views && ls -l $$(notdir $$($(1)_FILES)) | awk '{ printf "  %-22s %12d bytes\n", $$$$9, $$$$5 }'

# LAYOUT
$(2)/views/$(TOP).gds: $(2)/finish.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(2)/views/$(TOP).def: $(2)/finish.def
	@mkdir -p $$(@D)
	cp $$< $$@

$(2)/views/$(TOP).lef $(2)/views/$(TOP).v $(2)/views/$(TOP)_sim.v &: $(2)/finish.odb flow/views_layout.tcl
	@echo "abstract and netlists of $(2)/finish.odb"
	@BUILD=$(2) VIEWS=$(2)/views THREADS=$(THREADS) \
	  $(PNR) -exit flow/views_layout.tcl > $(2)/views_layout.log 2>&1 || { tail -20 $(2)/views_layout.log; exit 1; }
	@! grep -E '^\[ERROR' $(2)/views_layout.log

# CONSTRAINTS
# Each mode's SDC as the revision's sign-off configuration names it; a revision's database comes first, since an ECO
# writes its constraints beside it. The timing models take the functional SDC without its driving cells, since the
# clock pin's driver would otherwise be counted into every arc.
$(2)/views/$(TOP)_%.sdc: $(3) FORCE | $(2)/finish.odb
	@$(PYTHON) scripts/views_sdc.py $(3) $$* $$@

$(2)/views_model.sdc: $(2)/views/$(TOP)_func.sdc
	grep -v -E '^[[:space:]]*set_driving_cell' $$< > $$@

# PARASITICS AND TIMING MODELS
# The kit has one set of extraction rules, so one extraction serves every corner's SPEF. One session for each corner,
# with that corner's libraries alone. The layout tool writes no leakage into the model, so the block's leakage at
# that corner is added to its cell afterwards. The model is then timed as the core reads it, and its early clock arcs
# and its checks are widened by the drivers of the SDC view (scripts/views_ports.py tells why).
$(2)/views_parasitics.spef: $(2)/finish.def flow/extract.tcl
	$$(call extract_spef,$(2)/finish.def,$$@,$(2)/views_extract.log)

$(2)/views/$(TOP)_%.spef $(2)/views/$(TOP)_%.lib: $(2)/finish.odb $(2)/views_parasitics.spef $(2)/views_model.sdc \
  $(2)/views/$(TOP)_func.sdc $(2)/views/$(TOP)_sim.v flow/views_corner.tcl flow/views_ports.tcl $(VIEWS_HOOKS) \
  $(VIEWS_LIBRARIES) scripts/views_leakage.py scripts/check_leakage.py scripts/views_ports.py
	@echo "parasitics and timing model of $(2)/finish.odb at $$*"
	@mkdir -p $(2)/views
	cp $(2)/views_parasitics.spef $(2)/views/$(TOP)_$$*.spef
	@BUILD=$(2) VIEWS=$(2)/views CORNER=$$* MODEL_SDC=$(2)/views_model.sdc VIEWS_HOOKS=$(VIEWS_HOOKS) THREADS=$(THREADS) \
	  $(PNR) -exit flow/views_corner.tcl > $(2)/views_corner_$$*.log 2>&1 || { tail -20 $(2)/views_corner_$$*.log; exit 1; }
	@! grep -E '^\[ERROR' $(2)/views_corner_$$*.log
	@$(PYTHON) scripts/views_leakage.py $(2)/finish.v $(2)/views/$(TOP)_$$*.lib $$*
	@VIEWS=$(2)/views CORNER=$$* DESIGN=model SDC=$(2)/views/$(TOP)_func.sdc OUT=$(2)/views_drivers_$$*.tsv \
	  sta -no_splash -exit flow/views_ports.tcl > $(2)/views_drivers_$$*.log 2>&1 || { tail -20 $(2)/views_drivers_$$*.log; exit 1; }
	@! grep -E $(TIMER_FAULTS) $(2)/views_drivers_$$*.log
	@$(PYTHON) scripts/views_ports.py widen $(2)/views/$(TOP)_$$*.lib $(2)/views_drivers_$$*.tsv

# READ BACK
# The abstract and the timing models in the layout tool, each corner's parasitics in the timer on the simulation
# netlist. An error or a fault found stops the target.
$(2)/views_read.log: $(2)/views/$(TOP).lef $(VIEW_CORNERS:%=$(2)/views/$(TOP)_%.lib) flow/views_read.tcl flow/settings.tcl
	@VIEWS=$(2)/views CORNERS="$(VIEW_CORNERS)" \
	  $(PNR) -exit flow/views_read.tcl > $$@.new 2>&1 || { grep '^views:' $$@.new || tail -20 $$@.new; exit 1; }
	@! grep -E '^\[ERROR' $$@.new
	@grep '^views:' $$@.new
	@mv $$@.new $$@

$(2)/views_spef_%.log: $(2)/views/$(TOP)_%.spef $(2)/views/$(TOP)_sim.v flow/views_spef.tcl $(VIEWS_LIBRARIES)
	@VIEWS=$(2)/views CORNER=$$* sta -no_splash -exit flow/views_spef.tcl > $$@.new 2>&1 \
	  || { grep '^views:' $$@.new || tail -20 $$@.new; exit 1; }
	@! grep -E $(TIMER_FAULTS) $$@.new
	@grep -q '^views: $$* parasitics read back' $$@.new || { tail -20 $$@.new; exit 1; }
	@grep '^views:' $$@.new
	@mv $$@.new $$@

# PORT SLACKS OF THE MODELS
# At every corner, in the open timer: the block on its extracted wires and the model in a wrapper, each
# under the functional SDC view. The table reads every port from the model beside sign-off's figure, and fails on a
# figure that it can't read, on a block that does not give sign-off's figures, and on any port where the model is
# optimistic.
$(1)-ports: $(2)/views_ports.txt

$(2)/views_ports_%_block.tsv: $(2)/views/$(TOP)_%.spef $(2)/views/$(TOP)_sim.v $(2)/views/$(TOP)_func.sdc \
  $(4)/timing/func/%/sta.tsv flow/views_ports.tcl $(VIEWS_LIBRARIES)
	@VIEWS=$(2)/views CORNER=$$* DESIGN=block SDC=$(2)/views/$(TOP)_func.sdc OUT=$$@ \
	  REFERENCE_PINS="$$$$(awk -F'\t' '$$$$1 == "reference" { print $$$$2, $$$$3 }' $(4)/timing/func/$$*/sta.tsv)" \
	  sta -no_splash -threads $(THREADS) -exit flow/views_ports.tcl > $(2)/views_ports_$$*_block.log 2>&1 \
	  || { tail -20 $(2)/views_ports_$$*_block.log; exit 1; }
	@! grep -E $(TIMER_FAULTS) $(2)/views_ports_$$*_block.log

$(2)/views_ports_%_model.tsv: $(2)/views/$(TOP)_%.lib $(2)/views/$(TOP)_sim.v $(2)/views/$(TOP)_func.sdc \
  flow/views_ports.tcl $(VIEWS_LIBRARIES)
	@VIEWS=$(2)/views CORNER=$$* DESIGN=model SDC=$(2)/views/$(TOP)_func.sdc OUT=$$@ \
	  sta -no_splash -exit flow/views_ports.tcl > $(2)/views_ports_$$*_model.log 2>&1 \
	  || { tail -20 $(2)/views_ports_$$*_model.log; exit 1; }
	@! grep -E $(TIMER_FAULTS) $(2)/views_ports_$$*_model.log

$(2)/views_ports.txt: $(VIEW_PORT_CORNERS:%=$(2)/views_ports_%_block.tsv) $(VIEW_PORT_CORNERS:%=$(2)/views_ports_%_model.tsv) \
  scripts/views_ports.py $(4)/report.json
	@$(PYTHON) scripts/views_ports.py table $(2) $(2)/finish.def $(4) $(VIEW_PORT_CORNERS) > $$@.new \
	  || { cat $$@.new; rm -f $$@.new; exit 1; }
	@mv $$@.new $$@
	@cat $$@
endef

$(eval $(call views_rules,views,$(VIEWS_A0),$(VIEWS_A0_CONFIG),$(VIEWS_SIGNOFF_A0)))
$(eval $(call views_rules,views-b0,$(VIEWS_B0),$(VIEWS_B0_CONFIG),$(VIEWS_SIGNOFF_B0)))
$(eval $(call views_rules,views-1ghz,$(VIEWS_1GHZ),$(VIEWS_1GHZ_CONFIG),$(VIEWS_SIGNOFF_1GHZ)))

# BAD VIEWS
# The read-back must catch an abstract with an obstruction moved from M3 to M8 and a pin moved off its layer, a timing
# model with a pin renamed, parasitics that lack one loaded net, and the layout netlist, with its taps and fillers, in
# place of the simulation netlist. The leakage step must refuse a model that already holds a leakage figure, and the
# widening one that was widened before. The port table must fail on an SS model whose arc to l2_req_addr[29] is 60 ps
# short and on a TT model whose setup check on req_load0_base[0] is 60 ps short, each of which reads optimistic there,
# and on a model session that lacks a port.
CASES_DIR := $(VIEWS_A0)/views_cases

views-cases: $(views_FILES) $(VIEWS_A0)/views_ports_SS_block.tsv $(VIEWS_A0)/views_ports_SS_model.tsv \
  $(VIEWS_A0)/views_ports_TT_block.tsv
	@rm -rf $(CASES_DIR)
	@mkdir -p $(CASES_DIR)
	@sed -e '/^  OBS/,/^  END/s/LAYER M3 ;/LAYER M8 ;/' -e '0,/LAYER M4 ;/s//LAYER M6 ;/' \
	  $(VIEWS_A0)/views/$(TOP).lef > $(CASES_DIR)/bad.lef
	! VIEWS=$(VIEWS_A0)/views ABSTRACT=$(CASES_DIR)/bad.lef CORNERS=SS \
	  $(PNR) -exit flow/views_read.tcl > $(CASES_DIR)/bad_lef.log 2>&1
	grep -q 'FAIL M3 is not blocked' $(CASES_DIR)/bad_lef.log
	grep -q 'FAIL M8 has an obstruction' $(CASES_DIR)/bad_lef.log
	grep -q 'FAIL pin .* has a shape on M6' $(CASES_DIR)/bad_lef.log
	@sed -e 's/pin("sb_cmd_valid")/pin("sb_cmd_valud")/' $(VIEWS_A0)/views/$(TOP)_SS.lib > $(CASES_DIR)/$(TOP)_SS.lib
	! VIEWS=$(CASES_DIR) ABSTRACT=$(VIEWS_A0)/views/$(TOP).lef CORNERS=SS \
	  $(PNR) -exit flow/views_read.tcl > $(CASES_DIR)/bad_lib.log 2>&1
	grep -q 'FAIL SS model lacks pin sb_cmd_valid' $(CASES_DIR)/bad_lib.log
	grep -q 'FAIL SS model has pin sb_cmd_valud, which the abstract lacks' $(CASES_DIR)/bad_lib.log
	@awk '/^\*D_NET/ && !done { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0; done = 1 }' \
	  $(VIEWS_A0)/views/$(TOP)_SS.spef > $(CASES_DIR)/bad.spef
	! VIEWS=$(VIEWS_A0)/views CORNER=SS SPEF=$(CASES_DIR)/bad.spef \
	  sta -no_splash -exit flow/views_spef.tcl > $(CASES_DIR)/bad_spef.log 2>&1
	grep -q 'FAIL SS net of .* has loads but no parasitics' $(CASES_DIR)/bad_spef.log
	@ln -s $(abspath $(VIEWS_A0)/views/$(TOP).v) $(CASES_DIR)/$(TOP)_sim.v
	@ln -s $(abspath $(VIEWS_A0)/views/$(TOP)_SS.spef) $(CASES_DIR)/$(TOP)_SS.spef
	! VIEWS=$(CASES_DIR) CORNER=SS sta -no_splash -exit flow/views_spef.tcl > $(CASES_DIR)/bad_netlist.log 2>&1
	grep -E $(TIMER_FAULTS) $(CASES_DIR)/bad_netlist.log | grep -q 'TAPCELL_ASAP7_75t_R not found'
	@cp $(VIEWS_A0)/views/$(TOP)_SS.lib $(CASES_DIR)/leakage_twice.lib
	! $(PYTHON) scripts/views_leakage.py $(VIEWS_A0)/finish.v $(CASES_DIR)/leakage_twice.lib SS > $(CASES_DIR)/leakage_twice.log
	grep -q 'FAIL views leakage: .* no leakage yet' $(CASES_DIR)/leakage_twice.log
	@cp $(VIEWS_A0)/views/$(TOP)_SS.lib $(CASES_DIR)/widened_twice.lib
	! $(PYTHON) scripts/views_ports.py widen $(CASES_DIR)/widened_twice.lib $(VIEWS_A0)/views_drivers_SS.tsv \
	  > $(CASES_DIR)/widened_twice.log
	grep -q 'FAIL views-ports: .* needs an empty library comment' $(CASES_DIR)/widened_twice.log
	@mkdir -p $(CASES_DIR)/short_arc $(CASES_DIR)/short_check $(CASES_DIR)/missing_port
	@perl -pe '$$pin = /pin\("l2_req_addr\[29\]"\)/ ? 1 : /pin\(/ ? 0 : $$pin; $$table = /cell_(rise|fall)\(/ ? 1 : /^\s*\}/ ? 0 : $$table;' \
	  -e 's/(-?[0-9.]+)/sprintf("%.2f", $$1 - 60)/ge if $$pin && $$table && /"/' $(VIEWS_A0)/views/$(TOP)_SS.lib > $(CASES_DIR)/short_arc.lib
	VIEWS=$(VIEWS_A0)/views CORNER=SS DESIGN=model MODEL=$(CASES_DIR)/short_arc.lib SDC=$(VIEWS_A0)/views/$(TOP)_func.sdc \
	  OUT=$(CASES_DIR)/short_arc/views_ports_SS_model.tsv sta -no_splash -exit flow/views_ports.tcl > $(CASES_DIR)/short_arc.log 2>&1
	@cp $(VIEWS_A0)/views_ports_SS_block.tsv $(CASES_DIR)/short_arc/
	! $(PYTHON) scripts/views_ports.py table $(CASES_DIR)/short_arc $(VIEWS_A0)/finish.def $(VIEWS_SIGNOFF_A0) SS \
	  > $(CASES_DIR)/short_arc.txt
	grep -q '^FAIL SS l2_req_addr\[29\] setup: .* (optimistic)$$' $(CASES_DIR)/short_arc.txt
	@perl -pe '$$pin = /pin\("req_load0_base\[0\]"\)/ ? 1 : /pin\(/ ? 0 : $$pin; $$setup = /timing\(\)/ ? 0 : /timing_type : setup_rising/ ? 1 : $$setup;' \
	  -e '$$table = /_constraint\(/ ? 1 : /^\s*\}/ ? 0 : $$table;' \
	  -e 's/(-?[0-9.]+)/sprintf("%.2f", $$1 - 60)/ge if $$pin && $$setup && $$table && /"/' $(VIEWS_A0)/views/$(TOP)_TT.lib > $(CASES_DIR)/short_check.lib
	VIEWS=$(VIEWS_A0)/views CORNER=TT DESIGN=model MODEL=$(CASES_DIR)/short_check.lib SDC=$(VIEWS_A0)/views/$(TOP)_func.sdc \
	  OUT=$(CASES_DIR)/short_check/views_ports_TT_model.tsv sta -no_splash -exit flow/views_ports.tcl > $(CASES_DIR)/short_check.log 2>&1
	@cp $(VIEWS_A0)/views_ports_TT_block.tsv $(CASES_DIR)/short_check/
	! $(PYTHON) scripts/views_ports.py table $(CASES_DIR)/short_check $(VIEWS_A0)/finish.def $(VIEWS_SIGNOFF_A0) TT \
	  > $(CASES_DIR)/short_check.txt
	grep -q '^FAIL TT req_load0_base\[0\] setup: .* (optimistic)$$' $(CASES_DIR)/short_check.txt
	@cp $(VIEWS_A0)/views_ports_SS_block.tsv $(CASES_DIR)/missing_port/
	@grep -v -P '^port\trsp_fetch_valid\t' $(VIEWS_A0)/views_ports_SS_model.tsv > $(CASES_DIR)/missing_port/views_ports_SS_model.tsv
	! $(PYTHON) scripts/views_ports.py table $(CASES_DIR)/missing_port $(VIEWS_A0)/finish.def $(VIEWS_SIGNOFF_A0) SS \
	  > $(CASES_DIR)/missing_port.txt
	grep -q '^FAIL SS rsp_fetch_valid: not in the model' $(CASES_DIR)/missing_port.txt
	@echo "views-cases: 9 bad inputs caught"
