TIMING_THREADS ?= 4

# one timing session on the router's timer: $(1) script, $(2) log
run_timing_session = laypnr -threads $(TIMING_THREADS) -no_splash -exit $(1) > $(2) 2>&1
