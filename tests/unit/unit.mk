# ============================================================================
# unit.mk  Unit benches and the lane-count elaboration check
# ============================================================================

# Each bench ends with $fatal on any error, which fails its run.
UNIT_DIR := $(abspath $(BUILD))/unit

UNIT_LANE_RTL    := rtl/pme_lane.sv rtl/pme_lane_booth.sv rtl/pme_lane_partial.sv \
                    rtl/pme_lane_tree.sv rtl/pme_twiddle.sv
UNIT_AXI_RTL     := rtl/pme_axi.sv rtl/pme_control.sv rtl/pme_reset_sync.sv
UNIT_CONTROL_RTL := rtl/pme_control.sv
UNIT_LOAD_RTL    := rtl/pme_load.sv

.PHONY: unit unit-lane unit-axi unit-control unit-load unit-lanes

unit: unit-lane unit-axi unit-control unit-load unit-lanes

define unit_bench
unit-$(1):
	rm -rf $(UNIT_DIR)/$(1)
	mkdir -p $(UNIT_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(NUM_CORES) \
	  --top-module pme_$(1)_tb -Mdir $(UNIT_DIR)/$(1) \
	  tests/unit/pme_$(1)_tb.sv $(2) > $(UNIT_DIR)/$(1).build.log 2>&1 || \
	  { tail -20 $(UNIT_DIR)/$(1).build.log; exit 1; }
	$(UNIT_DIR)/$(1)/Vpme_$(1)_tb > $(UNIT_DIR)/$(1).log 2>&1; \
	  status=$$$$?; tail -5 $(UNIT_DIR)/$(1).log; test $$$$status -eq 0
	grep -q '^PASS' $(UNIT_DIR)/$(1).log
endef

$(eval $(call unit_bench,lane,$(UNIT_LANE_RTL)))
$(eval $(call unit_bench,axi,$(UNIT_AXI_RTL)))
$(eval $(call unit_bench,control,$(UNIT_CONTROL_RTL)))
$(eval $(call unit_bench,load,$(UNIT_LOAD_RTL)))

# Lane count
# Synthesis elaborates LANES = 2 only. Every other count must stop
# elaboration with the design's own message, not build a wrong netlist.
UNIT_LIBS   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
UNIT_RTL    := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
unit_elaborate = yosys -p "read_liberty -lib $(UNIT_LIBS)/fakeram_256x64.lib \
                   $(UNIT_LIBS)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib; \
                   read_slang -G LANES=$(1) --top singaraja_pme $(UNIT_RTL)" \
                   > $(UNIT_DIR)/lanes_$(1).log 2>&1

unit-lanes:
	mkdir -p $(UNIT_DIR)
	$(call unit_elaborate,2) || { tail -20 $(UNIT_DIR)/lanes_2.log; exit 1; }
	for lanes in 1 3 4; do \
	  if $(call unit_elaborate,$$lanes); then \
	    echo "unit-lanes: LANES = $$lanes elaborated"; exit 1; fi; \
	  grep -q "LANES = $$lanes is not supported" $(UNIT_DIR)/lanes_$$lanes.log || \
	    { echo "unit-lanes: LANES = $$lanes failed without the design's message"; exit 1; }; \
	done
	@echo "unit-lanes: PASS, LANES = 2 elaborates and 1, 3 and 4 are rejected"
