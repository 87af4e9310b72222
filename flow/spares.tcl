# ============================================================================
# spares.tcl  Spare-cell groups for metal-only changes
# ============================================================================

# Group contents by region
# The flow sources this file inside a procedure, so its settings are global.
set ::spare_base {
  INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L BUFx4_ASAP7_75t_L
  NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
  AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L
  SDFHx1_ASAP7_75t_L
}
set ::spare_contents [dict create \
  control  [concat $::spare_base NAND3x1_ASAP7_75t_L NOR3x1_ASAP7_75t_L SDFHx1_ASAP7_75t_L] \
  crossbar [concat $::spare_base AO22x1_ASAP7_75t_L INVx2_ASAP7_75t_L] \
  lane     [concat $::spare_base XNOR2x1_ASAP7_75t_L MAJx2_ASAP7_75t_L] \
  unload   [concat $::spare_base BUFx4_ASAP7_75t_L SDFHx1_ASAP7_75t_L]]
set ::spare_tie_cell TIELOx1_ASAP7_75t_L

# Every placed cell must lie within spare_reach of a group centre, Manhattan.
# Groups are laid out for 27 um, so that legalization may move them by 3 um.
set ::spare_reach  30.0
set ::spare_layout 27.0

proc spare_is_cell {inst} {
  return [string match "spare_*" [$inst getName]]
}

proc spare_macro_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc spare_on_macro {x y boxes margin} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
      return 1
    }
  }
  return 0
}

# Region of a group centre, from the floorplan of the data flow
proc spare_kind {x y} {
  upvar #0 spare_regions regions
  lassign [dict get $regions core] core_x0 core_y0 core_x1 core_y1
  lassign [dict get $regions unload] unload_x0 unload_x1
  lassign [dict get $regions centre] centre_x0 centre_x1
  set units [dict get $regions units]
  if {$x < $core_x0 + 45.0 * $units} {
    return control
  }
  if {$y < $core_y0 + 15.0 * $units && $x >= $unload_x0 && $x <= $unload_x1} {
    return unload
  }
  if {$x >= $centre_x0 && $x <= $centre_x1} {
    return lane
  }
  return crossbar
}

# Group centres in rows: three across the band under the macros, one at the
# macros' mid-height and one at the top edge. Each row steps along the free
# stretches between macros, staggered by half a step from the row below, with
# a group at a stretch end that no step reaches. A channel between two macros
# takes one group, at mid-height.
proc spare_positions {} {
  upvar #0 spare_regions regions
  set units [dict get $regions units]
  lassign [dict get $regions core] core_x0 core_y0 core_x1 core_y1
  set boxes  [spare_macro_boxes]
  set margin [expr {round(1.0 * $units)}]

  set macro_y0 $core_y1
  set macro_y1 $core_y0
  foreach box $boxes {
    set macro_y0 [expr {min($macro_y0, [lindex $box 1])}]
    set macro_y1 [expr {max($macro_y1, [lindex $box 3])}]
  }
  set rows [list [expr {$core_y0 + $margin}] [expr {($core_y0 + $macro_y0) / 2}] \
             [expr {$macro_y0 - $margin}] [expr {($macro_y0 + $macro_y1) / 2}] \
             [expr {$core_y1 - $margin}]]
  set middle_row 3

  # Step from the largest row spacing, so that a point between two rows is
  # within reach of one of them
  set spacing 0
  foreach lower [lrange $rows 0 end-1] upper [lrange $rows 1 end] {
    set spacing [expr {max($spacing, $upper - $lower)}]
  }
  set step [expr {2 * (round(2 * $::spare_layout * $units) - $spacing)}]

  set positions {}
  set row 0
  foreach y $rows {
    set stretches {}
    set start [expr {$core_x0 + $margin}]
    foreach box [lsort -integer -index 0 $boxes] {
      lassign $box x0 y0 x1 y1
      if {$y < $y0 || $y > $y1} {
        continue
      }
      if {$x0 - $margin > $start} {
        lappend stretches [list $start [expr {$x0 - $margin}]]
      }
      set start [expr {max($start, $x1 + $margin)}]
    }
    if {$core_x1 - $margin > $start} {
      lappend stretches [list $start [expr {$core_x1 - $margin}]]
    }

    foreach stretch $stretches {
      lassign $stretch a b
      if {$b - $a < $step / 2} {
        if {$row == $middle_row} {
          lappend positions [list [expr {($a + $b) / 2}] $y]
        }
        continue
      }
      set xs {}
      for {set x [expr {$core_x0 + $margin + ($row % 2) * $step / 2}]} {$x <= $b} {incr x $step} {
        if {$x >= $a} {
          lappend xs $x
        }
      }
      if {[llength $xs] == 0 || [lindex $xs 0] - $a > $step / 2} {
        set xs [linsert $xs 0 $a]
      }
      if {$b - [lindex $xs end] > $step / 2} {
        lappend xs $b
      }
      foreach x $xs {
        lappend positions [list $x $y]
      }
    }
    incr row
  }
  return $positions
}

# Cells farther than the layout reach from every group centre
proc spare_uncovered {positions} {
  set limit [expr {$::spare_layout * [dict get $::spare_regions units]}]
  set far {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [spare_is_cell $inst]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set covered 0
    foreach position $positions {
      lassign $position group_x group_y
      if {abs($x - $group_x) + abs($y - $group_y) <= $limit} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend far [list $x $y]
    }
  }
  return $far
}

proc spare_create_group {index kind x y} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set name  [format "spare_%s_%02d" $kind $index]

  set tie [odb::dbInst_create $block [$db findMaster $::spare_tie_cell] ${name}_tie]
  set tie_net [odb::dbNet_create $block ${name}_tie_low]
  [$tie findITerm L] connect $tie_net
  set cells [list $tie]

  set position 0
  foreach master_name [dict get $::spare_contents $kind] {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare cell $master_name not found"
    }
    set inst [odb::dbInst_create $block $master [format "%s_%02d" $name $position]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    lappend cells $inst
    incr position
  }

  # Two rows centred on the group position, legalized by detailed placement
  set row_height [[$tie getMaster] getHeight]
  set half [expr {[llength $cells] / 2}]
  foreach part [list [lrange $cells 0 [expr {$half - 1}]] [lrange $cells $half end]] offset {0 1} {
    set width 0
    foreach inst $part {
      incr width [[$inst getMaster] getWidth]
    }
    set cursor [expr {$x - $width / 2}]
    foreach inst $part {
      $inst setLocation $cursor [expr {$y - $row_height + $offset * $row_height}]
      $inst setPlacementStatus PLACED
      incr cursor [[$inst getMaster] getWidth]
    }
  }
  return [llength $cells]
}

proc spare_create_groups {report_file} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]

  set unload_x0 [$core xMax]
  set unload_x1 [$core xMin]
  foreach bterm [$block getBTerms] {
    if {[string match "grid_out_*" [$bterm getName]]} {
      set box [$bterm getBBox]
      set unload_x0 [expr {min($unload_x0, [$box xMin])}]
      set unload_x1 [expr {max($unload_x1, [$box xMax])}]
    }
  }
  set centre_x0 [$core xMin]
  set centre_x1 [$core xMax]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  foreach box [spare_macro_boxes] {
    lassign $box x0 y0 x1 y1
    if {$x1 < $middle} {
      set centre_x0 [expr {max($centre_x0, $x1)}]
    } else {
      set centre_x1 [expr {min($centre_x1, $x0)}]
    }
  }
  set ::spare_regions [dict create units $units \
    core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] \
    unload [list $unload_x0 $unload_x1] centre [list $centre_x0 $centre_x1]]

  set positions [spare_positions]

  # Cells beyond reach get a group of their own, nudged off the macros
  set boxes [spare_macro_boxes]
  set added 0
  while {[llength [set far [spare_uncovered $positions]]] > 0} {
    if {$added >= 20} {
      error "[llength $far] cells still beyond the spare-cell reach after $added extra groups"
    }
    lassign [lindex $far 0] x y
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set y [expr {$y0 - round(2.0 * $units)}]
      }
    }
    lappend positions [list $x $y]
    incr added
  }

  set report [open $report_file w]
  puts $report [format "%-18s %-9s %9s %9s %6s" group kind x_um y_um cells]
  set index 0
  set cells 0
  set area 0.0
  foreach position $positions {
    lassign $position x y
    set kind [spare_kind $x $y]
    set count [spare_create_group $index $kind $x $y]
    puts $report [format "%-18s %-9s %9.2f %9.2f %6d" [format "spare_%s_%02d" $kind $index] $kind \
                    [expr {double($x) / $units}] [expr {double($y) / $units}] $count]
    incr cells $count
    incr index
  }
  # Supplies are connected ahead of dont_touch, which later connections skip.
  # The clock tree builder refuses a dont_touch flop, so flops stay free.
  global_connect
  foreach inst [$block getInsts] {
    if {![spare_is_cell $inst]} {
      continue
    }
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "[$inst getName] has its supply pin [[$iterm getMTerm] getName] on no net"
      }
    }
    if {![$master isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[string match "spare_*_tie_low" [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  puts $report [format "%d groups, %d cells, %.2f um2 (%d added for reach)" $index $cells $area $added]
  close $report
  puts [format "Spares: %d groups, %d cells, %.2f um2, %d added for reach" $index $cells $area $added]
}
