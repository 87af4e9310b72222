# ============================================================================
# eco.mk  Release 1.4, a metal-only change of release 1.3
# ============================================================================

ECO_VARIANT := eco
ECO_SOURCE  := $(abspath $(BUILD))/eco/source
ECO_RESULTS := $(FLOW_DIR)/results/asap7/singaraja_pme/$(ECO_VARIANT)
ECO_REPORTS := $(FLOW_DIR)/reports/asap7/singaraja_pme/$(ECO_VARIANT)
ECO_PATCHES := $(sort $(wildcard $(PME_ROOT)/eco/*.patch))
ECO_RTL_PATCH := $(PME_ROOT)/eco/pme_axi.patch

ORFS_ECO = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT)

.PHONY: eco-source eco-synth

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The released RTL and benches are copied and patched under build/, so that
# rtl/, tb/ and tests/ keep release 1.3.
eco-source:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tests
	cp -r $(PME_ROOT)/rtl $(PME_ROOT)/tb $(ECO_SOURCE)/
	cp -r $(PME_ROOT)/tests/unit $(ECO_SOURCE)/tests/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; \
	done

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

ECO_RTL := $(patsubst $(PME_ROOT)/rtl/%,$(ECO_SOURCE)/rtl/%,$(sort $(wildcard $(PME_ROOT)/rtl/*.sv)))

ECO_SYNTH_INPUTS := $(SYNTH_INPUTS) $(ECO_RTL_PATCH)
$(eval $(call stage_stamp,eco_synth,$(ECO_SYNTH_INPUTS)))

eco-synth: $(ECO_RESULTS)/1_2_yosys.v

$(ECO_RESULTS)/1_2_yosys.v: $(FLOW_DIR)/eco_synth.inputs
	$(MAKE) --no-print-directory eco-source
	$(ORFS_ECO) clean_synth
	$(ORFS_ECO) synth VERILOG_FILES="$(ECO_RTL)"

# ----------------------------------------------------------------------------
# Metal-only change of the release 1.3 database
# ----------------------------------------------------------------------------

# The register that the change adds, under its synthesized name
ECO_REGISTER := u_axi.core_reset_irq_enable$$_SDFFE_PP0P_

$(eval $(call stage_stamp,eco_apply,$(PME_ROOT)/eco/eco.tcl))

.PHONY: eco-apply eco-finish

eco-apply:  $(ECO_RESULTS)/6_1_fill.odb
eco-finish: $(ECO_RESULTS)/6_final.gds

# The patched netlist is needed for the register's name only, so a new
# synthesis of the same RTL does not redo the change.
$(ECO_RESULTS)/6_1_fill.odb: $(FLOW_DIR)/final.odb $(FLOW_DIR)/eco_apply.inputs | $(ECO_RESULTS)/1_2_yosys.v
	grep -qF '$(ECO_REGISTER)' $(ECO_RESULTS)/1_2_yosys.v || \
	  { echo "eco-apply: $(ECO_REGISTER) is not in the patched netlist"; exit 1; }
	rm -f $(ECO_RESULTS)/6_* $(ECO_RESULTS)/5_route.sdc
	cp $(FLOW_DIR)/final.odb $(ECO_RESULTS)/6_eco_start.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_eco_start.sdc
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	$(ORFS_ECO) run RUN_SCRIPT=$(PME_ROOT)/eco/eco.tcl RUN_LOG_NAME_STEM=6_eco
	test -f $@

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	rm -f $(ECO_RESULTS)/6_final.* $(ECO_RESULTS)/6_1_merged.gds
	$(ORFS_ECO) do-6_final.sdc do-6_report do-gds
	test -f $(ECO_RESULTS)/6_final.odb


# ----------------------------------------------------------------------------
# Wiring against release 1.3
# ----------------------------------------------------------------------------

ECO_DIR := $(abspath $(BUILD))/eco

.PHONY: eco-rerouted eco-cells eco-slack-compare

# Cells against release 1.3, standing in for the figures of sign-off's frozen
# check, which count the renamed spare flop as one cell removed and one added
eco-cells:
	ECO_CELLS_START=$(RESULTS)/6_final.odb ECO_CELLS_FINAL=$(ECO_RESULTS)/6_final.odb \
	  ECO_CELLS_USED=$(ECO_REPORTS)/spares_used.txt $(OPENROAD) $(PME_ROOT)/eco/cells.tcl

eco-rerouted:
	@mkdir -p $(ECO_DIR)/checks
	python3 $(PME_ROOT)/eco/rerouted.py --before $(RESULTS)/6_final.def --after $(ECO_RESULTS)/6_final.def \
	  --changed $(FLOW_DIR)/logs/asap7/singaraja_pme/$(ECO_VARIANT)/6_eco.log --report $(ECO_DIR)/checks/rerouted.txt

# Endpoint slack of the two sign-off runs, where it moved by over 0.5 ps
eco-slack-compare:
	@mkdir -p $(ECO_DIR)/checks
	python3 $(PME_ROOT)/eco/slack_compare.py --before $(abspath $(BUILD))/signoff/singaraja_pme/timing \
	  --after $(abspath $(BUILD))/signoff/singaraja_pme-eco/timing --report $(ECO_DIR)/checks/slack_compare.txt

# ----------------------------------------------------------------------------
# Views, sign-off and the project's checks on the changed block
# ----------------------------------------------------------------------------

# The release 1.3 targets run on the changed database, with every output in
# build/eco.
ECO_VIEWS  = VIEWS_ODB=$(ECO_RESULTS)/6_final.odb VIEWS_DIR=$(ECO_DIR)/views
ECO_LAYOUT = LAYOUT_ODB=$(ECO_RESULTS)/6_final.odb LAYOUT_DIR=$(ECO_DIR)/checks \
             PORTS_ODB=$(ECO_RESULTS)/6_final.odb PORTS_SPEF=$(ECO_RESULTS)/6_final.spef \
             PORTS_REPORT=$(ECO_DIR)/checks/ports.txt \
             SPARES_ODB=$(ECO_RESULTS)/6_final.odb SPARES_USED=$(ECO_REPORTS)/spares_used.txt \
             SPARES_REPORT=$(ECO_DIR)/checks/spares.txt \
             HOLD_ODB=$(ECO_RESULTS)/6_final.odb HOLD_REPORT=$(ECO_DIR)/checks/hold_buffers.txt \
             CLOCKED_ODB=$(ECO_RESULTS)/6_final.odb
ECO_GATE   = GATE_NETLIST=$(ECO_RESULTS)/6_final.v GATE_DIR=$(ECO_DIR)/gate
ECO_SIGNOFF := signoff/singaraja_pme_eco.toml

.PHONY: eco-design eco-views eco-views-compare eco-signoff-run eco-checks eco-signoff eco-signoff-post eco-release
.PHONY: eco-spare-check eco-scan-sim eco-reset-sim eco-trial eco-views-lef-check

eco-spare-check:
	$(MAKE) --no-print-directory spare-check $(ECO_LAYOUT)

eco-scan-sim:
	$(MAKE) --no-print-directory scan-sim $(ECO_GATE)

eco-reset-sim:
	$(MAKE) --no-print-directory reset-sim $(ECO_GATE)

eco-trial:
	$(MAKE) --no-print-directory abstract-trial $(ECO_VIEWS)

eco-views-lef-check:
	$(MAKE) --no-print-directory views-lef-check $(ECO_VIEWS)

eco-design:
	$(MAKE) --no-print-directory eco-source
	python3 $(PME_ROOT)/eco/design.py --source $(BUILD)/eco/source --output $(ECO_DIR)/design.json

eco-views:
	$(MAKE) --no-print-directory views $(ECO_VIEWS)

# Release 1.4's views against the committed ones of release 1.3
eco-views-compare:
	@mkdir -p $(ECO_DIR)/checks
	python3 $(PME_ROOT)/eco/views_compare.py --before $(PME_ROOT)/views --after $(ECO_DIR)/views \
	  --report $(ECO_DIR)/checks/views_compare.txt

eco-signoff-run: eco-design
	signoff run $(ECO_SIGNOFF) -j $(NUM_CORES) $(if $(filter 1,$(RECORD)),--record) \
	  $(if $(filter 1,$(RELEASE)),--release)

eco-checks:
	$(MAKE) -k --no-print-directory eco-cells check-layout port-check spare-check hold-buffers clocked-registers \
	  scan-sim reset-sim abstract-trial $(ECO_LAYOUT) $(ECO_GATE) $(ECO_VIEWS)

# Change, views, sign-off and every project check of release 1.4. The views
# come first, because sign-off holds the committed ones equal to them.
eco-signoff: $(ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory eco-signoff-post

eco-signoff-post:
	$(MAKE) -k --no-print-directory eco-rerouted eco-views eco-views-compare eco-signoff-run eco-checks \
	  eco-unit eco-test-runs eco-locked-bench

# Release 1.3 as before and release 1.4 from its database. Once both
# databases are built, the two sign-offs run side by side, each logged in
# build/eco, since neither reads what the other writes.
eco-release:
	@mkdir -p $(ECO_DIR)
	@echo "eco-release: start $$(date -u +%T)"
	@status=0; \
	$(MAKE) --no-print-directory $(FLOW_DIR)/final.gds || status=1; \
	echo "eco-release: release 1.3 database $$(date -u +%T)"; \
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.gds || status=1; \
	echo "eco-release: release 1.4 database $$(date -u +%T)"; \
	$(MAKE) --no-print-directory signoff > $(ECO_DIR)/release_1_3.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory eco-signoff-post > $(ECO_DIR)/release_1_4.log 2>&1 & change=$$!; \
	wait $$change || status=1; \
	echo "eco-release: release 1.4 sign-off and checks $$(date -u +%T)"; \
	wait $$base || status=1; \
	echo "eco-release: release 1.3 sign-off and checks $$(date -u +%T)"; \
	cat $(ECO_DIR)/release_1_3.log $(ECO_DIR)/release_1_4.log; \
	echo "eco-release: status $$status"; \
	exit $$status

-include eco/bench.mk
