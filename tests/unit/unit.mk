# ============================================================================
# unit.mk  Unit benches of the butterfly lane and the control port
# ============================================================================

# Each bench ends with $fatal on any error, which fails its run.
UNIT_DIR := $(abspath $(BUILD))/unit

UNIT_LANE_RTL := rtl/pme_lane.sv rtl/pme_lane_booth.sv rtl/pme_lane_partial.sv \
                 rtl/pme_lane_tree.sv rtl/pme_twiddle.sv
UNIT_AXI_RTL  := rtl/pme_axi.sv rtl/pme_control.sv rtl/pme_reset_sync.sv

.PHONY: unit unit-lane unit-axi

unit: unit-lane unit-axi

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
