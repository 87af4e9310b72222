# ============================================================================
# remove_spare_group.tcl  Fault: every cell of one spare group deleted
# ============================================================================

# Edits FAULT_ODB (default build/flow/final.odb) in place. The group's tie
# net stays, as an ECO that deletes cells leaves it. The database refuses to
# destroy a dont_touch cell or to disconnect a dont_touch net, so the marks
# are lifted for the edit and the net's is set again.

set odb_file build/flow/final.odb
if {[info exists env(FAULT_ODB)]} {
  set odb_file $env(FAULT_ODB)
}
read_db $odb_file
set block [ord::get_db_block]

# First group by name
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[a-z]+_[0-9]+)_([0-9]+|tie)$} [$inst getName] -> group]} {
    lappend groups $group
  }
}
if {[llength $groups] == 0} {
  puts "no spare group to remove"
  exit 1
}
set group [lindex [lsort $groups] 0]

set tie_net [$block findNet ${group}_tie_low]
if {$tie_net ne "NULL"} {
  $tie_net setDoNotTouch 0
}

set cells {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[a-z]+_[0-9]+)_([0-9]+|tie)$} [$inst getName] -> owner] && $owner eq $group} {
    lappend cells $inst
  }
}
foreach inst $cells {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
if {$tie_net ne "NULL"} {
  $tie_net setDoNotTouch 1
}
puts "[llength $cells] cells of $group removed"

write_db $odb_file
