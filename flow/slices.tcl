# ============================================================================
# slices.tcl  Register-file bit slices as placement fences
# ============================================================================

set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]

# The register file is the most congested part of the block, so its fences
# are filled to half their area only.
set slice_density 0.50
set input_density 0.50
set gap_width     1.62
set group_size    4
set write_depth   2
set bit_count     32

set row      [lindex [$block getRows] 0]
set site     [$row getSite]
set site_dbu [$site getWidth]
set row_dbu  [$site getHeight]

proc slice_is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master getType] ne "CORE"}]
}

proc slice_area {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}

# ----------------------------------------------------------------------------
# Register-file flops and lane input bits
# ----------------------------------------------------------------------------

set slice_flops  [dict create]
set slice_inputs [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {u_regfile\.gen_entry\\?\[[0-9]+\\?\]\.value\\?\[([0-9]+)\\?\]} $name -> bit]} {
    dict lappend slice_flops $bit $inst
  } elseif {[regexp {gen_lane\\?\[[0-9]+\\?\]\.u_lane\.input_[ab]\\?\[([0-9]+)\\?\]} $name -> bit]} {
    dict lappend slice_inputs $bit $inst
  }
}
if {[dict size $slice_flops] != $bit_count || [dict size $slice_inputs] != $bit_count} {
  error "found [dict size $slice_flops] register-file bits and [dict size $slice_inputs] lane input bits, expected $bit_count"
}

# ----------------------------------------------------------------------------
# Multiplexer cells
# ----------------------------------------------------------------------------

# A combinational cell joins slice k when the only register-file flops in its
# fan-in (read side) or fan-out (write side) are those of bit k. Decoders and
# other logic shared by several bits stay outside every slice. The write side
# stops two cells before the flop, which covers the data multiplexer and
# leaves the lane arithmetic that drives it in the lane.
set labels [dict create]

proc slice_label {inst bit} {
  upvar 1 labels labels
  if {![dict exists $labels $inst]} {
    dict set labels $inst [dict create]
  }
  dict set labels $inst $bit 1
}

dict for {bit flops} $slice_flops {
  set seen [dict create]
  set forward {}
  set backward {}
  foreach flop $flops {
    foreach iterm [$flop getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend forward [$iterm getNet]
      }
    }
    lappend backward [list [[$flop findITerm D] getNet] 0]
  }

  while {[llength $forward] > 0} {
    set net [lindex $forward end]
    set forward [lrange $forward 0 end-1]
    if {$net eq "NULL" || [dict exists $seen f$net]} {
      continue
    }
    dict set seen f$net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[slice_is_register $inst]} {
        continue
      }
      slice_label $inst $bit
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend forward [$output getNet]
        }
      }
    }
  }

  while {[llength $backward] > 0} {
    lassign [lindex $backward end] net depth
    set backward [lrange $backward 0 end-1]
    if {$net eq "NULL" || [dict exists $seen b$net] || $depth >= $write_depth} {
      continue
    }
    dict set seen b$net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[slice_is_register $inst]} {
        continue
      }
      slice_label $inst $bit
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend backward [list [$input getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
}

set slice_cells [dict create]
dict for {inst bits} $labels {
  if {[dict size $bits] == 1} {
    dict lappend slice_cells [lindex [dict keys $bits] 0] $inst
  }
}

# ----------------------------------------------------------------------------
# Fence geometry
# ----------------------------------------------------------------------------

# The fences sit in the middle of the centre span, between the pin channels
# of the innermost SRAMs, with lane 0 to the west and lane 1 to the east.
set channel_dbu [expr {round($::env(PME_CHANNEL_WIDTH) * $units)}]
set centre_left  [$core xMin]
set centre_right [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set centre_left [expr {max($centre_left, [$box xMax] + $channel_dbu)}]
  } else {
    set centre_right [expr {min($centre_right, [$box xMin] - $channel_dbu)}]
  }
}

set height_dbu [expr {[$core yMax] - [$core yMin]}]
set largest 0.0
set input_area 0.0
dict for {bit flops} $slice_flops {
  set area 0.0
  foreach inst [concat $flops [dict get $slice_cells $bit]] {
    set area [expr {$area + [slice_area $inst]}]
  }
  set largest [expr {max($largest, $area)}]
  set inputs 0.0
  foreach inst [dict get $slice_inputs $bit] {
    set inputs [expr {$inputs + [slice_area $inst]}]
  }
  set input_area [expr {max($input_area, $inputs)}]
}

# Slices stand side by side in groups of four, with a gap between groups for
# the decoders, clock gates and repair buffers, which belong to no slice.
set slice_dbu [expr {int(ceil($largest / $slice_density / $height_dbu / $site_dbu)) * $site_dbu}]
set gap_dbu   [expr {int(ceil($gap_width * $units / $site_dbu)) * $site_dbu}]
set group_count [expr {$bit_count / $group_size}]
set zone_dbu  [expr {$bit_count * $slice_dbu + ($group_count - 1) * $gap_dbu}]
if {$zone_dbu > $centre_right - $centre_left} {
  error [format "register file needs %.1f um, centre span is %.1f um" \
           [expr {double($zone_dbu) / $units}] [expr {double($centre_right - $centre_left) / $units}]]
}

# Tap cells cut some rows of the box, so it gets at least two rows for each
# lane input bit.
set input_rows [expr {int(ceil($input_area / $input_density / $slice_dbu / $row_dbu))}]
set input_rows [expr {max($input_rows, 2 * [llength [dict get $slice_inputs 0]])}]
set middle_row [expr {(($height_dbu / $row_dbu) - $input_rows) / 2}]
set input_bottom [expr {[$core yMin] + $middle_row * $row_dbu}]
set input_top    [expr {$input_bottom + $input_rows * $row_dbu}]

# The outermost rows at the north and south edges stay outside the fences for
# the grid port registers.
set fence_bottom [expr {[$core yMin] + $::port_band_rows * $row_dbu}]
set fence_top    [expr {[$core yMax] - $::port_band_rows * $row_dbu}]

set zone_left [expr {[$core xMin] + (((($centre_left + $centre_right - $zone_dbu) / 2) - [$core xMin]) / $site_dbu) * $site_dbu}]

# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------

# Each slice is a fence over the full core height around a box at mid-height
# for its lane input bits, so no flop of the slice lies more than half the
# core height from them.

for {set bit 0} {$bit < $bit_count} {incr bit} {
  set left  [expr {$zone_left + $bit * $slice_dbu + ($bit / $group_size) * $gap_dbu}]
  set right [expr {$left + $slice_dbu}]

  set region [odb::dbRegion_create $block "regfile_slice_$bit"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $left $fence_bottom $right $input_bottom
  odb::dbBox_create $region $left $input_top $right $fence_top
  set group [odb::dbGroup_create $region "regfile_slice_$bit"]
  foreach inst [concat [dict get $slice_flops $bit] [dict get $slice_cells $bit]] {
    $group addInst $inst
  }

  set region [odb::dbRegion_create $block "regfile_input_$bit"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $left $input_bottom $right $input_top
  set group [odb::dbGroup_create $region "regfile_input_$bit"]
  foreach inst [dict get $slice_inputs $bit] {
    $group addInst $inst
  }
}

set member_count 0
dict for {bit cells} $slice_cells {
  incr member_count [llength $cells]
}
puts [format "Slices: %d fences of %.2f um from x = %.2f to %.2f um, %d multiplexer cells, input boxes of %d rows" \
        $bit_count [expr {double($slice_dbu) / $units}] [expr {double($zone_left) / $units}] \
        [expr {double($zone_left + $zone_dbu) / $units}] $member_count $input_rows]
