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

SPARES_ODB    ?= $(FLOW_DIR)/final.odb
SPARES_LIST   ?= $(FLOW_DIR)/reports/asap7/singaraja_pme/base/spares.txt
SPARES_REPORT ?= $(LAYOUT_DIR)/spares.txt

.PHONY: spare-check

# Spare-cell groups against the list that the placement stage wrote. Neither
# file is a prerequisite, and the figures go to spares_figures.txt beside the
# report.
spare-check:
	@test -f "$(SPARES_ODB)" || { echo "spare-check: $(SPARES_ODB) not found; run the flow or set SPARES_ODB"; exit 1; }
	@test -f "$(SPARES_LIST)" || { echo "spare-check: $(SPARES_LIST) not found; run the flow or set SPARES_LIST"; exit 1; }
	@mkdir -p $(dir $(SPARES_REPORT))
	SPARES_LIST=$(SPARES_LIST) SPARES_REPORT=$(SPARES_REPORT) SPARES_FIGURES=$(basename $(SPARES_REPORT))_figures.txt \
	  $(OPENROAD) -db $(SPARES_ODB) $(PME_ROOT)/scripts/check_spares.tcl

CLOCKED_ODB ?= $(FLOW_DIR)/final.odb

.PHONY: clocked-registers

# Scan flops that a mode leaves without a clock, for both modes; the lists go
# to clocked_func.txt and clocked_shift.txt.
clocked-registers:
	@test -f "$(CLOCKED_ODB)" || { echo "clocked-registers: $(CLOCKED_ODB) not found; run the flow or set CLOCKED_ODB"; exit 1; }
	@mkdir -p $(LAYOUT_DIR)
	@status=0; for mode in func shift; do \
	  CLOCKED_ODB=$(CLOCKED_ODB) CLOCKED_MODE=$$mode CLOCKED_REPORT=$(LAYOUT_DIR)/clocked_$$mode.txt \
	    PME_ROOT=$(PME_ROOT) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    $(OPENROAD) $(PME_ROOT)/scripts/clocked_registers.tcl > $(LAYOUT_DIR)/clocked_$$mode.log 2>&1; \
	  result=$$?; grep -E '^(PASS|FAIL)' $(LAYOUT_DIR)/clocked_$$mode.log || tail -n 5 $(LAYOUT_DIR)/clocked_$$mode.log; \
	  [ $$result -eq 0 ] || status=1; \
	done; exit $$status
