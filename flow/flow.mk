# ============================================================================
# flow.mk  Flow stages from synthesis to GDS
# ============================================================================

PME_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD     ?= build
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4

FLOW_DIR  := $(abspath $(BUILD))/flow
RESULTS   := $(FLOW_DIR)/results/asap7/singaraja_pme/base

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan equivalent.
DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(PME_ROOT)/flow/config.mk \
         WORK_HOME=$(FLOW_DIR) \
         NUM_CORES=$(NUM_CORES) \
         DONT_USE_CELLS="$(DONT_USE)"

OPENROAD = openroad -no_splash -exit -threads $(NUM_CORES)

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

SYNTH_INPUTS     := $(wildcard $(PME_ROOT)/rtl/*.sv) \
                    $(PME_ROOT)/constraints/common.sdc \
                    $(PME_ROOT)/constraints/func.sdc \
                    $(PME_ROOT)/constraints/flow.sdc \
                    $(PME_ROOT)/flow/synth.tcl
FLOORPLAN_INPUTS := $(PME_ROOT)/flow/config.mk \
                    $(PME_ROOT)/flow/outline.tcl \
                    $(PME_ROOT)/flow/floorplan.tcl \
                    $(PME_ROOT)/flow/floorplan_post.tcl \
                    $(PME_ROOT)/flow/scan.tcl \
                    $(PME_ROOT)/flow/pdn.tcl \
                    $(PME_ROOT)/flow/parasitics.tcl
PLACE_INPUTS     := $(PME_ROOT)/flow/global_place_pre.tcl \
                    $(PME_ROOT)/flow/ports.tcl \
                    $(PME_ROOT)/flow/slices.tcl \
                    $(PME_ROOT)/flow/synchronizers.tcl \
                    $(PME_ROOT)/flow/global_place_post.tcl \
                    $(PME_ROOT)/flow/checks.tcl \
                    $(PME_ROOT)/flow/spares.tcl \
                    $(PME_ROOT)/flow/detail_place_post.tcl
CTS_INPUTS       := $(PME_ROOT)/flow/config_cts.mk \
                    $(PME_ROOT)/flow/scan.tcl \
                    $(PME_ROOT)/flow/scan_tree.tcl \
                    $(PME_ROOT)/flow/cts_pre.tcl \
                    $(PME_ROOT)/flow/cts_post.tcl
ROUTE_INPUTS     := $(PME_ROOT)/flow/config_route.mk
ECO_INPUTS       := $(PME_ROOT)/flow/eco.tcl
ECO_LOCAL_INPUTS := $(PME_ROOT)/flow/eco_local.tcl

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: synth floorplan place cts grt route eco eco-local finish gds check report report-stage images clean FORCE

synth:     $(FLOW_DIR)/synth.odb
floorplan: $(FLOW_DIR)/floorplan.odb
place:     $(FLOW_DIR)/placed.odb
cts:       $(FLOW_DIR)/cts.odb
grt:       $(FLOW_DIR)/grt.odb
route:     $(FLOW_DIR)/routed.odb
eco:       $(FLOW_DIR)/eco.odb
eco-local: $(FLOW_DIR)/eco_local.odb
finish:    $(FLOW_DIR)/final.odb
gds:       $(FLOW_DIR)/final.gds

# Stage stamps
# A stamp holds the hash of its stage's inputs and is rewritten only when the
# hash changes, so a new checkout with fresh file dates rebuilds nothing. The
# stages then call the flow's do- targets, which skip its own date checks.
define stage_stamp
$(FLOW_DIR)/$(1).inputs: FORCE
	@mkdir -p $(FLOW_DIR)
	@cat $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stage_stamp,synth,$(SYNTH_INPUTS)))
$(eval $(call stage_stamp,floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call stage_stamp,place,$(PLACE_INPUTS)))
$(eval $(call stage_stamp,cts,$(CTS_INPUTS)))
$(eval $(call stage_stamp,route,$(ROUTE_INPUTS)))
$(eval $(call stage_stamp,eco,$(ECO_INPUTS)))
$(eval $(call stage_stamp,eco_local,$(ECO_LOCAL_INPUTS)))

$(FLOW_DIR)/synth.odb: $(FLOW_DIR)/synth.inputs
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(RESULTS)/1_synth.odb $@

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/synth.odb $(FLOW_DIR)/floorplan.inputs
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	cp $(RESULTS)/2_floorplan.odb $@

$(FLOW_DIR)/placed.odb: $(FLOW_DIR)/floorplan.odb $(FLOW_DIR)/place.inputs
	$(ORFS) clean_place
	$(ORFS) do-place
	cp $(RESULTS)/3_place.sdc $(FLOW_DIR)/placed.sdc
	cp $(RESULTS)/3_place.odb $@

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/placed.odb $(FLOW_DIR)/cts.inputs
	$(ORFS) clean_cts
	$(ORFS) do-cts
	cp $(RESULTS)/4_cts.odb $@

$(FLOW_DIR)/grt.odb: $(FLOW_DIR)/cts.odb $(FLOW_DIR)/route.inputs
	$(ORFS) clean_route
	$(ORFS) do-grt
	cp $(RESULTS)/5_1_grt.odb $@

$(FLOW_DIR)/routed.odb: $(FLOW_DIR)/grt.odb
	rm -f $(RESULTS)/5_2_route.odb $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $@

# The repair starts from the saved detailed route each time and leaves its
# result where the flow's finishing stage reads the routed database.
$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/routed.odb $(FLOW_DIR)/eco.inputs
	cp $(FLOW_DIR)/routed.odb $(RESULTS)/5_route.odb
	cp $(RESULTS)/5_1_grt.sdc $(RESULTS)/5_route.sdc
	$(ORFS) run RUN_SCRIPT=$(PME_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb
	cp $(RESULTS)/5_4_eco.sdc $(RESULTS)/5_route.sdc
	cp $(RESULTS)/5_4_eco.odb $@

# Up to ECO_LOCAL_ROUNDS rounds of the second repair, each on the last one's
# database, constraints and parasitics, until a round leaves no violation.
# The last round's result goes where the finishing stage reads it.
ECO_LOCAL_ROUNDS ?= 3
$(FLOW_DIR)/eco_local.odb: $(FLOW_DIR)/eco.odb $(FLOW_DIR)/eco_local.inputs
	cp $(FLOW_DIR)/eco.odb $(RESULTS)/5_4_eco.odb
	set -e; in=5_4_eco; \
	for round in $$(seq 1 $(ECO_LOCAL_ROUNDS)); do \
	  out=5_4_eco_local$$round; rm -f $(RESULTS)/$$out.*; \
	  PME_ECO_IN=$$in PME_ECO_OUT=$$out $(ORFS) run \
	    RUN_SCRIPT=$(PME_ROOT)/flow/eco_local.tcl RUN_LOG_NAME_STEM=$$out; \
	  test -f $(RESULTS)/$$out.status; \
	  in=$$out; \
	  if grep -q 'total 0$$' $(RESULTS)/$$out.status; then break; fi; \
	done; \
	cp $(RESULTS)/$$in.odb $(RESULTS)/5_route.odb; \
	cp $(RESULTS)/$$in.sdc $(RESULTS)/5_route.sdc; \
	cp $(RESULTS)/$$in.odb $@

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/eco_local.odb
	$(ORFS) clean_finish
	$(ORFS) do-finish
	cp $(RESULTS)/6_final.odb $@

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb
	$(ORFS) do-gds
	cp $(RESULTS)/6_final.gds $@

check: $(FLOW_DIR)/placed.odb
	$(OPENROAD) -db $(FLOW_DIR)/placed.odb $(PME_ROOT)/scripts/check_floorplan.tcl

report: $(FLOW_DIR)/placed.odb
	$(MAKE) --no-print-directory report-stage STAGE=3_place

# Summary of any stage in the results folder, without a make prerequisite
report-stage:
	PME_STAGE=$(STAGE) $(ORFS) run RUN_SCRIPT=$(PME_ROOT)/flow/report_stage.tcl \
	  RUN_LOG_NAME_STEM=report_$(STAGE)

# Pictures of any stage, placed by default, without a make prerequisite
IMAGES_ODB ?= $(FLOW_DIR)/placed.odb
images:
	@test -f $(IMAGES_ODB) || { echo "images: $(IMAGES_ODB) not found"; exit 1; }
	PME_IMAGE_DIR=$(FLOW_DIR)/images QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit -gui -db $(IMAGES_ODB) $(PME_ROOT)/flow/images.tcl

clean:
	rm -rf $(FLOW_DIR)
