# ============================================================================
# outline.tcl  Die and core from the synthesized area
# ============================================================================

set block        [ord::get_db_block]
set units        [$block getDbUnitsPerMicron]
set utilization  $::env(PME_UTILIZATION)
set aspect_ratio $::env(PME_ASPECT_RATIO)
set side_margin  $::env(PME_CORE_MARGIN)

# ----------------------------------------------------------------------------
# Synthesized area
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set target_area [expr {($cell_area + $macro_area) / $utilization}]

# ----------------------------------------------------------------------------
# Row and site grid
# ----------------------------------------------------------------------------

set site ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL" && $site eq ""} {
    set site $found
  }
}
set row_height  [expr {double([$site getHeight]) / $units}]
set site_width  [expr {double([$site getWidth]) / $units}]

# The SRAMs stand flush against the top core edge and their M4 pins must land
# on the 48 nm M4 track grid, so the core top is kept on that grid by moving
# the core bottom up by whole rows. The die width is kept on the 108 nm step
# that makes both the core width a whole number of sites and the die height
# a whole number of nanometres.
set track_pitch 0.048
set width_step  0.108
set least_rows  [expr {round($side_margin / $row_height)}]

proc outline_for {rows least_rows row_height side_margin aspect_ratio track_pitch width_step} {
  set bottom_rows $least_rows
  while {1} {
    set core_top [expr {($bottom_rows + $rows) * $row_height}]
    set steps [expr {$core_top / $track_pitch}]
    if {abs($steps - round($steps)) < 1e-6} {
      break
    }
    incr bottom_rows
  }
  set core_bottom [expr {$bottom_rows * $row_height}]
  set least_width [expr {$aspect_ratio * ($core_top + $side_margin)}]
  set die_width   [expr {ceil($least_width / $width_step - 1e-6) * $width_step}]
  set die_height  [expr {$die_width / $aspect_ratio}]
  set core_width  [expr {$die_width - 2 * $side_margin}]
  return [list $core_bottom $core_top $die_width $die_height $core_width]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set best {}
set best_error 1e30
for {set rows 40} {$rows < 2000} {incr rows} {
  lassign [outline_for $rows $least_rows $row_height $side_margin $aspect_ratio $track_pitch $width_step] \
    core_bottom core_top die_width die_height core_width
  set core_area [expr {$core_width * ($core_top - $core_bottom)}]
  set error [expr {abs($core_area - $target_area)}]
  if {$error < $best_error} {
    set best_error $error
    set best [list $core_bottom $core_top $die_width $die_height $core_width $core_area]
  }
  if {$core_area > 1.2 * $target_area} {
    break
  }
}
lassign $best core_bottom core_top die_width die_height core_width core_area

set site_count [expr {$core_width / $site_width}]
if {abs($site_count - round($site_count)) > 1e-6} {
  error "core width $core_width um is not a whole number of sites"
}

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $side_margin $core_bottom \
                        [expr {$die_width - $side_margin}] $core_top]

# Kept in the database for the floorplan check
odb::dbDoubleProperty_create $block pme_synth_cell_area  $cell_area
odb::dbDoubleProperty_create $block pme_synth_macro_area $macro_area

puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.2f%%" \
        $cell_area $macro_area $core_width [expr {$core_top - $core_bottom}] \
        [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts "Outline: DIE_AREA $::env(DIE_AREA), CORE_AREA $::env(CORE_AREA)"
