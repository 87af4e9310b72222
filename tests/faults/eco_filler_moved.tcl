# ============================================================================
# eco_filler_moved.tcl  Fault: one filler cell moved after the ECO
# ============================================================================

# Edits FAULT_ODB (default the ECO's final database) in place.

set odb_file build/flow/results/asap7/singaraja_pme/eco/6_final.odb
if {[info exists env(FAULT_ODB)]} {
  set odb_file $env(FAULT_ODB)
}
read_db $odb_file
set block [ord::get_db_block]

# The first filler of the block, one site to the right
set filler ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    set filler $inst
    break
  }
}
if {$filler eq ""} {
  puts "no filler cell in $odb_file"
  exit 1
}
set site [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$filler getLocation] x y
$filler setLocation [expr {$x + $site}] $y
puts "moved filler [$filler getName] by one site"

write_db $odb_file
