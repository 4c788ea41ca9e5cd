# LIBRARIES
# Slow corner, every Vt flavour, macros last: the first file sets the units.
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_GROUPS := AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
               SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib
CELL_LIBS := $(foreach flavour,RVT LVT SLVT,$(addprefix $(KIT_LIB)/asap7sc7p5t_,$(subst %,$(flavour),$(CELL_GROUPS))))
MACRO_LIBS := $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeram7_64x28,$(KIT_LIB)/$(macro).lib)
LIBERTY := $(CELL_LIBS) $(MACRO_LIBS)

# COMMANDS
SYNTH := gatesyn
PNR := laypnr
EQUIV := eqcheck
SIM := poppy

# SYNTHESIS
SYNTH_VERSION := $(shell $(SYNTH) --version 2>&1)

define synthesize
	@mkdir -p $(BUILD)
	@echo "synthesis of $(TOP) into $(BUILD)/synth.v"
	@TOP=$(TOP) UTLB_ENTRIES=$(UTLB_ENTRIES) RTL_FILES="$(RTL_FILES)" LIBERTY="$(LIBERTY)" SDC=$(FUNC_SDC) OUT=$(BUILD) THREADS=$(THREADS) \
	  $(SYNTH) tools/synth.tcl > $(BUILD)/synth.log 2>&1 || { tail -20 $(BUILD)/synth.log; exit 1; }
	@grep -h -E 'FLOW-040|PROOF-001' $(BUILD)/synth.log
	@cat $(BUILD)/synth_vt.txt
endef

# LAYOUT
PNR_VERSION := $(shell $(PNR) -version 2>&1)
PNR_HOOKS := $(wildcard tools/pnr_hooks.tcl)

# $(call layout_step,STAGE): flow/STAGE.tcl reads the stage before it from $(BUILD) and writes its own database there.
define layout_step
	@echo "layout stage $(1) into $(BUILD)/$(1).odb"
	@BUILD=$(BUILD) NETLIST=$(BUILD)/synth.v SDC=$(FUNC_SDC) THREADS=$(THREADS) PNR_HOOKS=$(PNR_HOOKS) \
	  $(PNR) -exit flow/$(1).tcl > $(BUILD)/$(1).log 2>&1 || { tail -30 $(BUILD)/$(1).log; exit 1; }
endef

# EQUIVALENCE
# $(call prove_equal,NETLIST,STAGES,FOLDER): the netlist against the RTL, with scan_en held at 0. The scan outputs come off
# the reference and a copy of the netlist, since stitching rewires them. The checker runs in the real folder (it refuses
# links) with its inputs one folder below, and only exit 0 is a pass.
comma := ,
empty :=
space := $(empty) $(empty)
EQUIV_LIBERTY := $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(LIBERTY)))

define prove_equal
	@echo "equivalence of $(1) with the RTL in $(3)"
	@rm -rf $(3)
	@mkdir -p $(3)/in
	@$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(LIBERTY)) --remove-port scan_out --threads $(THREADS) \
	  --findings $(3)/in/reference.findings -o $(3)/in/reference.v $(RTL_FILES) > $(3)/reference.log 2>&1 \
	  || { tail -20 $(3)/reference.log; exit 1; }
	@python3 scripts/drop_port.py scan_out $(1) $(3)/in/netlist.v
	@cp -r $(2) $(3)/in/stages
	@golden_x=free; \
	if grep -q -E '^(x|undriven|full_case|parallel_case) ' $(3)/in/reference.findings; then \
	  golden_x=dont_care; echo "the RTL leaves values open (see $(3)/in/reference.findings): golden_x dont_care"; \
	fi; \
	sed -e 's|@TOP@|$(TOP)|g' -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@GOLDEN_X@|$$golden_x|" -e 's|@THREADS@|$(THREADS)|' \
	  tools/eqcheck.yaml > $(3)/job.yaml
	@cd $$(realpath $(3)) && { $(EQUIV) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h 'Verdict' eqcheck.out || tail -5 eqcheck.out; exit $$status; }
endef

# TOOLS PRESENT
# CI stops early and plainly when a tool of this layer is missing.
.PHONY: tools-present
tools-present:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	  command -v $$tool > /dev/null || { echo "tool missing: $$tool"; exit 1; }; \
	done
