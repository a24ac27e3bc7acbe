NEIGHBOUR_DIR ?= $(BUILD)/neighbour
NEIGHBOUR_THREADS ?= 2

# passes when both remedies take every beat exactly once and the plain flop-made clk_div4 loses or doubles beats
neighbour-bench:
	BUILD_DIR=$(abspath $(NEIGHBOUR_DIR)) THREADS=$(NEIGHBOUR_THREADS) bash tests/unit/neighbour/run.sh

.PHONY: neighbour-bench
