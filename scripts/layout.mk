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

SPARES_ODB      ?= $(FLOW_DIR)/final.odb
SPARES_LIST     ?= $(FLOW_DIR)/reports/asap7/singaraja_pme/base/spares.txt
SPARES_REPORT   ?= $(LAYOUT_DIR)/spares.txt
SPARES_USED     ?=
SPARES_BASE_ODB ?= $(FLOW_DIR)/final.odb

.PHONY: spare-check

# Spare-cell groups against the list that the placement stage wrote. Neither
# file is a prerequisite, and the figures go to spares_figures.txt beside the
# report. For a metal-only change, SPARES_USED names the change's list of used
# spares, SPARES_ODB its database and SPARES_BASE_ODB the database it changed.
spare-check:
	@test -f "$(SPARES_ODB)" || { echo "spare-check: $(SPARES_ODB) not found; run the flow or set SPARES_ODB"; exit 1; }
	@test -f "$(SPARES_LIST)" || { echo "spare-check: $(SPARES_LIST) not found; run the flow or set SPARES_LIST"; exit 1; }
	@test -z "$(SPARES_USED)" || test -f "$(SPARES_USED)" || { echo "spare-check: $(SPARES_USED) not found; run the change or clear SPARES_USED"; exit 1; }
	@test -z "$(SPARES_USED)" || test -f "$(SPARES_BASE_ODB)" || { echo "spare-check: $(SPARES_BASE_ODB) not found; set SPARES_BASE_ODB"; exit 1; }
	@mkdir -p $(dir $(SPARES_REPORT))
	SPARES_LIST=$(SPARES_LIST) SPARES_REPORT=$(SPARES_REPORT) SPARES_FIGURES=$(basename $(SPARES_REPORT))_figures.txt \
	  $(if $(SPARES_USED),SPARES_USED=$(SPARES_USED) SPARES_BASE_ODB=$(SPARES_BASE_ODB)) \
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

# Hold slack lost per endpoint from the clock tree stage and from global
# routing to sign-off-like timing of the final database, at FF and SS, the
# worse of func and shift per endpoint. It fails when an endpoint lost more
# than HOLD_SLACK_MARGIN and is negative at sign-off.
#
# The ECO stage repairs hold to 10 ps on extracted parasitics, so the final
# database hides larger losses. The loss before that repair is measured with
# HOLD_LOSS_FINAL_ODB=$(FLOW_DIR)/routed.odb and both HOLD_LOSS_SPEF_ settings
# at $(RESULTS)/5_4_eco_before.spef.
HOLD_LOSS_CTS_ODB    ?= $(FLOW_DIR)/cts.odb
HOLD_LOSS_GRT_ODB    ?= $(FLOW_DIR)/grt.odb
HOLD_LOSS_FINAL_ODB  ?= $(FLOW_DIR)/final.odb
HOLD_LOSS_STAGE_SDC  ?= $(PME_ROOT)/constraints/flow.sdc
HOLD_LOSS_FUNC_SDC   ?= $(PME_ROOT)/constraints/func.sdc
HOLD_LOSS_SHIFT_SDC  ?= $(PME_ROOT)/constraints/shift.sdc
HOLD_LOSS_SPEF_DIR   ?= $(abspath $(BUILD))/signoff/singaraja_pme/parasitics
HOLD_LOSS_SPEF_FF    ?= $(or $(wildcard $(HOLD_LOSS_SPEF_DIR)/FF.spef),$(RESULTS)/6_final.spef)
HOLD_LOSS_SPEF_SS    ?= $(or $(wildcard $(HOLD_LOSS_SPEF_DIR)/SS.spef),$(RESULTS)/6_final.spef)
HOLD_LOSS_MARGIN     ?= $(shell sed -n 's/^export  *HOLD_SLACK_MARGIN *= *//p' $(PME_ROOT)/flow/config_cts.mk)
HOLD_LOSS_BAND       ?= 10
HOLD_LOSS_DIR        ?= $(LAYOUT_DIR)/hold_loss
HOLD_LOSS_REPORT     ?= $(LAYOUT_DIR)/hold_loss.txt
HOLD_LOSS_CORNERS    ?= ff ss
HOLD_LOSS_JOBS       ?= 4
HOLD_LOSS_THREADS    ?= 1

hold_loss_upper = $(shell echo $(1) | tr a-z A-Z)

HOLD_LOSS_INPUTS = $(HOLD_LOSS_CTS_ODB) $(HOLD_LOSS_GRT_ODB) $(HOLD_LOSS_FINAL_ODB) \
                   $(HOLD_LOSS_STAGE_SDC) $(HOLD_LOSS_FUNC_SDC) $(HOLD_LOSS_SHIFT_SDC) \
                   $(foreach corner,$(HOLD_LOSS_CORNERS),$(HOLD_LOSS_SPEF_$(call hold_loss_upper,$(corner))))

# hold_loss_run,NAME,SETTINGS: one session, logged in HOLD_LOSS_DIR/logs
hold_loss_run = @start=$$(date +%s); \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PME_ROOT=$(PME_ROOT) $(2) \
    openroad -no_splash -exit -threads $(HOLD_LOSS_THREADS) $(PME_ROOT)/scripts/hold_loss.tcl \
    > $(HOLD_LOSS_DIR)/logs/$(1).log 2>&1 \
  || { tail -n 20 $(HOLD_LOSS_DIR)/logs/$(1).log; echo "hold-loss: session $(1) failed"; exit 1; }; \
  echo "hold-loss: $(1) $$(( $$(date +%s) - start )) s"

hold_loss_dump = HOLD_LOSS_MODE=dump HOLD_LOSS_ODB=$(1) HOLD_LOSS_CORNER=$(2) HOLD_LOSS_SDC=$(3) \
                 HOLD_LOSS_PARASITICS=$(4) HOLD_LOSS_SPEF=$(5) HOLD_LOSS_TSV=$(HOLD_LOSS_DIR)/$(6).tsv

# The sign-off sessions, the longest, come first.
HOLD_LOSS_SESSIONS = $(foreach mode,func shift,$(foreach corner,$(HOLD_LOSS_CORNERS),hold-loss-final-$(mode)-$(corner))) \
                     hold-loss-cone \
                     $(foreach stage,cts grt,$(foreach corner,$(HOLD_LOSS_CORNERS),hold-loss-$(stage)-$(corner)))

.PHONY: hold-loss hold-loss-sessions $(HOLD_LOSS_SESSIONS)

define hold_loss_signoff
hold-loss-final-$(1)-$(2):
	$$(call hold_loss_run,final_$(1)_$(2),$$(call hold_loss_dump,$$(HOLD_LOSS_FINAL_ODB),$(2),$$(HOLD_LOSS_$(3)_SDC),spef,$$(HOLD_LOSS_SPEF_$(4)),final_$(1)_$(2)))
endef
$(foreach mode,func shift,$(foreach corner,$(HOLD_LOSS_CORNERS),$(eval $(call hold_loss_signoff,$(mode),$(corner),$(call hold_loss_upper,$(mode)),$(call hold_loss_upper,$(corner))))))

define hold_loss_stage
hold-loss-$(1)-$(2):
	$$(call hold_loss_run,$(1)_$(2),$$(call hold_loss_dump,$$(HOLD_LOSS_$(3)_ODB),$(2),$$(HOLD_LOSS_STAGE_SDC),$(4),,$(1)_$(2)))
endef
$(foreach corner,$(HOLD_LOSS_CORNERS),$(eval $(call hold_loss_stage,cts,$(corner),CTS,placement)))
$(foreach corner,$(HOLD_LOSS_CORNERS),$(eval $(call hold_loss_stage,grt,$(corner),GRT,global_routing)))

hold-loss-cone:
	$(call hold_loss_run,cone,HOLD_LOSS_MODE=cone HOLD_LOSS_ODB=$(HOLD_LOSS_FINAL_ODB) \
	  HOLD_LOSS_BASES="cts $(HOLD_LOSS_CTS_ODB) grt $(HOLD_LOSS_GRT_ODB)" HOLD_LOSS_OUT=$(HOLD_LOSS_DIR))

hold-loss-sessions: $(HOLD_LOSS_SESSIONS)

hold-loss:
	@for file in $(HOLD_LOSS_INPUTS); do \
	  test -f "$$file" || { echo "hold-loss: $$file not found; run the flow and sign-off, or set the HOLD_LOSS_ variables"; exit 1; }; \
	done
	@test -n "$(HOLD_LOSS_MARGIN)" || { echo "hold-loss: no HOLD_SLACK_MARGIN in flow/config_cts.mk; set HOLD_LOSS_MARGIN"; exit 1; }
	@mkdir -p $(HOLD_LOSS_DIR)/logs $(dir $(HOLD_LOSS_REPORT))
	@rm -f $(HOLD_LOSS_DIR)/*.tsv $(HOLD_LOSS_DIR)/cone_*.txt $(HOLD_LOSS_DIR)/changes_*
	@start=$$(date +%s); \
	  $(MAKE) --no-print-directory -j $(HOLD_LOSS_JOBS) hold-loss-sessions || exit 1; \
	  echo "hold-loss: sessions $$(( $$(date +%s) - start )) s"
	python3 $(PME_ROOT)/scripts/hold_loss.py --dir $(HOLD_LOSS_DIR) --margin $(HOLD_LOSS_MARGIN) \
	  --band $(HOLD_LOSS_BAND) --corners $(HOLD_LOSS_CORNERS) \
	  --spef $(foreach corner,$(HOLD_LOSS_CORNERS),$(corner)=$(HOLD_LOSS_SPEF_$(call hold_loss_upper,$(corner)))) \
	  --final-odb $(HOLD_LOSS_FINAL_ODB) --report $(HOLD_LOSS_REPORT)
