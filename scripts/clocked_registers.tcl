# ============================================================================
# clocked_registers.tcl  Scan flops without a clock in one mode
# ============================================================================

# Run as: openroad -exit scripts/clocked_registers.tcl with CLOCKED_ODB,
# CLOCKED_MODE and CLOCKED_REPORT set

set project_root [file dirname [file dirname [file normalize [info script]]]]
set mode   $::env(CLOCKED_MODE)
set report $::env(CLOCKED_REPORT)

source [file join $project_root flow views_libraries.tcl]
foreach file [dict get $corner_libraries ss] {
  read_liberty $file
}
read_db $::env(CLOCKED_ODB)

set clock_tree_built 1
read_sdc [file join $project_root constraints $mode.sdc]

# A flop counts as clocked when its scan input has a setup or a hold check,
# because every scan input is driven by a chain neighbour or a scan port.
set flops    0
set spares   0
set unclocked {}
foreach cell [get_cells * -filter "ref_name =~ SDFH*"] {
  set name [get_name $cell]
  if {[string match "spare_*" $name]} {
    incr spares
    continue
  }
  incr flops
  set scan_input [get_pins -of_objects $cell -filter "lib_pin_name == SI"]
  if {[llength $scan_input] != 1} {
    puts "FAIL  $name has no scan input"
    exit 1
  }
  if {[get_property $scan_input slack_max] eq "INF" && [get_property $scan_input slack_min] eq "INF"} {
    lappend unclocked $name
  }
}
if {$flops == 0} {
  puts "FAIL  no scan flops in the database"
  exit 1
}

set output [open $report w]
puts $output "# $mode: scan flops without a setup or hold check on SI"
foreach name [lsort $unclocked] {
  puts $output $name
}
close $output

set summary "$mode: $flops scan flops, [llength $unclocked] without a clock, $spares spare flops left out"
if {[llength $unclocked] > 0} {
  puts "FAIL  $summary (first [lindex [lsort $unclocked] 0], list in $report)"
  exit 1
}
puts "PASS  $summary"
exit 0
