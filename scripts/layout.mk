# ============================================================================
# layout.mk  Layout rules on a flow database
# ============================================================================

LAYOUT_ODB ?= $(FLOW_DIR)/final.odb
LAYOUT_DIR := $(abspath $(BUILD))/layout_check

.PHONY: check-layout

# The database is deliberately no prerequisite, so that this check never
# starts a flow stage. Set LAYOUT_ODB to check an earlier stage.
check-layout:
	@test -f "$(LAYOUT_ODB)" || { echo "check-layout: $(LAYOUT_ODB) not found; run the flow or set LAYOUT_ODB"; exit 1; }
	@mkdir -p $(LAYOUT_DIR)
	LAYOUT_FIGURES=$(LAYOUT_DIR)/figures.txt \
	  $(OPENROAD) -db $(LAYOUT_ODB) $(PME_ROOT)/scripts/check_layout.tcl

HOLD_ODB    ?= $(FLOW_DIR)/final.odb
HOLD_PLACED ?= $(FLOW_DIR)/placed.odb
HOLD_REPORT ?= $(LAYOUT_DIR)/hold_buffers.txt

.PHONY: hold-buffers

hold-buffers:
	@test -f "$(HOLD_ODB)" || { echo "hold-buffers: $(HOLD_ODB) not found; run the flow or set HOLD_ODB"; exit 1; }
	@mkdir -p $(dir $(HOLD_REPORT))
	HOLD_BUFFERS_REPORT=$(HOLD_REPORT) HOLD_PLACED_ODB=$(HOLD_PLACED) \
	  $(OPENROAD) -db $(HOLD_ODB) $(PME_ROOT)/scripts/hold_buffers.tcl
