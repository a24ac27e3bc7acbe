SIM_CHECKS_THREADS ?= 2
SIM_CHECKS_TIMEOUT ?= 900

# netlist benches in four states from X, cell models without their timing
# $(1) log, $(2) bench module, $(3) sources, $(4) plusargs
run_sim_check = timeout $(SIM_CHECKS_TIMEOUT) poppy sim -nospecify --threads $(SIM_CHECKS_THREADS) \
  --build-threads $(SIM_CHECKS_THREADS) $(addprefix -v ,$(SIM_CHECKS_CELLS)) $(3) --top $(2) $(4) > $(1) 2>&1
