# ============================================================================
# retie_used_spare.tcl  Fault: a used spare input back on its tie net
# ============================================================================

# Edits FAULT_ODB (default the ECO's 6_final.odb) in place. The spare is
# taken from the ECO's list, FAULT_SPARES_USED by default its spares_used.txt.

set odb_file build/flow/results/asap7/singaraja_pme/eco/6_final.odb
if {[info exists env(FAULT_ODB)]} {
  set odb_file $env(FAULT_ODB)
}
set used_file build/flow/reports/asap7/singaraja_pme/eco/spares_used.txt
if {[info exists env(FAULT_SPARES_USED)]} {
  set used_file $env(FAULT_SPARES_USED)
}

# Listed logic spares under their instance names
set listed {}
set handle [open $used_file r]
while {[gets $handle line] >= 0} {
  if {[regexp {^(spare_[a-z]+_[0-9]+)_[0-9]+\s+\S+\s+\S+\s+(\S+)\s} $line -> group instance]} {
    lappend listed [list $instance $group]
  }
}
close $handle

read_db $odb_file
set block [ord::get_db_block]

set spares {}
foreach entry $listed {
  set inst [$block findInst [lindex $entry 0]]
  if {$inst ne "NULL" && ![[$inst getMaster] isSequential]} {
    lappend spares $entry
  }
}
if {[llength $spares] == 0} {
  puts "$used_file lists no logic spare in the database"
  exit 1
}
lassign [lindex [lsort -index 0 $spares] 0] name group
set inst [$block findInst $name]

set inputs {}
foreach iterm [$inst getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
    lappend inputs [list [[$iterm getMTerm] getName] $iterm]
  }
}
if {[llength $inputs] == 0} {
  puts "$name has no connected input"
  exit 1
}
lassign [lindex [lsort -index 0 $inputs] 0] pin iterm
set net [$iterm getNet]
set tie_net [$block findNet ${group}_tie_low]
if {$tie_net eq "NULL"} {
  puts "no tie net ${group}_tie_low"
  exit 1
}

# The database refuses to edit a dont_touch cell or net, so the marks are
# lifted for the edit and set again.
$inst setDoNotTouch 0
$tie_net setDoNotTouch 0
$iterm disconnect
$iterm connect $tie_net
$inst setDoNotTouch 1
$tie_net setDoNotTouch 1
puts "moved $name/$pin ([[$inst getMaster] getName]) from [$net getName] back to [$tie_net getName]"

write_db $odb_file
