# ============================================================================
# views_lef_check.tcl  Abstract LEF held to the final layout
# ============================================================================

set views     $::env(VIEWS_DIR)
set lef_file  $views/singaraja_pme.lef
set pins_file $views/singaraja_pme.pins

foreach path [list $lef_file $pins_file] {
  if {![file readable $path]} {
    error "[file tail $path] not found in $views"
  }
}

set ::lef_failures {}

proc lef_fail {message} {
  lappend ::lef_failures $message
  puts "LEF check: FAIL $message"
}

# Shapes as "layer x1 y1 x2 y2" in database units, sorted
proc box_shapes {boxes} {
  set shapes {}
  foreach box $boxes {
    if {[$box getTechVia] ne "NULL"} {
      lappend shapes "via [[$box getTechVia] getName]"
    } elseif {[$box getBlockVia] ne "NULL"} {
      lappend shapes "via [[$box getBlockVia] getName]"
    } else {
      lappend shapes "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
  return [lsort $shapes]
}

# Shapes found on one side only
proc compare_shapes {pin lef_shapes reference_shapes reference} {
  set count {}
  foreach shape $lef_shapes {
    dict incr count $shape 1
  }
  foreach shape $reference_shapes {
    dict incr count $shape -1
  }
  dict for {shape balance} $count {
    if {$balance > 0} {
      lef_fail "pin $pin: LEF shape $shape is not in $reference"
    } elseif {$balance < 0} {
      lef_fail "pin $pin: shape $shape of $reference is missing from the LEF"
    }
  }
}

proc via_layers {via} {
  if {![info exists ::via_layers($via)]} {
    set ::via_layers($via) {}
    foreach box [$via getBoxes] {
      lappend ::via_layers($via) [[$box getTechLayer] getName]
    }
  }
  return $::via_layers($via)
}

read_db $::env(VIEWS_ODB)

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Statements of the LEF
# ----------------------------------------------------------------------------

# The LEF reader takes statements such as SYMMETRY, SHAPE or PROPERTY that
# the comparison below never sees, so every line must be a form listed here.
set forms {
  {^VERSION \S+ ;$}
  {^BUSBITCHARS "\S\S" ;$}
  {^DIVIDERCHAR "\S" ;$}
  {^UNITS$}
  {^DATABASE MICRONS [0-9]+ ;$}
  {^END UNITS$}
  {^MACRO \S+$}
  {^FOREIGN \S+( \S+ \S+)? ;$}
  {^CLASS \S+ ;$}
  {^ORIGIN \S+ \S+ ;$}
  {^SIZE \S+ BY \S+ ;$}
  {^PIN \S+$}
  {^DIRECTION \S+ ;$}
  {^USE \S+ ;$}
  {^PORT$}
  {^OBS$}
  {^LAYER \S+ ;$}
  {^RECT( -?[0-9.]+){4} ;$}
  {^END( \S+)?$}
}

set stream [open $lef_file]
set lef_lines [split [read $stream] "\n"]
close $stream

set number     0
set rect_lines 0
set pin_lines  0
set macros     {}
set foreigns   {}
foreach line $lef_lines {
  incr number
  set statement [regsub -all {\s+} [string trim $line] " "]
  if {$statement eq "" || [string index $statement 0] eq "#"} {
    continue
  }
  set known 0
  foreach form $forms {
    if {[regexp $form $statement]} {
      set known 1
      break
    }
  }
  if {!$known} {
    lef_fail "singaraja_pme.lef line $number not understood: $statement"
    continue
  }
  switch -regexp -- $statement {
    {^RECT }    { incr rect_lines }
    {^PIN }     { incr pin_lines }
    {^MACRO }   { lappend macros [lindex $statement 1] }
    {^FOREIGN } { lappend foreigns $statement }
  }
}

if {$macros ne [list [$block getName]]} {
  lef_fail "singaraja_pme.lef holds macros {$macros}, expected only [$block getName]"
}

if {[catch {read_lef -library $lef_file} message]} {
  lef_fail "read_lef: $message"
  error "singaraja_pme.lef cannot be read, [llength $::lef_failures] LEF checks failed"
}
set master [$db findMaster [$block getName]]
if {$master eq "NULL"} {
  error "singaraja_pme.lef holds no macro [$block getName]"
}

# Every RECT line must have become a box in the master.
set boxes [llength [$master getObstructions]]
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    incr boxes [llength [$mpin getGeometry]]
  }
}
if {$boxes != $rect_lines} {
  lef_fail "singaraja_pme.lef has $rect_lines RECT lines, read as $boxes shapes"
}
if {[llength [$master getMTerms]] != $pin_lines} {
  lef_fail "singaraja_pme.lef has $pin_lines PIN lines, read as [llength [$master getMTerms]] pins"
}

# ----------------------------------------------------------------------------
# Macro outline
# ----------------------------------------------------------------------------

if {[$die xMin] != 0 || [$die yMin] != 0} {
  lef_fail "die starts at [$die xMin] [$die yMin], not at 0 0"
}
if {[$master getType] ne "BLOCK"} {
  lef_fail "CLASS is [$master getType], not BLOCK"
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  lef_fail "SIZE is [$master getWidth] by [$master getHeight], the die [$die dx] by [$die dy]"
}
if {[$master getOrigin] ne {0 0}} {
  lef_fail "ORIGIN is [$master getOrigin], not 0 0"
}
if {[llength $foreigns] != 1 ||
    ![regexp {^FOREIGN (\S+)(?: (\S+) (\S+))? ;$} [lindex $foreigns 0] -> foreign x y] ||
    $foreign ne [$block getName] || ($x ne "" && ($x != 0 || $y != 0))} {
  lef_fail "FOREIGN statements {$foreigns}, expected one for [$block getName] at 0 0"
}

# ----------------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------------

set lef_pins {}
set lef_supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set lef_supplies [$mterm getName] $mterm
  } else {
    dict set lef_pins [$mterm getName] $mterm
  }
}

set db_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    dict set db_pins [$bterm getName] $bterm
  }
}

set rows {}
set stream [open $pins_file]
set number 0
foreach line [split [read $stream] "\n"] {
  incr number
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {![regexp {^(\S+)\s+(input|output|inout)\s+(north|east|south|west)\s+(\S+)\s+(-?[0-9]+\.[0-9]+)\s+(-?[0-9]+\.[0-9]+)$} \
          $line -> name direction side layer x y]} {
    lef_fail "singaraja_pme.pins line $number not understood: $line"
    continue
  }
  if {[dict exists $rows $name]} {
    lef_fail "singaraja_pme.pins names pin $name twice"
  }
  dict set rows $name [list $direction $side $layer $x $y]
}
close $stream

foreach name [lsort -unique [concat [dict keys $lef_pins] [dict keys $db_pins] [dict keys $rows]]] {
  foreach {source names} [list "the LEF" $lef_pins "the database" $db_pins "singaraja_pme.pins" $rows] {
    if {![dict exists $names $name]} {
      lef_fail "signal pin $name is missing from $source"
    }
  }
}

# The LEF knows no SCAN, TIEOFF or RESET use and writes SIGNAL for them.
foreach name [dict keys $lef_pins] {
  if {![dict exists $db_pins $name]} {
    continue
  }
  set mterm [dict get $lef_pins $name]
  set bterm [dict get $db_pins $name]

  if {[$mterm getIoType] ne [$bterm getIoType]} {
    lef_fail "pin $name: LEF direction [$mterm getIoType], database [$bterm getIoType]"
  }
  set use [$bterm getSigType]
  if {$use in {SCAN TIEOFF RESET}} {
    set use SIGNAL
  }
  if {[$mterm getSigType] ne $use} {
    lef_fail "pin $name: LEF use [$mterm getSigType], database $use"
  }

  set lef_shapes {}
  foreach mpin [$mterm getMPins] {
    lappend lef_shapes {*}[box_shapes [$mpin getGeometry]]
  }
  set db_shapes {}
  foreach bpin [$bterm getBPins] {
    lappend db_shapes {*}[box_shapes [$bpin getBoxes]]
  }
  compare_shapes $name $lef_shapes $db_shapes "the database"
  if {[llength [$mterm getMPins]] != [llength [$bterm getBPins]]} {
    lef_fail "pin $name: [llength [$mterm getMPins]] ports in the LEF, [llength [$bterm getBPins]] in the database"
  }

  if {![dict exists $rows $name]} {
    continue
  }
  if {[llength $lef_shapes] != 1} {
    lef_fail "pin $name: [llength $lef_shapes] shapes in the LEF, one row in singaraja_pme.pins"
    continue
  }
  lassign [dict get $rows $name] direction side layer x y
  lassign [lindex $lef_shapes 0] lef_layer x1 y1 x2 y2
  if {$direction ne [string tolower [$mterm getIoType]]} {
    lef_fail "pin $name: LEF direction [$mterm getIoType], singaraja_pme.pins $direction"
  }
  if {$layer ne $lef_layer} {
    lef_fail "pin $name: LEF layer $lef_layer, singaraja_pme.pins $layer"
  }
  # The file holds the centre to 1 nm, half a database unit at most off.
  if {abs($x * $units - ($x1 + $x2) / 2.0) > 0.5001 || abs($y * $units - ($y1 + $y2) / 2.0) > 0.5001} {
    lef_fail [format "pin %s: LEF centre %.4f %.4f, singaraja_pme.pins %s %s" $name \
                [expr {($x1 + $x2) / 2.0 / $units}] [expr {($y1 + $y2) / 2.0 / $units}] $x $y]
  }
  set edges {}
  if {$y2 == [$die yMax]} { lappend edges north }
  if {$x2 == [$die xMax]} { lappend edges east }
  if {$y1 == [$die yMin]} { lappend edges south }
  if {$x1 == [$die xMin]} { lappend edges west }
  if {$side ni $edges} {
    lef_fail "pin $name: LEF shape touches edges {$edges}, singaraja_pme.pins says $side"
  }
}

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

# The supply pins are the straps on these layers and nothing else.
set strap_layers {M8 M9}

set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    dict set supplies [$net getName] $net
  }
}
foreach {name use} {VDD POWER VSS GROUND} {
  if {![dict exists $supplies $name] || [[dict get $supplies $name] getSigType] ne $use} {
    lef_fail "the database has no $use net $name"
  }
  if {![dict exists $lef_supplies $name] || [[dict get $lef_supplies $name] getSigType] ne $use} {
    lef_fail "pin $name is not a USE $use pin in the LEF"
  }
}
foreach name [lsort -unique [concat [dict keys $supplies] [dict keys $lef_supplies]]] {
  if {![dict exists $supplies $name]} {
    lef_fail "supply pin $name of the LEF is no supply net of the database"
    continue
  }
  if {![dict exists $lef_supplies $name]} {
    lef_fail "supply net $name has no pin in the LEF"
    continue
  }

  set straps {}
  foreach swire [[dict get $supplies $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] in $strap_layers} {
        lappend straps $sbox
      }
    }
  }
  if {[llength $straps] == 0} {
    lef_fail "supply net $name has no straps on $strap_layers in the database"
  }

  set lef_shapes {}
  foreach mpin [[dict get $lef_supplies $name] getMPins] {
    lappend lef_shapes {*}[box_shapes [$mpin getGeometry]]
  }
  foreach shape $lef_shapes {
    if {[lindex $shape 0] ni $strap_layers} {
      lef_fail "pin $name: LEF shape $shape is on no strap layer"
    }
  }
  compare_shapes $name $lef_shapes [box_shapes $straps] "the database straps"
}

# ----------------------------------------------------------------------------
# Layers of the block
# ----------------------------------------------------------------------------

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getMaster] 1
}
set used {}
foreach cell [dict keys $masters] {
  set boxes [$cell getObstructions]
  foreach mterm [$cell getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    if {[$box getTechVia] ne "NULL"} {
      foreach layer [via_layers [$box getTechVia]] {
        dict set used $layer 1
      }
    } else {
      dict set used [[$box getTechLayer] getName] 1
    }
  }
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set used [[$box getTechLayer] getName] 1
    }
  }
}
foreach obstruction [$block getObstructions] {
  dict set used [[[$obstruction getBBox] getTechLayer] getName] 1
}
foreach fill [$block getFills] {
  dict set used [[$fill getTechLayer] getName] 1
}

set vias {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox getTechVia] ne "NULL"} {
        dict set vias [$sbox getTechVia] 1
      } elseif {[$sbox getBlockVia] ne "NULL"} {
        dict set vias [$sbox getBlockVia] 1
      } else {
        dict set used [[$sbox getTechLayer] getName] 1
      }
    }
  }
}

# Signal wiring, decoded shape by shape
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT ||
        $opcode == $odb::dbWireDecoder_RECT} {
      dict set used [[$decoder getLayer] getName] 1
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      dict set vias [$decoder getTechVia] 1
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      dict set vias [$decoder getVia] 1
    }
  }
}
foreach via [dict keys $vias] {
  foreach layer [via_layers $via] {
    dict set used $layer 1
  }
}

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

# Vt implant layers carried by the cell obstructions are held to the same
# rule as metal and cut layers, so the OBS names exactly the layers that
# hold block shapes and covers the die on each.
set obstructions {}
foreach box [$master getObstructions] {
  if {[$box getTechVia] ne "NULL" || [$box getBlockVia] ne "NULL"} {
    lef_fail "OBS holds a via, [box_shapes [list $box]]"
    continue
  }
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lef_fail "OBS on $layer reaches outside the die, [box_shapes [list $box]]"
  }
  dict lappend obstructions $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

foreach layer [$tech getLayers] {
  set name [$layer getName]
  set holds [dict exists $used $name]
  if {![dict exists $obstructions $name]} {
    if {$holds} {
      lef_fail "layer $name ([$layer getType]) holds block shapes and has no OBS"
    }
    continue
  }
  if {!$holds} {
    lef_fail "OBS on $name, a layer that holds no block shape"
  }

  # Every cell of the grid drawn by the rectangle edges must lie in one.
  set rects [dict get $obstructions $name]
  set xs [list [$die xMin] [$die xMax]]
  set ys [list [$die yMin] [$die yMax]]
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    lappend xs [expr {max([$die xMin], min([$die xMax], $x1))}] [expr {max([$die xMin], min([$die xMax], $x2))}]
    lappend ys [expr {max([$die yMin], min([$die yMax], $y1))}] [expr {max([$die yMin], min([$die yMax], $y2))}]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set gap {}
  for {set i 0} {$i < [llength $xs] - 1 && $gap eq ""} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1 && $gap eq ""} {incr j} {
      set cell [list [lindex $xs $i] [lindex $ys $j] [lindex $xs $i+1] [lindex $ys $j+1]]
      set covered 0
      foreach rect $rects {
        if {[lindex $rect 0] <= [lindex $cell 0] && [lindex $rect 1] <= [lindex $cell 1] &&
            [lindex $rect 2] >= [lindex $cell 2] && [lindex $rect 3] >= [lindex $cell 3]} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        set gap $cell
      }
    }
  }
  if {$gap ne ""} {
    lef_fail [format "OBS on %s leaves %.3f %.3f %.3f %.3f of the die open" $name \
                {*}[lmap value $gap {expr {$value / double($units)}}]]
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $::lef_failures] > 0} {
  error "singaraja_pme.lef fails [llength $::lef_failures] checks against the layout"
}
puts "LEF check: [dict size $lef_pins] signal pins, [dict size $lef_supplies] supply pins and\
      OBS on [dict size $obstructions] layers match the layout"
