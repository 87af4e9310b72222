# ============================================================================
# report_place.tcl  Cell, area, threshold and timing summary after placement
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cells and threshold voltages
# ----------------------------------------------------------------------------

set counts [dict create L 0 R 0 SL 0]
set areas  [dict create L 0.0 R 0.0 SL 0.0]
set cells  0
set area   0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
    dict set areas $vt [expr {[dict get $areas $vt] + $cell_area}]
  }
}

puts [format "Cells: %d standard cells, %.1f um2" $cells $area]
foreach vt {L R SL} {
  puts [format "Cells: %-2s %6d cells (%.1f%%), %8.1f um2 (%.1f%% of area)" $vt \
          [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $cells}] \
          [dict get $areas $vt] [expr {100.0 * [dict get $areas $vt] / $area}]]
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

foreach corner {slow fast} {
  puts "Timing: corner $corner"
  report_checks -path_delay max -scenes $corner -group_path_count 1 -format end
  report_checks -path_delay min -scenes $corner -group_path_count 1 -format end
}
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay max -scenes slow -group_path_count 10 -format short
report_checks -path_delay max -scenes slow -fields {fanout cap slew}
