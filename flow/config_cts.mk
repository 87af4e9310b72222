# ============================================================================
# config_cts.mk  OpenROAD-flow-scripts settings of the clock tree stage
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(PME_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL           = $(PME_ROOT)/flow/cts_post.tcl
# The hold margin covers what an endpoint repaired to it lost by sign-off in
# the release 1.1 build: at most 5.0 ps from the clock tree stage, and 5.7 ps
# at the 99th percentile from global routing, whose repair uses it too.
export HOLD_SLACK_MARGIN      = 6
export SETUP_SLACK_MARGIN     = 0
