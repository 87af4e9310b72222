# ============================================================================
# check_layout.tcl  Register file, VT mix and utilization of any stage
# ============================================================================

# Run as: openroad -exit -db STAGE.odb scripts/check_layout.tcl

set project_root [file dirname [file dirname [file normalize [info script]]]]
source [file join $project_root scripts layout_rules.tcl]

set distance_limit  60.0
set gated_minimum   0.90
set slvt_maximum    0.32

set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  puts "FAIL  no database loaded; run with -db STAGE.odb"
  exit 1
}
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set figures [dict create]

# ----------------------------------------------------------------------------
# Register file distance rule
# ----------------------------------------------------------------------------

set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  fail "$unplaced cells are not placed; the distance rule cannot be checked"
} else {
  lassign [check_regfile_distance $distance_limit] lane_bits worst
  dict set figures lane_input_bits $lane_bits
  if {$worst ne ""} {
    dict set figures regfile_worst_distance_um [format %.1f $worst]
  }
}

# ----------------------------------------------------------------------------
# Register file clock gating
# ----------------------------------------------------------------------------

# Any cell with one signal input and one output counts as a buffer or
# inverter, so the tree that clock synthesis adds is traced through.
proc is_buffer {master} {
  if {[$master isSequential]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT  { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

# Clock gate driving a flop, or "" if another cell or a port drives it
proc clock_gate_of {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    return ""
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "" || [lindex $driver 0] eq "port"} {
      return ""
    }
    set pin    [lindex $driver 1]
    set cell   [$pin getInst]
    set master [$cell getMaster]
    if {[string match "ICG*" [$master getName]]} {
      return [expr {[[$pin getMTerm] getName] eq "GCLK" ? $cell : ""}]
    }
    if {![is_buffer $master]} {
      return ""
    }
    set net "NULL"
    foreach input [$cell getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return ""
}

set regfile_flops 0
set gated_flops 0
set gates [dict create]
foreach inst [$block getInsts] {
  if {![is_regfile_flop $inst]} {
    continue
  }
  incr regfile_flops
  set gate [clock_gate_of $inst]
  if {$gate ne ""} {
    incr gated_flops
    dict set gates $gate 1
  }
}
if {$regfile_flops == 0} {
  fail "no register-file flops found; clock gating cannot be checked"
} else {
  set share [expr {double($gated_flops) / $regfile_flops}]
  set message [format "%d of %d register-file flops behind %d clock gates (%.2f%%)" \
                 $gated_flops $regfile_flops [dict size $gates] [expr {100 * $share}]]
  if {$share < $gated_minimum} {
    fail [format "%s, under %.0f%%" $message [expr {100 * $gated_minimum}]]
  } else {
    pass [format "%s, at least %.0f%%" $message [expr {100 * $gated_minimum}]]
  }
  dict set figures regfile_flops $regfile_flops
  dict set figures regfile_flops_gated $gated_flops
  dict set figures regfile_gated_percent [format %.2f [expr {100 * $share}]]
}

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

# Taps, fillers, decaps and end caps carry no logic and are left out of the
# share and of the utilization figures without physical-only cells. Spare
# cells (named spare_) are counted apart, because they are no part of the
# function until an ECO connects them.
set cells 0
set slvt_cells 0
set cell_area 0.0
set spare_cells 0
set spare_slvt_cells 0
set spare_area 0.0
set physical_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set slvt   [string match "*_ASAP7_75t_SL" [$master getName]]
  if {$type eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match "ENDCAP*" $type]} {
    set physical_area [expr {$physical_area + $area}]
  } elseif {[string match "spare_*" [$inst getName]]} {
    incr spare_cells
    incr spare_slvt_cells $slvt
    set spare_area [expr {$spare_area + $area}]
  } else {
    incr cells
    incr slvt_cells $slvt
    set cell_area [expr {$cell_area + $area}]
  }
}

if {$cells == 0} {
  fail "no standard cells found; the SLVT share cannot be checked"
} else {
  set share [expr {double($slvt_cells) / $cells}]
  set share_with_spares [expr {double($slvt_cells + $spare_slvt_cells) / ($cells + $spare_cells)}]
  set message [format "SLVT %.2f%% (%d of %d standard cells, taps, fillers, decaps, macros and %d spare cells left out)" \
                 [expr {100 * $share}] $slvt_cells $cells $spare_cells]
  if {$share > $slvt_maximum} {
    fail [format "%s, over %.0f%%" $message [expr {100 * $slvt_maximum}]]
  } else {
    pass [format "%s, at most %.0f%%" $message [expr {100 * $slvt_maximum}]]
  }
  puts [format "info  SLVT %.2f%% with the spare cells (%d of %d)" [expr {100 * $share_with_spares}] \
          [expr {$slvt_cells + $spare_slvt_cells}] [expr {$cells + $spare_cells}]]
  dict set figures standard_cells $cells
  dict set figures spare_cells $spare_cells
  dict set figures slvt_cells $slvt_cells
  dict set figures slvt_percent [format %.2f [expr {100 * $share}]]
  dict set figures slvt_percent_with_spares [format %.2f [expr {100 * $share_with_spares}]]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$core_area <= 0} {
  fail "core area is zero; utilization cannot be computed"
} else {
  set logic       [expr {($cell_area + $macro_area) / $core_area}]
  set with_spares [expr {($cell_area + $spare_area + $macro_area) / $core_area}]
  set total       [expr {($cell_area + $spare_area + $physical_area + $macro_area) / $core_area}]
  puts [format "info  areas: standard cells %.1f um2, spare cells %.1f um2, physical-only cells %.1f um2, macros %.1f um2, core %.1f um2" \
          $cell_area $spare_area $physical_area $macro_area $core_area]
  puts [format "info  utilization %.2f%% without spare and physical-only cells, %.2f%% with spare cells, %.2f%% with both" \
          [expr {100 * $logic}] [expr {100 * $with_spares}] [expr {100 * $total}]]
  dict set figures cell_area_um2 [format %.1f $cell_area]
  dict set figures spare_area_um2 [format %.1f $spare_area]
  dict set figures physical_area_um2 [format %.1f $physical_area]
  dict set figures macro_area_um2 [format %.1f $macro_area]
  dict set figures core_area_um2 [format %.1f $core_area]
  dict set figures utilization_percent [format %.2f [expr {100 * $logic}]]
  dict set figures utilization_spares_percent [format %.2f [expr {100 * $with_spares}]]
  dict set figures utilization_physical_percent [format %.2f [expr {100 * $total}]]
}

# ----------------------------------------------------------------------------
# Figures and verdict
# ----------------------------------------------------------------------------

finish_check check_layout $figures LAYOUT_FIGURES
puts "check_layout: all checks passed"
exit 0
