# ============================================================================
# release.mk  Release 1.5, a metal-only change of release 1.4
# ============================================================================

ECO15_VARIANT := eco_1_5
ECO15_DIR     := $(abspath $(BUILD))/eco_1_5
ECO15_SOURCE  := $(ECO15_DIR)/source
ECO15_TESTS   := $(ECO15_DIR)/tests
ECO15_RESULTS := $(FLOW_DIR)/results/asap7/singaraja_pme/$(ECO15_VARIANT)
ECO15_REPORTS := $(FLOW_DIR)/reports/asap7/singaraja_pme/$(ECO15_VARIANT)
ECO15_LOGS    := $(FLOW_DIR)/logs/asap7/singaraja_pme/$(ECO15_VARIANT)
ECO15_OWN     := $(sort $(wildcard $(PME_ROOT)/eco/release_1_5/*.patch))
ECO15_PATCHES := $(ECO_PATCHES) $(ECO15_OWN)
ECO15_SIGNOFF := signoff/singaraja_pme_eco_1_5.toml

ORFS_ECO15 = $(ORFS) FLOW_VARIANT=$(ECO15_VARIANT)

# Release 1.4's targets, pointed at release 1.5's sources
ECO15_SOURCES = ECO_SOURCE=$(ECO15_SOURCE) ECO_PATCHES="$(ECO15_PATCHES)" ECO_TESTS=$(ECO15_TESTS)

.PHONY: eco-1.5-source eco-1.5-synth eco-1.5-apply eco-1.5-finish

# ----------------------------------------------------------------------------
# Patched sources and their synthesis
# ----------------------------------------------------------------------------

# Release 1.4's patches first, then release 1.5's
eco-1.5-source:
	$(MAKE) --no-print-directory eco-source $(ECO15_SOURCES)

ECO15_RTL := $(patsubst $(PME_ROOT)/rtl/%,$(ECO15_SOURCE)/rtl/%,$(sort $(wildcard $(PME_ROOT)/rtl/*.sv)))

$(eval $(call stage_stamp,eco15_synth,$(SYNTH_INPUTS) $(ECO_RTL_PATCH) $(ECO15_OWN)))

eco-1.5-synth: $(ECO15_RESULTS)/1_2_yosys.v

$(ECO15_RESULTS)/1_2_yosys.v: $(FLOW_DIR)/eco15_synth.inputs
	$(MAKE) --no-print-directory eco-1.5-source
	$(ORFS_ECO15) clean_synth
	$(ORFS_ECO15) synth VERILOG_FILES="$(ECO15_RTL)"

# ----------------------------------------------------------------------------
# Metal-only change of the release 1.4 database
# ----------------------------------------------------------------------------

$(eval $(call stage_stamp,eco15_apply,$(PME_ROOT)/eco/release_1_5/eco.tcl))

eco-1.5-apply:  $(ECO15_RESULTS)/6_1_fill.odb
eco-1.5-finish: $(ECO15_RESULTS)/6_final.gds

# The change needs no new register, so the patched netlist serves sign-off's
# equivalence only and is no prerequisite of the change.
$(ECO15_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_final.gds $(FLOW_DIR)/eco15_apply.inputs
	rm -f $(ECO15_RESULTS)/6_* $(ECO15_RESULTS)/5_route.sdc
	mkdir -p $(ECO15_RESULTS)
	cp $(ECO_RESULTS)/6_final.odb $(ECO15_RESULTS)/6_eco_start.odb
	cp $(ECO_RESULTS)/6_final.sdc $(ECO15_RESULTS)/6_eco_start.sdc
	cp $(ECO_RESULTS)/6_final.sdc $(ECO15_RESULTS)/5_route.sdc
	$(ORFS_ECO15) run RUN_SCRIPT=$(PME_ROOT)/eco/release_1_5/eco.tcl RUN_LOG_NAME_STEM=6_eco
	test -f $@

$(ECO15_RESULTS)/6_final.gds: $(ECO15_RESULTS)/6_1_fill.odb
	rm -f $(ECO15_RESULTS)/6_final.* $(ECO15_RESULTS)/6_1_merged.gds
	$(ORFS_ECO15) do-6_final.sdc do-6_report do-gds
	test -f $(ECO15_RESULTS)/6_final.odb

# ----------------------------------------------------------------------------
# Wiring and slack against release 1.4
# ----------------------------------------------------------------------------

.PHONY: eco-1.5-rerouted eco-1.5-slack-compare

eco-1.5-rerouted:
	@mkdir -p $(ECO15_DIR)/checks
	python3 $(PME_ROOT)/eco/rerouted.py --before $(ECO_RESULTS)/6_final.def --after $(ECO15_RESULTS)/6_final.def \
	  --changed $(ECO15_LOGS)/6_eco.log --report $(ECO15_DIR)/checks/rerouted.txt

eco-1.5-slack-compare:
	@mkdir -p $(ECO15_DIR)/checks
	python3 $(PME_ROOT)/eco/slack_compare.py --before $(abspath $(BUILD))/signoff/singaraja_pme-eco/timing \
	  --after $(abspath $(BUILD))/signoff/singaraja_pme-eco_1_5/timing --report $(ECO15_DIR)/checks/slack_compare.txt

# Picture of the two changed nets
.PHONY: eco-1.5-images
eco-1.5-images:
	@test -f $(ECO15_RESULTS)/6_final.odb || { echo "eco-1.5-images: $(ECO15_RESULTS)/6_final.odb not found"; exit 1; }
	PME_IMAGE_DIR=$(ECO15_DIR)/images PME_IMAGE_NETS="_17694_ net8228" QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit -gui -threads 1 -db $(ECO15_RESULTS)/6_final.odb $(PME_ROOT)/eco/release_1_5/images.tcl

# ----------------------------------------------------------------------------
# Views, sign-off and the project's checks on the changed block
# ----------------------------------------------------------------------------

# The spare check holds every spare that neither change used to its release
# 1.3 place and tie, with release 1.4's list of used spares, since release
# 1.5 uses none.
ECO15_VIEWS  = VIEWS_ODB=$(ECO15_RESULTS)/6_final.odb VIEWS_DIR=$(ECO15_DIR)/views
ECO15_LAYOUT = LAYOUT_ODB=$(ECO15_RESULTS)/6_final.odb LAYOUT_DIR=$(ECO15_DIR)/checks \
               PORTS_ODB=$(ECO15_RESULTS)/6_final.odb PORTS_SPEF=$(ECO15_RESULTS)/6_final.spef \
               PORTS_REPORT=$(ECO15_DIR)/checks/ports.txt \
               SPARES_ODB=$(ECO15_RESULTS)/6_final.odb SPARES_USED=$(ECO_REPORTS)/spares_used.txt \
               SPARES_REPORT=$(ECO15_DIR)/checks/spares.txt \
               HOLD_ODB=$(ECO15_RESULTS)/6_final.odb HOLD_REPORT=$(ECO15_DIR)/checks/hold_buffers.txt \
               CLOCKED_ODB=$(ECO15_RESULTS)/6_final.odb
ECO15_GATE   = GATE_NETLIST=$(ECO15_RESULTS)/6_final.v GATE_DIR=$(ECO15_DIR)/gate

.PHONY: eco-1.5-design eco-1.5-views eco-1.5-views-compare eco-1.5-signoff-run eco-1.5-checks
.PHONY: eco-1.5-spare-check eco-1.5-scan-sim eco-1.5-reset-sim eco-1.5-trial eco-1.5-views-lef-check
.PHONY: eco-1.5-signoff eco-1.5-signoff-post eco-1.5-release eco-1.5-test

eco-1.5-spare-check:
	$(MAKE) --no-print-directory spare-check $(ECO15_LAYOUT)

eco-1.5-scan-sim:
	$(MAKE) --no-print-directory scan-sim $(ECO15_GATE)

eco-1.5-reset-sim:
	$(MAKE) --no-print-directory reset-sim $(ECO15_GATE)

eco-1.5-trial:
	$(MAKE) --no-print-directory abstract-trial $(ECO15_VIEWS)

eco-1.5-views-lef-check:
	$(MAKE) --no-print-directory views-lef-check $(ECO15_VIEWS)

eco-1.5-design:
	$(MAKE) --no-print-directory eco-1.5-source
	python3 $(PME_ROOT)/eco/design.py --source $(BUILD)/eco_1_5/source --output $(ECO15_DIR)/design.json

eco-1.5-views:
	$(MAKE) --no-print-directory views $(ECO15_VIEWS)

# Release 1.5's views against the committed ones of release 1.4
eco-1.5-views-compare:
	@mkdir -p $(ECO15_DIR)/checks
	python3 $(PME_ROOT)/eco/views_compare.py --before $(PME_ROOT)/views/eco --after $(ECO15_DIR)/views \
	  --report $(ECO15_DIR)/checks/views_compare.txt

eco-1.5-signoff-run: eco-1.5-design eco-1.5-synth
	signoff run $(ECO15_SIGNOFF) -j $(NUM_CORES) $(if $(filter 1,$(RECORD)),--record) \
	  $(if $(filter 1,$(RELEASE)),--release)

# Testbench, coverage and mutants on release 1.5's sources, as make test runs
# them on release 1.3's
eco-1.5-test: eco-1.5-design
	signoff run $(ECO15_SIGNOFF) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) \
	  --out $(BUILD)/signoff/eco_1_5-test

eco-1.5-checks:
	$(MAKE) -k --no-print-directory check-layout port-check spare-check hold-buffers clocked-registers \
	  scan-sim reset-sim abstract-trial $(ECO15_LAYOUT) $(ECO15_GATE) $(ECO15_VIEWS)

# ----------------------------------------------------------------------------
# Benches of release 1.5
# ----------------------------------------------------------------------------

.PHONY: eco-1.5-unit eco-1.5-test-runs eco-1.5-locked-bench

eco-1.5-unit:
	$(MAKE) --no-print-directory eco-unit $(ECO15_SOURCES)

ECO15_RTL_15 := $(patsubst $(PME_ROOT)/rtl/%,$(ECO15_SOURCE)/rtl/%,$(ECO_RTL_13))
ECO15_SYN_15 := $(ECO15_RESULTS)/1_2_yosys.v
ECO15_NET_15 := $(ECO15_RESULTS)/6_final.v

ECO15_RUN_SPECS := \
  --run "1|release 1.4 RTL|rtl14|$(call eco_files,$(ECO_RTL_14))|FAIL" \
  --run "2|release 1.4 final netlist|net14|$(ECO_NET_14)|FAIL" \
  --run "3|patched RTL|rtl15|$(call eco_files,$(ECO15_RTL_15))|PASS" \
  --run "4|patched RTL, synthesized netlist|syn15|$(ECO15_SYN_15)|PASS" \
  --run "5|ECO final netlist|net15|$(ECO15_NET_15)|PASS"

ECO15_BENCH_PY = python3 $(PME_ROOT)/eco/bench.py --root $(PME_ROOT) --out $(ECO15_TESTS) \
  --models $(ECO_MODELS) --cells $(ECO_CELLS) --threads $(ECO_THREADS) --timeout $(ECO_TIMEOUT) \
  --bench eco=$(ECO15_SOURCE)/tb/pme_tb.sv --bench locked=$(PME_ROOT)/tb/pme_tb.sv \
  --test response_close --release 1.5

# Release 1.4's runs use release 1.4's patched sources, so both copies are made.
eco-1.5-test-runs: $(ECO_MODELS) $(ECO_CELLS)
	$(MAKE) --no-print-directory eco-patched
	$(MAKE) --no-print-directory eco-patched $(ECO15_SOURCES)
	$(ECO15_BENCH_PY) runs $(ECO15_RUN_SPECS) --only "$(ECO_RUNS)" \
	  --table $(ECO15_TESTS)/response_close_runs.txt

ECO15_LOCKED_DESIGNS := rtl13=$(call eco_files,$(ECO_RTL_13)) rtl15=$(call eco_files,$(ECO15_RTL_15)) \
  $(if $(wildcard $(ECO15_NET_15)),net15=$(ECO15_NET_15))

eco-1.5-locked-bench: $(ECO_MODELS) $(ECO_CELLS)
	$(MAKE) --no-print-directory eco-patched $(ECO15_SOURCES)
	$(if $(wildcard $(ECO15_NET_15)),,@echo "eco-1.5-locked-bench: no ECO final netlist at $(ECO15_NET_15), run on the patched RTL only")
	$(ECO15_BENCH_PY) locked $(addprefix --design ,$(ECO15_LOCKED_DESIGNS)) \
	  --table $(ECO15_TESTS)/locked_bench.txt

# ----------------------------------------------------------------------------
# Release
# ----------------------------------------------------------------------------

eco-1.5-signoff: $(ECO15_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory eco-1.5-signoff-post

eco-1.5-signoff-post:
	$(MAKE) -k --no-print-directory eco-1.5-rerouted eco-1.5-views eco-1.5-views-compare eco-1.5-signoff-run \
	  eco-1.5-checks eco-1.5-unit eco-1.5-test-runs eco-1.5-locked-bench

# Releases 1.3 and 1.4 as before, then release 1.5 from release 1.4's
# database. The three sign-offs and their checks run side by side once the
# databases are built, each logged in its own folder.
eco-1.5-release:
	@mkdir -p $(ECO_DIR) $(ECO15_DIR)
	@echo "eco-1.5-release: start $$(date -u +%T)"
	@status=0; \
	$(MAKE) --no-print-directory $(FLOW_DIR)/final.gds || status=1; \
	echo "eco-1.5-release: release 1.3 database $$(date -u +%T)"; \
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.gds || status=1; \
	echo "eco-1.5-release: release 1.4 database $$(date -u +%T)"; \
	$(MAKE) --no-print-directory $(ECO15_RESULTS)/6_final.gds || status=1; \
	echo "eco-1.5-release: release 1.5 database $$(date -u +%T)"; \
	$(MAKE) --no-print-directory signoff > $(ECO_DIR)/release_1_3.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory eco-signoff-post > $(ECO_DIR)/release_1_4.log 2>&1 & first=$$!; \
	$(MAKE) --no-print-directory eco-1.5-signoff-post > $(ECO15_DIR)/release_1_5.log 2>&1 & second=$$!; \
	wait $$second || status=1; \
	echo "eco-1.5-release: release 1.5 sign-off and checks $$(date -u +%T)"; \
	wait $$first || status=1; \
	echo "eco-1.5-release: release 1.4 sign-off and checks $$(date -u +%T)"; \
	wait $$base || status=1; \
	echo "eco-1.5-release: release 1.3 sign-off and checks $$(date -u +%T)"; \
	cat $(ECO_DIR)/release_1_3.log $(ECO_DIR)/release_1_4.log $(ECO15_DIR)/release_1_5.log; \
	echo "eco-1.5-release: status $$status"; \
	exit $$status
