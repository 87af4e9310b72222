# ============================================================================
# global_place_pre.tcl  Placement fences and port registers
# ============================================================================

source [file join $::env(PME_ROOT) flow ports.tcl]
source [file join $::env(PME_ROOT) flow slices.tcl]
source [file join $::env(PME_ROOT) flow synchronizers.tcl]

port_place_registers [file join $::env(REPORTS_DIR) port_registers.txt]
