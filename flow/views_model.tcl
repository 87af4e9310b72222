# ============================================================================
# views_model.tcl  Liberty timing model of one mode and corner
# ============================================================================

# Each corner has a session of its own, because with both loaded the FF model
# takes the SS clock-to-output delays.
set mode   $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set views  $::env(VIEWS_DIR)

source $::env(PME_ROOT)/flow/views_libraries.tcl
foreach file [dict get $corner_libraries $corner] {
  read_liberty $file
}
set name singaraja_pme_${mode}_$corner

read_db $::env(VIEWS_ODB)
read_spef $views/singaraja_pme.spef

# Input drivers
# The chip times its own driver into each pin, so the model must start at the
# pin. The BUFx4 that common.sdc puts on every input would add its delay to the
# clock tree and to every arc. OpenSTA cannot remove a driving cell, and a
# later set_input_transition does not override one, so set_driving_cell does
# nothing while the constraints are read and the inputs switch with ideal
# edges.
proc set_driving_cell {args} {}

# Output loads
# write_timing_model adds its table's load to the load that the constraints
# set, so with the 10 fF of func.sdc every clock-to-output value came out
# 25 ps slow at SS. The tables must start from the block's own wire.
proc set_load {args} {}

set clock_tree_built 1
read_sdc $::env(PME_ROOT)/constraints/$mode.sdc

file mkdir $views/abstract
write_timing_model -library_name $name -cell_name singaraja_pme $views/abstract/${name}_raw.lib
