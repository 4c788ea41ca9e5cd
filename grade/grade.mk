# 1 GHZ SPEED GRADE
# Included by the Makefile after eco/vt.mk. The grade is a layout of its own of the RTL in B0's floorplan, built by the
# Makefile's own stages in a sub-make on its folder, with B0's constraints at CLK_PERIOD_PS, and then swapped like A0 at
# the grade's own guard.
GRADE_BUILD := build/$(TOP)_1ghz
GRADE_SWAP := build/$(TOP)_1ghz_swap
GRADE_SDC := $(GRADE_BUILD)/constraints/func.sdc
GRADE_CONFIG := signoff/$(TOP)_1ghz.toml
GRADE_PERIOD := 1000
GRADE_SETTINGS_FILE := grade/settings_1ghz.tcl
# Setup slack in ps that every path of the grade keeps after the swap, derived in the plan (1 GHz speed grade).
GRADE_GUARD := 15
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) FUNC_SDC=$(GRADE_SDC) CLK_PERIOD_PS=$(GRADE_PERIOD) \
  GRADE_SETTINGS=$(GRADE_SETTINGS_FILE)

ifneq ($(BUILD),$(GRADE_BUILD))

.PHONY: grade-place grade-layout grade-equiv

$(GRADE_SDC): $(B0_SDC)
	@mkdir -p $(@D)
	cp $< $@

# LAYOUT
# The sub-make reruns a stage only when its inputs' content changes. The result file changes only with the final
# DEF or netlist, so the swap and checks after it start again only then.
grade-place: $(GRADE_SDC)
	+$(GRADE_MAKE) place place-report

$(GRADE_BUILD)/layout.done: $(GRADE_SDC) FORCE
	+$(GRADE_MAKE) layout
	@cd $(GRADE_BUILD) && sha256sum synth.v finish.def finish.v > layout.done.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(GRADE_BUILD)/synth.v $(GRADE_BUILD)/finish.odb $(GRADE_BUILD)/finish.def $(GRADE_BUILD)/finish.v \
  $(GRADE_BUILD)/finish.gds $(GRADE_BUILD)/scan_chains.txt: $(GRADE_BUILD)/layout.done ;

grade-layout: $(GRADE_BUILD)/layout.done

# Bad inputs: a bypass cell whose third term is no consensus term, a netlist whose synchroniser outputs lost their
# names, and one whose bypass cell is written in another layout must each fail the rewrite.
.PHONY: grade-cases
grade-cases: $(GRADE_BUILD)/layout.done
	@mkdir -p $(GRADE_BUILD)/cases
	perl -0pe 's/(OA222x\d_ASAP7_75t_\w+ \S+ \(\n    \.Y\(\\u_fabric_reset\.rst_sync_n \),(?:\n.*?){4}\n    \.C1\()\w+/$${1}scan_en/' \
	  $(GRADE_BUILD)/synth_gatesyn.v > $(GRADE_BUILD)/cases/no_consensus.v
	! cmp -s $(GRADE_BUILD)/synth_gatesyn.v $(GRADE_BUILD)/cases/no_consensus.v
	! $(PYTHON) tools/reset_bypass.py $(GRADE_BUILD)/cases/no_consensus.v > $(GRADE_BUILD)/cases/no_consensus.log 2>&1
	grep -q 'FAIL reset_bypass: .* has no consensus term' $(GRADE_BUILD)/cases/no_consensus.log
	sed 's/u_fabric_reset\.rst_sync_n /u_fabric_reset_rst_sync_n /' $(GRADE_BUILD)/synth_gatesyn.v > $(GRADE_BUILD)/cases/unnamed.v
	! $(PYTHON) tools/reset_bypass.py $(GRADE_BUILD)/cases/unnamed.v > $(GRADE_BUILD)/cases/unnamed.log 2>&1
	grep -q 'FAIL reset_bypass: 3 of 4 synchroniser outputs' $(GRADE_BUILD)/cases/unnamed.log
	perl -0pe 's/(\n  \S+ \S+ \(\n)(    \.Y\(\\u_fabric_reset\.rst_sync_n \),)/$${1}  $${2}/' \
	  $(GRADE_BUILD)/synth_gatesyn.v > $(GRADE_BUILD)/cases/layout.v
	! cmp -s $(GRADE_BUILD)/synth_gatesyn.v $(GRADE_BUILD)/cases/layout.v
	! $(PYTHON) tools/reset_bypass.py $(GRADE_BUILD)/cases/layout.v > $(GRADE_BUILD)/cases/layout.log 2>&1
	grep -q 'FAIL reset_bypass: the driver of u_fabric_reset.rst_sync_n is not a cell' $(GRADE_BUILD)/cases/layout.log
	@echo "grade-cases: a bypass without its consensus term, a netlist without the kept nets and a bypass cell out of form are caught"

# THRESHOLD-VOLTAGE SWAP
# Every step in the swap's folder runs at the grade's period. Cells that functional mode leaves untimed keep their
# flavour (eco/vt_swap.tcl).
$(GRADE_SWAP)/%: export CLK_PERIOD_PS := $(GRADE_PERIOD)

$(eval $(call vt_rules,$(GRADE_SWAP),$(GRADE_BUILD),$(GRADE_SDC),,$(GRADE_GUARD),1))

endif
