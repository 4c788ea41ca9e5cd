# BENCH RUNS
# Included by the Makefile after scripts/sim.mk, which gives the simulate call. One run of the testbench on the RTL:
# make bench-run TEST=random SEED=5 BENCH_ARGS=+fab_period_ns=2.9
PYTHON ?= python3
BENCH_OUT := build/bench_run
BENCH_TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_SECONDS := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["bench"]["seconds"])')
BENCH_MODELS := $(wildcard models/*.sv)

.PHONY: bench-run bench-runs bench-run-cases

# $(call bench_files,RTL_FOLDER,BENCH_FOLDER,OUT): the file list of a run, from the RTL and bench in the two folders.
define bench_files
	@mkdir -p $(3)
	@printf '%s\n' $(addprefix $(1),$(RTL_FILES)) $(BENCH_MODELS) $(addprefix $(2),$(BENCH_FILES)) > $(3)/files.f
endef

# $(call bench_run,FILE_LIST,PLUSARGS,OUT[,SECONDS]): one run into OUT, with its log named after the plusargs.
# The bench ends with $finish(0) when it fails as well, so a run passes only on exit 0 with a BENCH PASS line
# and no BENCH FAIL line.
define bench_run
{ plusargs="$(strip $(2))"; \
  name=$$(echo "$$plusargs" | sed -e 's/+test=//' -e 's/ *+/_/g' -e 's/=//g'); \
  log=$(3)/$$name.log; \
  start=$$(date +%s%N); \
  timeout $(or $(4),$(BENCH_SECONDS)) $(call simulate,$(1),$(BENCH_TOP)) $$plusargs < /dev/null > $$log 2>&1; \
  status=$$?; \
  tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
  problem=""; \
  if [ $$status -eq 124 ]; then problem="cut off after $(or $(4),$(BENCH_SECONDS)) s"; \
  elif [ $$status -ne 0 ]; then problem="simulator exit $$status"; fi; \
  if grep -q 'BENCH FAIL' $$log; then problem="$${problem:+$$problem, }BENCH FAIL"; \
  elif ! grep -q -x 'BENCH PASS' $$log; then problem="$${problem:+$$problem, }no BENCH line"; fi; \
  if [ -n "$$problem" ]; then \
    grep -E 'ERROR|[Ee]rror|stopping|watchdog|BENCH' $$log | head -8; \
    echo "bench $$name: FAIL ($$problem) in $$((tenths / 10)).$$((tenths % 10)) s, $$log"; \
  else \
    echo "bench $$name: PASS in $$((tenths / 10)).$$((tenths % 10)) s, $$log"; \
  fi; \
  [ -z "$$problem" ]; }
endef

# ONE RUN
BENCH_PLUSARGS = +test=$(TEST) $(if $(SEED),+seed=$(SEED)) $(BENCH_ARGS)

bench-run:
	$(if $(TEST),,$(error bench-run needs TEST, one of the bench's tests))
	$(call bench_files,,,$(BENCH_OUT))
	@$(call bench_run,$(BENCH_OUT)/files.f,$(BENCH_PLUSARGS),$(BENCH_OUT))

# ALL RUNS
# The plusargs of design.json, one after another. Every run goes ahead, and the target fails at the end if any failed.
bench-runs:
	$(call bench_files,,,$(BENCH_OUT))
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(BENCH_OUT)/runs.txt
	@passed=0; failed=0; \
	while read -r line; do \
	  if $(call bench_run,$(BENCH_OUT)/files.f,$$line,$(BENCH_OUT)); then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done < $(BENCH_OUT)/runs.txt; \
	echo "bench-runs: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# BAD RUNS
# A copy of the RTL with the compare-and-swap on the line address (its run ends on BENCH FAIL with exit 0), a copy of
# the bench that has lost its BENCH PASS line, and a run stopped by its time limit before the bench ends.
BENCH_CASES := build/bench_run_cases
BENCH_FAULT := $(BENCH_CASES)/dr2_cas_line_address
BENCH_SILENT := $(BENCH_CASES)/silent_bench
BENCH_CUT := $(BENCH_CASES)/cut_short

bench-run-cases:
	@rm -rf $(BENCH_CASES)
	@mkdir -p $(BENCH_FAULT) $(BENCH_SILENT)
	@cp --parents $(RTL_FILES) $(BENCH_FAULT)
	patch -s -p1 -d $(BENCH_FAULT) < tests/faults/dr2_cas_line_address.patch
	$(call bench_files,$(BENCH_FAULT)/,,$(BENCH_FAULT))
	@! $(call bench_run,$(BENCH_FAULT)/files.f,+test=walk,$(BENCH_FAULT)) > $(BENCH_FAULT)/verdict.txt
	@cat $(BENCH_FAULT)/verdict.txt
	grep -q -x 'BENCH FAIL' $(BENCH_FAULT)/walk.log
	grep -q -F 'bench walk: FAIL (BENCH FAIL)' $(BENCH_FAULT)/verdict.txt

	@cp --parents $(BENCH_FILES) $(BENCH_SILENT)
	sed -i 's/\$$display("BENCH PASS");/;/' $(BENCH_SILENT)/tb/minuet_mmu_tb.sv
	! grep -q 'BENCH PASS' $(BENCH_SILENT)/tb/minuet_mmu_tb.sv
	$(call bench_files,,$(BENCH_SILENT)/,$(BENCH_SILENT))
	@! $(call bench_run,$(BENCH_SILENT)/files.f,+test=walk,$(BENCH_SILENT)) > $(BENCH_SILENT)/verdict.txt
	@cat $(BENCH_SILENT)/verdict.txt
	grep -q -F 'bench walk: FAIL (no BENCH line)' $(BENCH_SILENT)/verdict.txt

	$(call bench_files,,,$(BENCH_CUT))
	@! $(call bench_run,$(BENCH_CUT)/files.f,+test=walk,$(BENCH_CUT),0.05) > $(BENCH_CUT)/verdict.txt
	@cat $(BENCH_CUT)/verdict.txt
	grep -q -F 'bench walk: FAIL (cut off after 0.05 s, no BENCH line)' $(BENCH_CUT)/verdict.txt
	@echo "bench-run-cases: 3 bad runs caught"

clean::
	rm -rf $(BENCH_OUT) $(BENCH_CASES)
