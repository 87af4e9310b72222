# ============================================================================
# views_sdc.tcl  Constraints of one mode as read on the block
# ============================================================================

source $::env(PME_ROOT)/flow/views_libraries.tcl

define_corners ss ff
foreach corner {ss ff} {
  foreach file [dict get $corner_libraries $corner] {
    read_liberty -corner $corner $file
  }
}

read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_DIR)/singaraja_pme.spef

# func.sdc counts the port budgets from a register near the mean clock
# arrival, which it picks from the built tree at both corners. The file written
# holds that pin and plain numbers, and needs neither the sign-off helpers nor
# the project's other constraint files.
set clock_tree_built 1
read_sdc $::env(PME_ROOT)/constraints/$::env(VIEWS_MODE).sdc

write_sdc -no_timestamp -digits 3 $::env(VIEWS_DIR)/singaraja_pme_$::env(VIEWS_MODE).sdc
