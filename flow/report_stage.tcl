# ============================================================================
# report_stage.tcl  Cells, clock latency and timing of one flow stage
# ============================================================================

# PME_STAGE names the stage's database and SDC in the results folder
# (3_place, 4_cts, 5_1_grt, 6_final).
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(PME_STAGE)
load_design $stage.odb $stage.sdc

if {$stage eq "3_place"} {
  estimate_parasitics -placement
} elseif {$stage eq "4_cts"} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} elseif {$stage eq "6_final"} {
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} else {
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cells and threshold voltages
# ----------------------------------------------------------------------------

# Spare cells (named spare_) are counted apart, because they are no part of
# the function until an ECO connects them.
set counts [dict create L 0 R 0 SL 0]
set cells  0
set area   0.0
set hold_buffers 0
set spare_cells  0
set spare_area   0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  if {[string match "spare_*" [$inst getName]]} {
    incr spare_cells
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
  if {[string match "hold*" [$inst getName]]} {
    incr hold_buffers
  }
}
puts [format "Cells: %d standard cells, %.1f um2, %d hold buffers, spare cells left out" $cells $area $hold_buffers]
puts [format "Cells: %d spare cells without their tie cells, %.1f um2, so %d standard cells and %.1f um2 with them" \
        $spare_cells $spare_area [expr {$cells + $spare_cells}] [expr {$area + $spare_area}]]
foreach vt {L R SL} {
  puts [format "Cells: %-2s %6d cells (%.1f%%)" $vt [dict get $counts $vt] \
          [expr {100.0 * [dict get $counts $vt] / $cells}]]
}

# ----------------------------------------------------------------------------
# Clock latency at the registers
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
foreach corner {slow fast} {
  foreach clock {clk axi_clk} {
    puts [format "Latency: %-5s %-7s mean %.1f ps" $corner $clock [mean_clock_arrival $clock $corner]]
  }
  report_clock_latency -scenes $corner
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
report_checks -path_delay max -scenes slow -fields {fanout cap slew}
report_checks -path_delay min -scenes fast -fields {fanout cap slew}
