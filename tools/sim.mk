# OWN SIMULATIONS
# $(call simulate,FILE_LIST,TOP): compiles and runs TOP in four states, every register and
# memory starting unknown. A $error or failed assertion gives exit 1.
simulate = $(SIM) sim -f $(1) --top $(2) --timescale 1ns/1ps --threads 1 --build-threads $(THREADS)

# The same with every register starting at 0, as a bad input for checks that need the unknown start.
simulate_from_zero = $(call simulate,$(1),$(2)) --x-initial 0
