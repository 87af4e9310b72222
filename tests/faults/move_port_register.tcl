# ============================================================================
# move_port_register.tcl  Fault: one grid-out port register far from its pin
# ============================================================================

# Edits FAULT_ODB (default build/flow/final.odb) in place.

set odb_file build/flow/final.odb
if {[info exists env(FAULT_ODB)]} {
  set odb_file $env(FAULT_ODB)
}
read_db $odb_file
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set port_name {grid_out_data[34]}
set bterm [$block findBTerm $port_name]
if {$bterm eq "NULL"} {
  puts "no port $port_name"
  exit 1
}

# The port register: the pin's driver behind buffers and inverters
set net [$bterm getNet]
set register ""
for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    break
  }
  set cell   [$driver getInst]
  set master [$cell getMaster]
  if {[$master isSequential]} {
    set register $cell
    break
  }
  if {![string match "BUF*" [$master getName]] && ![string match "INV*" [$master getName]] &&
      ![regexp {^hold[0-9]+$} [$cell getName]]} {
    break
  }
  set net "NULL"
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
    }
  }
}
if {$register eq ""} {
  puts "no port register found behind $port_name"
  exit 1
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
lassign [centre [$bterm getBBox]] pin_x pin_y
lassign [centre [$register getBBox]] old_x old_y

# The grid-out pins are on the south edge. The register goes to the core's
# vertical middle, about 43 um up, and along the strip towards the core's
# centre for the rest of 60 um, onto a row and a site.
set core    [$block getCoreArea]
set middle  [expr {([$core yMin] + [$core yMax]) / 2}]
set along   [expr {max(0, 60 * $units - abs($middle - $pin_y))}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set target_x [expr {$pin_x < $centre_x ? $pin_x + $along : $pin_x - $along}]

set row ""
foreach candidate [$block getRows] {
  set box [$candidate getBBox]
  if {$row eq "" || abs([$box yMin] - $middle) < abs([[$row getBBox] yMin] - $middle)} {
    set row $candidate
  }
}
set site  [[$row getSite] getWidth]
set box   [$row getBBox]
set width [[$register getMaster] getWidth]
set x [expr {[$box xMin] + (($target_x - $width / 2 - [$box xMin]) / $site) * $site}]
$register setOrient [$row getOrient]
$register setLocation $x [$box yMin]

lassign [centre [$register getBBox]] new_x new_y
set before [expr {(abs($old_x - $pin_x) + abs($old_y - $pin_y)) / double($units)}]
set after  [expr {(abs($new_x - $pin_x) + abs($new_y - $pin_y)) / double($units)}]
puts [format "moved %s, the port register of %s, from (%.2f, %.2f) to (%.2f, %.2f) um: %.1f um from its pin, was %.1f um" \
        [$register getName] $port_name [expr {$old_x / double($units)}] [expr {$old_y / double($units)}] \
        [expr {$new_x / double($units)}] [expr {$new_y / double($units)}] $after $before]

write_db $odb_file
