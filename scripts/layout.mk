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

PORTS_ODB    ?= $(FLOW_DIR)/final.odb
PORTS_SPEF   ?= $(RESULTS)/6_final.spef
PORTS_REPORT ?= $(LAYOUT_DIR)/ports.txt

.PHONY: port-check

# Port registers beside their pins and port wires. As for
# check-layout, neither the database nor the SPEF is a prerequisite. The
# figures go beside the report, as ports_figures.txt by default.
port-check:
	@test -f "$(PORTS_ODB)" || { echo "port-check: $(PORTS_ODB) not found; run the flow or set PORTS_ODB"; exit 1; }
	@test -f "$(PORTS_SPEF)" || { echo "port-check: $(PORTS_SPEF) not found; run the flow or set PORTS_SPEF"; exit 1; }
	@mkdir -p $(dir $(PORTS_REPORT))
	PORTS_SPEF=$(PORTS_SPEF) PORTS_REPORT=$(PORTS_REPORT) PORTS_FIGURES=$(basename $(PORTS_REPORT))_figures.txt \
	  $(OPENROAD) -db $(PORTS_ODB) $(PME_ROOT)/scripts/check_ports.tcl
