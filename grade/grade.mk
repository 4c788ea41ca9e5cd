# 1 GHZ SPEED GRADE
# Included by the Makefile after eco/vt.mk. The grade is a layout of its own of the release 1.1 RTL in B0's floorplan,
# built by the Makefile's own stages in a sub-make on its folder, with B0's constraints at CLK_PERIOD_PS. Release 1.3
# is that layout after the threshold-voltage swap of release 1.2, at the grade's own guard.
GRADE_BUILD := build/$(TOP)_1ghz
GRADE_13 := build/$(TOP)_1ghz_1.3
GRADE_SDC := $(GRADE_BUILD)/constraints/func.sdc
GRADE_CONFIG := signoff/$(TOP)_1ghz.toml
GRADE_PERIOD := 1000
GRADE_SETTINGS_FILE := grade/settings_1ghz.tcl
# Setup slack in ps that every path of the grade keeps after the swap, derived in the plan (1 GHz speed grade).
GRADE_GUARD := 15
# The grade's layout is of the release 1.3 RTL: its sub-make runs in build/release_1.3, which holds rtl/ with
# eco/rtl_1.4.patch reversed beside links to every other item of the repository, and whose build/ is this one.
REL13 := build/release_1.3
GRADE_MAKE = $(MAKE) -C $(REL13) --no-print-directory BUILD=$(GRADE_BUILD) FUNC_SDC=$(GRADE_SDC) CLK_PERIOD_PS=$(GRADE_PERIOD) \
  GRADE_SETTINGS=$(GRADE_SETTINGS_FILE) GRADE_SYNTH=grade/synth_1ghz.tcl GRADE_NETLIST_EDIT=grade/reset_bypass.py

# The sub-make builds the grade's folder as its own BUILD and needs none of the rules below.
ifneq ($(BUILD),$(GRADE_BUILD))

.PHONY: grade-place grade-layout release-1.3 release-1.3-check grade-probe final-checks-1ghz

$(GRADE_SDC): $(B0_SDC)
	@mkdir -p $(@D)
	cp $< $@

REL13_ITEMS := $(filter-out build rtl,$(wildcard *))

$(REL13)/rtl.stamp: $(RTL_FILES) eco/rtl_1.4.patch FORCE
	$(call stamp,$(RTL_FILES) eco/rtl_1.4.patch,)

$(REL13)/rtl.done: $(REL13)/rtl.stamp
	@for item in $(REL13_ITEMS); do ln -sfn $(abspath .)/$$item $(REL13)/$$item; done
	@ln -sfn $(abspath build) $(REL13)/build
	@rm -rf $(REL13)/rtl.new && mkdir -p $(REL13)/rtl.new && cp -r rtl $(REL13)/rtl.new/
	@patch -s -R -p1 -d $(REL13)/rtl.new < eco/rtl_1.4.patch
	@rm -rf $(REL13)/rtl && mv $(REL13)/rtl.new/rtl $(REL13)/rtl && rmdir $(REL13)/rtl.new
	@echo "release 1.3 RTL from rtl/ with eco/rtl_1.4.patch reversed, in $(REL13)"
	@touch $@

# LAYOUT
# The sub-make reruns a stage only when its inputs' content changes. The result file changes only with the final
# DEF or netlist, so the swap and checks after it start again only then.
grade-place: $(GRADE_SDC) $(REL13)/rtl.done
	+$(GRADE_MAKE) place place-report

$(GRADE_BUILD)/layout.done: $(GRADE_SDC) $(REL13)/rtl.done FORCE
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
	! $(PYTHON) grade/reset_bypass.py $(GRADE_BUILD)/cases/no_consensus.v > $(GRADE_BUILD)/cases/no_consensus.log 2>&1
	grep -q 'FAIL reset_bypass: .* has no consensus term' $(GRADE_BUILD)/cases/no_consensus.log
	sed 's/u_fabric_reset\.rst_sync_n /u_fabric_reset_rst_sync_n /' $(GRADE_BUILD)/synth_gatesyn.v > $(GRADE_BUILD)/cases/unnamed.v
	! $(PYTHON) grade/reset_bypass.py $(GRADE_BUILD)/cases/unnamed.v > $(GRADE_BUILD)/cases/unnamed.log 2>&1
	grep -q 'FAIL reset_bypass: 2 of 3 synchroniser outputs' $(GRADE_BUILD)/cases/unnamed.log
	perl -0pe 's/(\n  \S+ \S+ \(\n)(    \.Y\(\\u_fabric_reset\.rst_sync_n \),)/$${1}  $${2}/' \
	  $(GRADE_BUILD)/synth_gatesyn.v > $(GRADE_BUILD)/cases/layout.v
	! cmp -s $(GRADE_BUILD)/synth_gatesyn.v $(GRADE_BUILD)/cases/layout.v
	! $(PYTHON) grade/reset_bypass.py $(GRADE_BUILD)/cases/layout.v > $(GRADE_BUILD)/cases/layout.log 2>&1
	grep -q 'FAIL reset_bypass: the driver of u_fabric_reset.rst_sync_n is not a cell' $(GRADE_BUILD)/cases/layout.log
	@echo "grade-cases: a bypass without its consensus term, a netlist without the kept nets and a bypass cell out of form are caught"

# RELEASE 1.3
# Every step in the release folder runs at the grade's period.
$(GRADE_13)/%: export CLK_PERIOD_PS := $(GRADE_PERIOD)

# Cells that functional mode leaves untimed keep their flavour (eco/vt_swap.tcl).
$(eval $(call vt_rules,$(GRADE_13),$(GRADE_BUILD),$(GRADE_SDC),,$(GRADE_GUARD),1))

release-1.3: release-1.2-check $(addprefix $(GRADE_13)/,finish.gds vt_timing.txt changed_cells.txt leakage.txt swaps.png)

release-1.3-check: $(GRADE_13)/finish.def $(GRADE_13)/finish.v
	grep -v "^#" grade/release_1.3.sha256 | (cd build && sha256sum --check --strict -)
	@echo "release-1.3-check: the final DEF and netlist of the 1 GHz grade have the checksums of release 1.3"

# The released netlist against the release 1.3 RTL, by the equivalence checker, beside sign-off's rtl check.
.PHONY: grade-equiv
grade-equiv: $(GRADE_13)/finish.v $(REL13)/rtl.done
	+$(MAKE) -C $(REL13) --no-print-directory equiv-netlist NETLIST=$(GRADE_13)/finish.v STAGES=$(GRADE_BUILD)/synth_stages \
	  EQ_OUT=$(GRADE_13)/equivalence_final

# OWN SCRIPTS ON THE GRADE
# Those of a 1.2 revision, with B0's pin order.
final-checks-1ghz:
	$(call func_checks,$(GRADE_13),--l2-east,$(SIGNOFF_OUT),$(call vt_checks,$(GRADE_13)))

# B0 1.1 AT THE GRADE'S PERIOD
# Every endpoint of the routed B0 1.1 timed at SS under the grade's constraints, for the plan.
grade-probe: $(GRADE_BUILD)/b0_1.1_endpoints.txt

$(GRADE_BUILD)/b0_1.1_endpoints.txt: $(B0_11)/finish.odb $(B0_12)/parasitics.spef $(GRADE_SDC) scripts/endpoint_slacks.tcl \
  scripts/endpoint_summary.py
	DB=$(B0_11)/finish.odb SPEF=$(B0_12)/parasitics.spef SDC=$(GRADE_SDC) CLK_PERIOD_PS=$(GRADE_PERIOD) CORNER=SS \
	  OUT=$(GRADE_BUILD)/b0_1.1_endpoints.rpt THREADS=$(THREADS) PNR_HOOKS=$(VT_HOOKS) \
	  $(PNR) -exit scripts/endpoint_slacks.tcl > $(GRADE_BUILD)/b0_1.1_endpoints.log 2>&1 \
	  || { tail -20 $(GRADE_BUILD)/b0_1.1_endpoints.log; exit 1; }
	$(PYTHON) scripts/endpoint_summary.py $(GRADE_BUILD)/b0_1.1_endpoints.rpt > $@.new
	@mv $@.new $@
	@cat $@

endif
