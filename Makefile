# ============================================================================
# Makefile  Tests, flow and sign-off of SINGARAJA-PME
# ============================================================================

BUILD     ?= build
NUM_CORES ?= 8
SIGNOFF   := signoff/singaraja_pme.toml

include flow/flow.mk

.PHONY: ci test cases early signoff

# Continuous integration
ci: cases test place early check

# Reference model and vectors
cases:
	python3 model/make_cases.py --check
	python3 model/pme_model.py --selftest

# Testbench, coverage and mutants on the RTL
test:
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) \
	  --out $(BUILD)/signoff/test

# Constraints and taps on the placed database
early: $(FLOW_DIR)/placed.odb
	signoff run $(SIGNOFF) --early $(FLOW_DIR)/placed.odb -j $(NUM_CORES)
