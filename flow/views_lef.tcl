# ============================================================================
# views_lef.tcl  Abstract LEF of the block
# ============================================================================

read_db $::env(VIEWS_ODB)

set block [ord::get_db_block]
set path  $::env(VIEWS_DIR)/singaraja_pme.lef

# Every layer that carries a shape is obstructed over the whole block.
write_abstract_lef -bloat_occupied_layers $path

# ----------------------------------------------------------------------------
# Obstructions over the die
# ----------------------------------------------------------------------------

# write_abstract_lef draws each obstruction over the bounding box of the
# block's shapes, which stops at the core's east edge (340.2 um) because no
# pin sits on the east side, and it leaves out every cut layer. The OBS is
# written again as the die on each layer it names and on each cut layer
# between two of its metals.
set stream [open $path]
set text   [read $stream]
close $stream

if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text span]} {
  error "singaraja_pme.lef: write_abstract_lef wrote no OBS section"
}
set written {}
foreach {line name} [regexp -all -inline {LAYER (\S+) ;} [string range $text {*}$span]] {
  lappend written $name
}

set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set rect  [format "%.11g %.11g %.11g %.11g" \
             [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] \
             [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]

set obstruction "\n  OBS\n"
foreach layer [[[ord::get_db] getTech] getLayers] {
  set name [$layer getName]
  if {[$layer getType] eq "CUT"} {
    set below [$layer getLowerLayer]
    set above [$layer getUpperLayer]
    if {$below eq "NULL" || $above eq "NULL" ||
        [$below getName] ni $written || [$above getName] ni $written} {
      continue
    }
  } elseif {$name ni $written} {
    continue
  }
  append obstruction "    LAYER $name ;\n     RECT  $rect ;\n"
}
append obstruction "  END\n"

set stream [open $path w]
puts -nonewline $stream [string replace $text {*}$span $obstruction]
close $stream
