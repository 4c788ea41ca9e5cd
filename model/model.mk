# MURPHI MODELS

MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_CFLAGS := -std=gnu11 -O2 -mcx16
RUMUR_walker := --deadlock-detection off
RUMUR_pipeline :=
MODEL_FAULTS := walker:1 walker:2 walker:3 walker:4 walker:5 walker:6 pipeline:1 pipeline:2 pipeline:3

.PHONY: model model-faults model-tools

# The checker comes from Debian's rumur package.
model-tools:
	command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }

model: $(MODEL_BUILD)/walker.log $(MODEL_BUILD)/pipeline.log

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.c: model/%.m | $(MODEL_BUILD) model-tools
	rumur --threads $(MODEL_THREADS) $(RUMUR_$*) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	gcc $(MODEL_CFLAGS) -o $@ $< -lpthread

# The verifier exits non-zero when it finds an error, which stops make.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	./$< > $@.run || (tail -n 40 $@.run; exit 1)
	grep -q "No error found" $@.run
	mv $@.run $@
	tail -n 3 $@

# Each variant must fail, so a variant that passes stops make.
model-faults: | $(MODEL_BUILD) model-tools
	set -e; \
	for variant in $(MODEL_FAULTS); do \
	  name=$${variant%%:*}; \
	  fault=$${variant##*:}; \
	  base=$(MODEL_BUILD)/$${name}_fault$$fault; \
	  sed "s/^  FAULT : 0;/  FAULT : $$fault;/" model/$$name.m > $$base.m; \
	  grep -q "^  FAULT : $$fault;" $$base.m; \
	  if [ "$$name" = walker ]; then flags="$(RUMUR_walker)"; else flags="$(RUMUR_pipeline)"; fi; \
	  rumur --threads $(MODEL_THREADS) $$flags --output $$base.c $$base.m; \
	  gcc $(MODEL_CFLAGS) -o $$base.verifier $$base.c -lpthread; \
	  if ./$$base.verifier > $$base.log; then \
	    echo "$$name variant $$fault passed but must fail"; \
	    exit 1; \
	  fi; \
	  grep -q "error(s) found" $$base.log; \
	  echo "$$name variant $$fault: $$(grep -m1 -E 'failed|violated|deadlock' $$base.log | sed 's/^[[:space:]]*//')"; \
	done
