# ============================================================================
# floorplan_post.tcl  Scan flop replacement after the floorplan
# ============================================================================

source [file join $::env(PME_ROOT) flow scan.tcl]

scan_replace_flops
