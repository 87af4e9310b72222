# ============================================================================
# global_place_post.tcl  Scan stitching and checks after global placement
# ============================================================================

source [file join $::env(PME_ROOT) flow ports.tcl]
port_release

source [file join $::env(PME_ROOT) flow scan.tcl]

scan_stitch_chains [file join $::env(REPORTS_DIR) scan_chains.txt]

source [file join $::env(PME_ROOT) flow checks.tcl]

source [file join $::env(PME_ROOT) flow spares.tcl]

spare_create_groups [file join $::env(REPORTS_DIR) spares.txt]
