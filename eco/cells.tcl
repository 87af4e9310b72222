# ============================================================================
# cells.tcl  Cells of the changed block against release 1.3
# ============================================================================

# Every cell of the start database must be in the changed one with its
# master, place and orientation, and nothing else may be there. Spares
# renamed by the change are matched through the ECO's list.

proc fail {message} {
  puts "eco-cells: FAIL $message"
  exit 1
}

foreach variable {ECO_CELLS_START ECO_CELLS_FINAL ECO_CELLS_USED} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    fail "$variable is not set or cannot be read"
  }
}

proc load {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL"} {
    fail "$path holds no design"
  }
  return [$chip getBlock]
}

# ----------------------------------------------------------------------------
# Renamed spares
# ----------------------------------------------------------------------------

set renamed [dict create]
set listed 0
set used 0
set handle [open $::env(ECO_CELLS_USED)]
while {[gets $handle line] >= 0} {
  if {[regexp {^spare\s+master\s+group\s+instance} $line]} {
    continue
  }
  if {[regexp {^used\s+([0-9]+)$} $line -> used]} {
    continue
  }
  if {![regexp {^(spare_\S+)\s+(\S+)\s+(spare_\S+)\s+(\S+)\s+[0-9.]+\s} $line -> spare master group instance]} {
    fail "unparsed line in $::env(ECO_CELLS_USED): $line"
  }
  incr listed
  if {$instance ne $spare} {
    dict set renamed $instance $spare
  }
}
close $handle
if {$listed == 0 || $listed != $used} {
  fail "$::env(ECO_CELLS_USED) lists $listed spares against a count of '$used'"
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

set start [load $::env(ECO_CELLS_START)]
set final [load $::env(ECO_CELLS_FINAL)]

set before [dict create]
foreach inst [$start getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set added   {}
set resized {}
set moved   {}
set seen    [dict create]
foreach inst [$final getInsts] {
  set name [$inst getName]
  set start_name [expr {[dict exists $renamed $name] ? [dict get $renamed $name] : $name}]
  if {![dict exists $before $start_name]} {
    lappend added $name
    continue
  }
  dict set seen $start_name 1
  lassign [dict get $before $start_name] master location orient
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized "$name ($master to [[$inst getMaster] getName])"
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    lappend moved $name
  }
}
set removed {}
dict for {name _} $before {
  if {![dict exists $seen $name]} {
    lappend removed $name
  }
}

puts [format "eco-cells: %d cells in release 1.3, %d after the change, %d renamed spares" \
        [dict size $before] [llength [$final getInsts]] [dict size $renamed]]
puts [format "eco-cells: added %d, removed %d, resized %d, moved %d" \
        [llength $added] [llength $removed] [llength $resized] [llength $moved]]
foreach {label names} [list added $added removed $removed resized $resized moved $moved] {
  if {[llength $names] > 0} {
    fail "$label: [lrange $names 0 9][expr {[llength $names] > 10 ? " and [expr {[llength $names] - 10}] more" : ""}]"
  }
}
puts "eco-cells: PASS"
