# ============================================================================
# floorplan.tcl  SRAM and pin placement
# ============================================================================

set block   [ord::get_db_block]
set units   [$block getDbUnitsPerMicron]
set channel $::env(PME_CHANNEL_WIDTH)

set core [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $units}]
set core_right  [expr {double([$core xMax]) / $units}]
set core_bottom [expr {double([$core yMin]) / $units}]
set core_top    [expr {double([$core yMax]) / $units}]

set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $units}]

# ----------------------------------------------------------------------------
# SRAM instances
# ----------------------------------------------------------------------------

set banks     [dict create]
set influence ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set name [$inst getName]
  if {[regexp {gen_bank\\?\[([0-9]+)\\?\]} $name -> bank]} {
    dict set banks $bank $inst
  } elseif {[string match "*u_influence*" $name]} {
    set influence $inst
  } else {
    error "SRAM $name is neither a grid bank nor the influence table"
  }
}
if {[dict size $banks] != 8 || $influence eq ""} {
  error "expected 8 grid banks and 1 influence SRAM, found [dict size $banks] and [llength $influence]"
}

set master       [$influence getMaster]
set macro_width  [expr {double([$master getWidth]) / $units}]
set macro_height [expr {double([$master getHeight]) / $units}]
set macro_y      [expr {$core_top - $macro_height}]

proc to_site {value origin site_width} {
  return [expr {$origin + ceil(($value - $origin) / $site_width - 1e-6) * $site_width}]
}

proc site_floor {value origin site_width} {
  return [expr {$origin + floor(($value - $origin) / $site_width + 1e-6) * $site_width}]
}

# ----------------------------------------------------------------------------
# West side, pins facing east
# ----------------------------------------------------------------------------

# B0 B2 B4 B6 and the influence SRAM from the west edge, each followed by its
# channel. MY puts the pin edge on the east side. outline.tcl keeps the core
# top on the M4 track grid, so the exact positions leave every pin on track.
set west_order [list [dict get $banks 0] [dict get $banks 2] [dict get $banks 4] \
                     [dict get $banks 6] $influence]
set x $core_left
foreach inst $west_order {
  place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation MY -exact
  set x [to_site [expr {$x + $macro_width + $channel}] $core_left $site_width]
}
set west_end $x

# ----------------------------------------------------------------------------
# East side, pins facing west
# ----------------------------------------------------------------------------

# B7 B5 B3 B1 from the east edge, each with its channel to the west.
set east_order [list [dict get $banks 7] [dict get $banks 5] [dict get $banks 3] [dict get $banks 1]]
set x [site_floor [expr {$core_right - $macro_width}] $core_left $site_width]
foreach inst $east_order {
  place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation R0 -exact
  set east_end [expr {$x - $channel}]
  set x [site_floor [expr {$x - $channel - $macro_width}] $core_left $site_width]
}

if {$east_end - $west_end < 40.0} {
  error "centre between the SRAM channels is only [expr {$east_end - $west_end}] um wide"
}

foreach inst [concat $west_order $east_order] {
  $inst setPlacementStatus LOCKED
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

set north {}
set south {}
set west  {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match "grid_in_*" $name]} {
    lappend north $name
  } elseif {[string match "grid_out_*" $name]} {
    lappend south $name
  } else {
    lappend west $name
  }
}

proc bus_order {names} {
  set keyed {}
  foreach name $names {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
      lappend keyed [list $base $index $name]
    } else {
      lappend keyed [list $name -1 $name]
    }
  }
  set sorted [lsort -integer -index 1 $keyed]
  set sorted [lsort -dictionary -index 0 $sorted]
  return [lmap entry $sorted { lindex $entry 2 }]
}

# ----------------------------------------------------------------------------
# Pin placement
# ----------------------------------------------------------------------------

# Pins are spread evenly on their edge, on the routing tracks of the pin layer.
proc track_grid {tech layer_name axis} {
  set layer [$tech findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$axis eq "x"} {
    set origin [lindex [$grid getGridPatternX 0] 0]
    set step   [lindex [$grid getGridPatternX 0] 2]
  } else {
    set origin [lindex [$grid getGridPatternY 0] 0]
    set step   [lindex [$grid getGridPatternY 0] 2]
  }
  return [list $origin $step]
}

proc spread_pins {names layer_name side low high} {
  set tech  [[ord::get_db] getTech]
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set axis  [expr {$side eq "west" ? "y" : "x"}]
  lassign [track_grid $tech $layer_name $axis] origin step

  set count [llength $names]
  set pitch [expr {($high - $low) / $count}]
  set index 0
  foreach name $names {
    set position [expr {$low + ($index + 0.5) * $pitch}]
    set track [expr {round(($position * $units - $origin) / $step) * $step + $origin}]
    set track_um [expr {double($track) / $units}]
    switch $side {
      west  { set location [list [expr {double([$die xMin]) / $units + 0.1}] $track_um]
              set size {0.200 0.024} }
      north { set location [list $track_um [expr {double([$die yMax]) / $units - 0.1}]]
              set size {0.024 0.200} }
      south { set location [list $track_um [expr {double([$die yMin]) / $units + 0.1}]]
              set size {0.024 0.200} }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

set centre [expr {($west_end + $east_end) / 2.0}]
set span   [expr {0.8 * ($east_end - $west_end)}]

spread_pins [bus_order $north] M5 north \
  [expr {$centre - $span / 2}] [expr {$centre + $span / 2}]
spread_pins [bus_order $south] M5 south \
  [expr {$centre - $span / 2}] [expr {$centre + $span / 2}]

# West pins stay below the SRAM row, where M4 is free.
spread_pins [bus_order $west] M4 west \
  [expr {$core_bottom + 1.0}] [expr {$macro_y - 2.0}]

puts [format "Floorplan: west SRAM row ends at %.2f um, east row starts at %.2f um" $west_end $east_end]
