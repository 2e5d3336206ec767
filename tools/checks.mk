# Simulator calls of the own checks (scan shift, four-state reset check)

SIM_THREADS ?= 4

# Poppy, four states, registers from X, cells without timing
# $(call sim_run,file list,top,plusargs,log)
sim_run = poppy sim -f $(1) --top $(2) -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	--seed 1 $(3) > $(4) 2>&1

# The check scripts call this target with their own file list
.PHONY: sim-check
sim-check:
	$(call sim_run,$(SIM_FILES),$(SIM_TOP),$(SIM_PLUSARGS),$(SIM_LOG))
