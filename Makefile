# ============================================================================
# Makefile  Tests, flow and sign-off of SINGARAJA-PME
# ============================================================================

BUILD     ?= build
NUM_CORES ?= 8
SIGNOFF   := signoff/singaraja_pme.toml

include flow/flow.mk
-include tests/gate/gate.mk
include tests/unit/unit.mk
-include scripts/layout.mk
-include flow/views.mk

.PHONY: ci test cases early placed-reset-sim signoff signoff-run

# Continuous integration. The testbench runs of release 1.3 and of the
# delivered release go side by side, on half the cores each.
ci: cases unit eco-unit eco-1.5-unit ci-test place early check placed-reset-sim

.PHONY: ci-test release-test
ci-test:
	$(MAKE) -j 2 --no-print-directory test release-test NUM_CORES=$$(( ($(NUM_CORES) + 1) / 2 ))

# Reference model and vectors
cases:
	python3 model/make_cases.py --check
	python3 model/pme_model.py --selftest

# Testbench, coverage and mutants on the RTL
test:
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) \
	  --out $(BUILD)/signoff/test

# Testbench, coverage and mutants on the patched sources of the delivered
# release, release 1.5
release-test: eco-1.5-design
	signoff run $(ECO15_SIGNOFF) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) \
	  --out $(BUILD)/signoff/release-test

# Constraints and taps on the placed database
early: $(FLOW_DIR)/placed.odb
	signoff run $(SIGNOFF) --early $(FLOW_DIR)/placed.odb -j $(NUM_CORES)

# Four-state reset simulation of the placed netlist
placed-reset-sim: $(FLOW_DIR)/placed.odb
	$(MAKE) --no-print-directory placed-netlist
	$(MAKE) --no-print-directory reset-sim GATE_NETLIST=$(abspath $(BUILD))/gate/placed.v

# Clean build to GDS, hand-off views, sign-off, the project's own checks and
# the trial of the views. Every part runs even when another fails, and any
# failure fails the target. The views come first, because sign-off holds the
# committed ones equal to them.
signoff: $(FLOW_DIR)/final.gds
	$(MAKE) -k --no-print-directory views signoff-run check check-layout port-check spare-check hold-buffers clocked-registers scan-sim reset-sim \
	  abstract-trial

# RECORD=1 writes the run's figures to runs/signoff.csv, and RELEASE=1 holds
# the run to the release bars, with nothing open.
signoff-run:
	signoff run $(SIGNOFF) -j $(NUM_CORES) $(if $(filter 1,$(RECORD)),--record) \
	  $(if $(filter 1,$(RELEASE)),--release)
include eco/eco.mk
include eco/release_1_5/release.mk
