# SETTINGS
THREADS ?= 4
ROUTE_THREADS ?= 8
TOP := minuet_mmu
# A depth trial of the micro-TLB builds apart: make place UTLB_ENTRIES=48 BUILD=build/utlb48
UTLB_ENTRIES ?=
BUILD := build/$(TOP)
CONFIG := signoff/$(TOP).toml
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# A speed grade builds in a folder of its own, with its period in ps and its own layout settings, which
# all enter the stamps.
CLK_PERIOD_PS ?=
GRADE_SETTINGS ?=
ifneq ($(CLK_PERIOD_PS),)
export CLK_PERIOD_PS
endif
ifneq ($(GRADE_SETTINGS),)
export GRADE_SETTINGS
endif

include tools/tools.mk

.DEFAULT_GOAL := place
.DELETE_ON_ERROR:
.PHONY: synth floorplan place layout early bench equiv equiv-place equiv-final checks ci signoff clean FORCE

# STAMPS
# A stage runs again when the content of its inputs changes, not their dates. Its stamp holds one hash of those files and
# of the tool's version, and is rewritten only when that hash changes, so only then does it look newer than the result.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

FORCE:

# EXTRACTION
# $(call extract_spef,DEF,SPEF,LOG): the routed layout's parasitics as sign-off extracts them (flow/extract.tcl), by the
# open tool, which reads the DEF.
define extract_spef
	@mkdir -p $(dir $(2))
	@DEF=$(1) SPEF=$(2).new THREADS=$(THREADS) openroad -no_splash -exit flow/extract.tcl > $(3) 2>&1 \
	  || { tail -20 $(3); rm -f $(2).new; exit 1; }
	@mv $(2).new $(2)
endef

# SYNTHESIS
SYNTH_INPUTS := $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/reset_bypass.py

$(BUILD)/synth.stamp: $(SYNTH_INPUTS) FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_VERSION) $(LIBERTY) $(UTLB_ENTRIES)$(CLK_PERIOD_PS:%= %))

# The edit of the reset synchronisers' bypass keeps synthesis's own netlist beside it.
$(BUILD)/synth.v: $(BUILD)/synth.stamp
	$(synthesize)
	cp $@ $(BUILD)/synth_gatesyn.v && $(PYTHON) tools/reset_bypass.py $@

synth: $(BUILD)/synth.v

# LAYOUT THROUGH DETAILED PLACEMENT
# Each stage reads the database of the stage before it and writes its own, so a run restarts at the first stage whose
# inputs changed.
LAYOUT_INPUTS := flow/setup.tcl flow/settings.tcl flow/libraries.tcl $(FUNC_SDC) $(SHIFT_SDC) $(PNR_HOOKS) $(GRADE_SETTINGS)

# $(call layout_stage,STAGE,INPUT)
define layout_stage
$(BUILD)/$(1).stamp: flow/$(1).tcl $(LAYOUT_INPUTS) $(2) FORCE
	$$(call stamp,flow/$(1).tcl $(LAYOUT_INPUTS) $(2),$(PNR_VERSION)$(CLK_PERIOD_PS:%= %))

$(BUILD)/$(1).odb: $(BUILD)/$(1).stamp
	$$(call layout_step,$(1))

$(1): $(BUILD)/$(1).odb
.PHONY: $(1)
endef

$(eval $(call layout_stage,floorplan,$(BUILD)/synth.v))
$(eval $(call layout_stage,pins,$(BUILD)/floorplan.odb))
$(eval $(call layout_stage,macros,$(BUILD)/pins.odb))
$(eval $(call layout_stage,pdn,$(BUILD)/macros.odb))
$(eval $(call layout_stage,scan_swap,$(BUILD)/pdn.odb))
$(eval $(call layout_stage,global_place,$(BUILD)/scan_swap.odb))
$(eval $(call layout_stage,scan_stitch,$(BUILD)/global_place.odb))
$(eval $(call layout_stage,detail_place,$(BUILD)/scan_stitch.odb))

$(BUILD)/scan_chains.txt: $(BUILD)/scan_stitch.odb ;

place: detail_place

# CLOCK TREE, ROUTING AND FINISHING
$(eval $(call layout_stage,cts,$(BUILD)/detail_place.odb))
$(eval $(call layout_stage,route,$(BUILD)/cts.odb))
$(eval $(call layout_stage,finish,$(BUILD)/route.odb))

# Detailed routing alone runs on ROUTE_THREADS; the rest of the stage keeps THREADS.
$(BUILD)/route.odb: export ROUTE_THREADS := $(ROUTE_THREADS)

# The finishing stage writes the DEF and GDS that sign-off reads beside its database.
$(BUILD)/finish.def $(BUILD)/finish.v $(BUILD)/finish.gds: $(BUILD)/finish.odb ;

layout: $(BUILD)/finish.def $(BUILD)/finish.gds

# ROUTED PICTURE
.PHONY: picture-route
picture-route: $(BUILD)/finish.png

# $(call route_picture,FOLDER): FOLDER/finish.png from FOLDER/finish.def.
define route_picture
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1)/finish.def PICTURE_PNG=$(1)/finish.png PICTURE_LEFS="$(PICTURE_LEFS)" \
	  openroad -threads $(THREADS) -exit scripts/picture.tcl > $(1)/picture_route.log 2>&1 || { tail -5 $(1)/picture_route.log; exit 1; }
endef

$(BUILD)/finish.png: $(BUILD)/finish.def scripts/picture.tcl
	$(call route_picture,$(BUILD))

# CHECKS
# Constraints and taps of the placed design in every mode and corner.
early: $(BUILD)/detail_place.odb
	signoff run $(CONFIG) --early $(BUILD)/detail_place.def -j $(THREADS)

bench:
	signoff run $(CONFIG) --only design,bench --out build/signoff_bench -j $(THREADS)

equiv: $(BUILD)/synth.v
	$(call prove_equal,$(BUILD)/synth.v,$(BUILD)/synth_stages,$(BUILD)/equivalence_synth)

# The last netlist of the placement flow, scan stitched, against the RTL.
equiv-place: $(BUILD)/detail_place.odb
	$(call prove_equal,$(BUILD)/detail_place.v,$(BUILD)/synth_stages,$(BUILD)/equivalence_place)

# The routed netlist against the RTL.
equiv-final: $(BUILD)/finish.odb
	$(call prove_equal,$(BUILD)/finish.v,$(BUILD)/synth_stages,$(BUILD)/equivalence_final)

# Any netlist against the RTL of this folder: make equiv-netlist NETLIST=... STAGES=... EQ_OUT=...
.PHONY: equiv-netlist
equiv-netlist:
	$(call prove_equal,$(NETLIST),$(STAGES),$(EQ_OUT))

# The B0 timing ECO on the routed A0 database, the grade, the swaps, the spares and the hand-off views of each level.
include eco/eco.mk
include eco/vt.mk
include grade/grade.mk
include eco/spare.mk
include eco/release.mk
include scripts/leakage.mk
include scripts/views.mk

# The project's own checks of the placed design, their bad cases, the picture and the placement timing.
include scripts/checks.mk
include scripts/sim.mk
include scripts/bench.mk
include scripts/reset_data.mk

# The protocol models: their rules and target come with model/model.mk.
-include model/model.mk

# CONTINUOUS INTEGRATION
# The bench, its mutants and its coverage on the RTL, the flow through placement with its own checks, the placed netlist proved equal
# to the RTL, and the constraints held to the locked limits on the placed design. Any failure stops the run.
CI_STEPS := bench mutants coverage bench-run-cases xprop xprop-cases reset-data reset-data-cases place verify verify-cases check-cases checks scan-sim scan-sim-cases equiv-place early

ci:
	@rm -rf build/ci
	@mkdir -p build/ci
	signoff lock
	signoff run $(CONFIG) --only lock,design,bench --out build/ci/bench -j $(THREADS)
	signoff run $(CONFIG) --only mutants --out build/ci/mutants -j $(THREADS)
	signoff run $(CONFIG) --only coverage --out build/ci/coverage -j $(THREADS)
	$(MAKE) bench-run-cases xprop xprop-cases reset-data reset-data-cases place verify verify-cases check-cases checks scan-sim scan-sim-cases equiv-place early THREADS=$(THREADS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# SIGN-OFF
# Release 1.6 is built from the RTL (eco/release.mk); each level is signed off in a whole run and held to the
# project's own scripts. B0's whole run judges its ECO against A0 1.6. The equivalence checker proves each final
# netlist equal to the RTL, the swapped layouts keep their guard, and the checksums of release 1.6 are compared. Every
# step runs, and the target fails at the end if any of them failed. SIGNOFF_FLAGS=--record renews runs/signoff.csv;
# the release bars (--release) need a run of their own after it.
SIGNOFF_A0 := build/signoff_a0
SIGNOFF_B0 := build/signoff_b0
SIGNOFF_1GHZ := build/signoff_1ghz
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= $(THREADS)

signoff: release-1.6
	@failed=""; \
	signoff run $(CONFIG) --out $(SIGNOFF_A0) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed="$$failed A0-signoff"; \
	$(MAKE) --no-print-directory final-checks-a0-1.6 SIGNOFF_OUT=$(SIGNOFF_A0) || failed="$$failed A0-own-scripts"; \
	signoff run $(B0_CONFIG) --out $(SIGNOFF_B0) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed="$$failed B0-signoff"; \
	$(MAKE) --no-print-directory final-checks-b0-1.6 SIGNOFF_OUT=$(SIGNOFF_B0) || failed="$$failed B0-own-scripts"; \
	signoff run $(GRADE_CONFIG) --out $(SIGNOFF_1GHZ) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed="$$failed 1GHz-signoff"; \
	$(MAKE) --no-print-directory final-checks-1ghz-1.6 SIGNOFF_OUT=$(SIGNOFF_1GHZ) || failed="$$failed 1GHz-own-scripts"; \
	$(MAKE) --no-print-directory swap-checks || failed="$$failed swap-checks"; \
	$(MAKE) --no-print-directory release-1.6-equiv || failed="$$failed equivalence"; \
	$(MAKE) --no-print-directory release-1.6-check || failed="$$failed checksums"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: A0 1.6, B0 1.6 and the 1 GHz grade 1.6 signed off; own scripts passed"

clean::
	rm -rf $(BUILD) $(B0_BUILD) $(GRADE_BUILD) $(SWAPS) $(LEVELS_16) build/signoff build/signoff_bench $(SIGNOFF_A0) \
	  $(SIGNOFF_B0) $(SIGNOFF_1GHZ)
