# ============================================================================
# unlisted_spare_input.tcl  Fault: a spare used without its list entry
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

# Listed spares and the instances that they became
set used {}
set instances {}
set handle [open $used_file r]
while {[gets $handle line] >= 0} {
  if {[regexp {^(spare_[a-z]+_[0-9]+_[0-9]+)\s+\S+\s+\S+\s+(\S+)\s} $line -> spare instance]} {
    lappend used $spare
    lappend instances $instance
  }
}
close $handle
if {[llength $used] == 0} {
  puts "$used_file lists no used spare"
  exit 1
}

read_db $odb_file
set block [ord::get_db_block]

# First unlisted logic spare by name
set spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_[a-z]+_[0-9]+_[0-9]+$} $name] && $name ni $used &&
      ![[$inst getMaster] isSequential]} {
    lappend spares [list $name $inst]
  }
}
if {[llength $spares] == 0} {
  puts "no unlisted logic spare cell"
  exit 1
}
set inst [lindex [lsort -index 0 $spares] 0 1]

set inputs {}
foreach iterm [$inst getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
    lappend inputs [list [[$iterm getMTerm] getName] $iterm]
  }
}
if {[llength $inputs] == 0} {
  puts "[$inst getName] has no connected input"
  exit 1
}
lassign [lindex [lsort -index 0 $inputs] 0] pin iterm
set tie_net [$iterm getNet]

# Function net of the first listed spare's first input
set source [$block findInst [lindex [lsort $instances] 0]]
set target "NULL"
foreach input [lsort -index 0 [lmap other [$source getITerms] {list [[$other getMTerm] getName] $other}]] {
  set other [lindex $input 1]
  if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
    set target [$other getNet]
    break
  }
}
if {$target eq "NULL"} {
  puts "[$source getName] has no connected input"
  exit 1
}

# The database refuses to edit a dont_touch cell or net, so the marks are
# lifted for the edit and set again, leaving the new connection as the only
# fault.
$inst setDoNotTouch 0
$tie_net setDoNotTouch 0
$iterm disconnect
$iterm connect $target
$inst setDoNotTouch 1
$tie_net setDoNotTouch 1
puts "moved [$inst getName]/$pin ([[$inst getMaster] getName]) from [$tie_net getName] to [$target getName]"

write_db $odb_file
