# ============================================================================
# open_spare_input.tcl  Fault: one spare input taken off its tie net
# ============================================================================

# Edits FAULT_ODB (default build/flow/final.odb) in place.

set odb_file build/flow/final.odb
if {[info exists env(FAULT_ODB)]} {
  set odb_file $env(FAULT_ODB)
}
read_db $odb_file
set block [ord::get_db_block]

# First logic spare by name, and its first input by pin name
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_[a-z]+_[0-9]+_[0-9]+$} [$inst getName]] && ![[$inst getMaster] isSequential]} {
    lappend spares [list [$inst getName] $inst]
  }
}
if {[llength $spares] == 0} {
  puts "no logic spare cell to open"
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
set net [$iterm getNet]

# The database refuses to edit a dont_touch cell or net, so the marks are
# lifted for the edit and set again, leaving the open input as the only fault.
$inst setDoNotTouch 0
$net setDoNotTouch 0
$iterm disconnect
$inst setDoNotTouch 1
$net setDoNotTouch 1
puts "disconnected [$inst getName]/$pin ([[$inst getMaster] getName]) from [$net getName]"

write_db $odb_file
