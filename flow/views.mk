# ============================================================================
# views.mk  Hand-off views of the finished block
# ============================================================================

VIEWS_ODB        ?= $(FLOW_DIR)/final.odb
VIEWS_PARASITICS ?= extract
VIEWS_DIR        := $(abspath $(BUILD))/views
VIEWS_MODES      := func shift
VIEWS_CORNERS    := ss ff

VIEWS_ENV = VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_DIR=$(VIEWS_DIR) \
            VIEWS_PARASITICS=$(VIEWS_PARASITICS) PME_ROOT=$(PME_ROOT) \
            PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

# One openroad session per step, logged in views/logs. A failing step shows
# the end of its log and stops the target.
views_log  = $(VIEWS_DIR)/logs/$(1)$(if $(2),_$(2))$(if $(3),_$(3)).log
views_step = @start=$$(date +%s); \
             $(VIEWS_ENV) VIEWS_MODE=$(2) VIEWS_CORNER=$(3) \
               $(OPENROAD) $(PME_ROOT)/flow/views_$(1).tcl \
               > $(call views_log,$(1),$(2),$(3)) 2>&1 \
             || { tail -n 20 $(call views_log,$(1),$(2),$(3)); exit 1; }; \
             echo "views: $(1) $(2) $(3) $$(( $$(date +%s) - start )) s"

# Views that chip integration takes from the repository (views/), each
# marked as generated
VIEWS_COMMITTED = singaraja_pme.lef singaraja_pme.pins \
                  $(foreach mode,$(VIEWS_MODES),singaraja_pme_$(mode).sdc \
                    $(foreach corner,$(VIEWS_CORNERS),singaraja_pme_$(mode)_$(corner).lib \
                      singaraja_pme_$(mode)_$(corner)_min.lib singaraja_pme_$(mode)_$(corner)_budget.sdc))
VIEWS_MARK = Written by make views from the routed block. Do not edit.

.PHONY: views views-lef-check abstract-trial

define views_newline


endef

# The database is no prerequisite, so that asking for the views never starts
# the flow.
views:
	@test -f "$(VIEWS_ODB)" || { echo "views: $(VIEWS_ODB) not found, finish the block first"; exit 1; }
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/logs
	$(call views_step,lef)
	$(call views_step,netlist)
	$(call views_step,pins)
	$(call views_step,spef)
	$(foreach mode,$(VIEWS_MODES),$(call views_step,sdc,$(mode))$(views_newline))
	$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(call views_step,budget,$(mode),$(corner))$(views_newline)$(call views_step,model,$(mode),$(corner))$(views_newline)))
	@cd $(VIEWS_DIR) && for file in $(VIEWS_COMMITTED); do \
	  case $$file in \
	    *.lib) sed -i '1i /* $(VIEWS_MARK) */' $$file ;; \
	    *)     sed -i '1i # $(VIEWS_MARK)' $$file ;; \
	  esac; \
	done
	$(call views_step,lef_check)
	$(call views_step,check)

views-lef-check:
	@test -f "$(VIEWS_ODB)" || { echo "views-lef-check: $(VIEWS_ODB) not found, finish the block first"; exit 1; }
	@mkdir -p $(VIEWS_DIR)/logs
	$(call views_step,lef_check)

# The block's LEF and models read into an otherwise empty top, as the chip
# reads them, with pin access and the boundary timed at every mode and corner
# Every mode and corner runs even when another fails.
VIEWS_TRIALS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),abstract-trial-$(mode)-$(corner)))
.PHONY: $(VIEWS_TRIALS)

abstract-trial:
	@test -f "$(VIEWS_DIR)/singaraja_pme.lef" || { echo "abstract-trial: no views in $(VIEWS_DIR), run make views first"; exit 1; }
	$(MAKE) -k --no-print-directory $(VIEWS_TRIALS)

$(VIEWS_TRIALS): abstract-trial-%:
	$(call views_step,trial,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)))
