# ============================================================================
# check_floorplan.tcl  Placed design against the floorplan and scan rules
# ============================================================================

# Run as: openroad -exit -db PLACED.odb scripts/check_floorplan.tcl

set project_root [file dirname [file dirname [file normalize [info script]]]]

set target_utilization   0.46
set utilization_margin   0.005
set target_aspect_ratio  4.0
set channel_width        8.0
set distance_limit       60.0
set chain_count          8
set top_routing_layer    M7

source [file join $project_root scripts layout_rules.tcl]

set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  puts "FAIL  no database loaded; run with -db PLACED.odb"
  exit 1
}
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Placement state
# ----------------------------------------------------------------------------

set placed 0
set unplaced 0
set cell_area 0.0
set spare_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match "spare_*" [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[$inst isPlaced]} {
    incr placed
  } else {
    incr unplaced
  }
}
if {$unplaced > 0} {
  fail "$unplaced of [expr {$placed + $unplaced}] cells are not placed"
} else {
  pass "all $placed cells placed"
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set die_width   [um [$die dx]]
set die_height  [um [$die dy]]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set core_area   [expr {$core_width * $core_height}]

set ratio [expr {$die_width / $die_height}]
if {abs($ratio - $target_aspect_ratio) > 0.001 * $target_aspect_ratio} {
  fail [format "die %.2f x %.2f um is %.3f:1, not %.0f:1" $die_width $die_height $ratio $target_aspect_ratio]
} else {
  pass [format "die %.2f x %.2f um, %.3f:1" $die_width $die_height $ratio]
}

set synth_cells [odb::dbDoubleProperty_find $block pme_synth_cell_area]
set synth_macros [odb::dbDoubleProperty_find $block pme_synth_macro_area]
if {$synth_cells eq "NULL" || $synth_macros eq "NULL"} {
  fail "database holds no synthesized area; the outline rule cannot be checked"
} else {
  set start [expr {([$synth_cells getValue] + [$synth_macros getValue]) / $core_area}]
  if {abs($start - $target_utilization) > $utilization_margin} {
    fail [format "outline gives %.2f%% utilization from synthesis, not %.0f%%" \
            [expr {100 * $start}] [expr {100 * $target_utilization}]]
  } else {
    pass [format "outline gives %.2f%% utilization from synthesis" [expr {100 * $start}]]
  }
}
puts [format "info  placed utilization %.2f%% without spare cells, %.2f%% with them (%.0f um2 cells, %.0f um2 spare cells, %.0f um2 macros, %.0f um2 core)" \
        [expr {100 * ($cell_area + $macro_area) / $core_area}] [expr {100 * ($cell_area + $spare_area + $macro_area) / $core_area}] \
        $cell_area $spare_area $macro_area $core_area]

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

set macros {}
set west_macros {}
set east_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend macros $inst
  }
}
if {[llength $macros] != 9} {
  fail "found [llength $macros] fakeram_256x64, expected 9"
}

set die_centre [expr {[um [$die xMin]] + $die_width / 2.0}]

# The pin edge is the side of the macro where its signal pins lie.
proc pin_edge {inst} {
  set box [$inst getBBox]
  set left 0
  set right 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {abs([$pin xMin] - [$box xMin]) < abs([$pin xMax] - [$box xMax])} {
      incr left
    } else {
      incr right
    }
  }
  if {$left > 0 && $right == 0} {
    return west
  }
  if {$right > 0 && $left == 0} {
    return east
  }
  return mixed
}

foreach inst $macros {
  set name   [$inst getName]
  set box    [$inst getBBox]
  set orient [$inst getOrient]
  set edge   [pin_edge $inst]
  set x      [lindex [centre_of $inst] 0]
  set side   [expr {$x < $die_centre ? "west" : "east"}]

  if {[regexp {gen_bank\\?\[([0-9]+)\\?\]} $name -> bank]} {
    set expected [expr {$bank % 2 == 0 ? "west" : "east"}]
    set label "bank $bank"
  } elseif {[string match "*u_influence*" $name]} {
    set expected west
    set label "influence SRAM"
  } else {
    fail "$name is neither a bank nor the influence SRAM"
    continue
  }
  set expected_orient [expr {$expected eq "west" ? "MY" : "R0"}]
  set expected_edge   [expr {$expected eq "west" ? "east" : "west"}]

  set problems {}
  if {$side ne $expected} {
    lappend problems "on the $side side"
  }
  if {$orient ne $expected_orient} {
    lappend problems "orientation $orient"
  }
  if {$edge ne $expected_edge} {
    lappend problems "pins on the $edge edge"
  }
  if {[$box yMax] != [$core yMax]} {
    lappend problems [format "top %.3f um below the core edge" [um [expr {[$core yMax] - [$box yMax]}]]]
  }
  if {[llength $problems] > 0} {
    fail "$label: [join $problems {, }]"
  } else {
    pass "$label: $side, $orient, pins facing the centre, flush north"
  }

  if {$expected eq "west"} {
    lappend west_macros [list $inst $x]
  } else {
    lappend east_macros [list $inst $x]
  }

  # Pin channel
  if {$expected_edge eq "east"} {
    set channel_left  [$box xMax]
    set channel_right [expr {[$box xMax] + round($channel_width * $units)}]
  } else {
    set channel_left  [expr {[$box xMin] - round($channel_width * $units)}]
    set channel_right [$box xMin]
  }
  set blocked {}
  if {$channel_left < [$core xMin] || $channel_right > [$core xMax]} {
    lappend blocked "the core edge"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < $channel_right && $channel_left < [$other_box xMax] &&
        [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
      lappend blocked [$other getName]
    }
  }
  if {[llength $blocked] > 0} {
    fail "$label: pin channel of $channel_width um cut by [join $blocked {, }]"
  } else {
    pass "$label: pin channel of $channel_width um free"
  }
}

# Macro pins on the M4 tracks
set m4_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] track_origin track_count track_step
set off_track 0
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {($centre - $track_origin) % $track_step != 0} {
      incr off_track
    }
  }
}
if {$off_track > 0} {
  fail "$off_track SRAM pins lie off the M4 tracks"
} else {
  pass "every SRAM signal pin on an M4 track"
}

# The influence SRAM sits next to lane 0, so it is the innermost on the west.
set west_sorted [lsort -real -index 1 $west_macros]
if {[llength $west_sorted] > 0} {
  set innermost [lindex $west_sorted end 0]
  if {![string match "*u_influence*" [$innermost getName]]} {
    fail "innermost west SRAM is [$innermost getName], not the influence SRAM"
  } else {
    pass "influence SRAM innermost on the west side"
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set west_end [$core xMin]
foreach entry $west_macros {
  set west_end [expr {max($west_end, [[[lindex $entry 0] getBBox] xMax])}]
}
set east_start [$core xMax]
foreach entry $east_macros {
  set east_start [expr {min($east_start, [[[lindex $entry 0] getBBox] xMin])}]
}

set pin_failures 0
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match "grid_in_*" $name]} {
    set expected north
  } elseif {[string match "grid_out_*" $name]} {
    set expected south
  } else {
    set expected west
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    fail "pin $name is not placed"
    incr pin_failures
    continue
  }
  foreach bpin $bpins {
    set box [$bpin getBBox]
    set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
    if {[$box yMax] == [$die yMax]} {
      set side north
    } elseif {[$box yMin] == [$die yMin]} {
      set side south
    } elseif {[$box xMin] == [$die xMin]} {
      set side west
    } elseif {[$box xMax] == [$die xMax]} {
      set side east
    } else {
      set side inside
    }
    incr pin_count
    if {$side ne $expected} {
      fail "pin $name on the $side edge, expected $expected"
      incr pin_failures
    } elseif {$side ne "west" && ([$box xMin] < $west_end || [$box xMax] > $east_start)} {
      fail "pin $name lies over an SRAM row, not in the centre span"
      incr pin_failures
    }
    if {[$layer getRoutingLevel] > [[[[ord::get_db] getTech] findLayer $top_routing_layer] getRoutingLevel]} {
      fail "pin $name on [$layer getName], above $top_routing_layer"
      incr pin_failures
    }
  }
}
if {$pin_failures == 0} {
  pass "$pin_count pins: grid_in_* north and grid_out_* south in the centre span, the rest west"
}

# ----------------------------------------------------------------------------
# Routing layers in the flow settings
# ----------------------------------------------------------------------------

set config_file [file join $project_root flow config.mk]
set settings [dict create]
set handle [open $config_file]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*export\s+(MIN_ROUTING_LAYER|MAX_ROUTING_LAYER)\s*\??=\s*(\S+)} $line -> key value]} {
    dict set settings $key $value
  }
}
close $handle
if {![dict exists $settings MAX_ROUTING_LAYER] || [dict get $settings MAX_ROUTING_LAYER] ne $top_routing_layer} {
  fail "flow/config.mk does not set MAX_ROUTING_LAYER = $top_routing_layer"
} elseif {![dict exists $settings MIN_ROUTING_LAYER]} {
  fail "flow/config.mk does not set MIN_ROUTING_LAYER"
} else {
  pass "routing layers [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER] in flow/config.mk"
}

# ----------------------------------------------------------------------------
# Register file distance rule
# ----------------------------------------------------------------------------

check_regfile_distance $distance_limit

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Port that clocks a register, through clock gates and buffers
proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    return ""
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    lassign $driver kind object
    if {$kind eq "port"} {
      return $object
    }
    set cell [$object getInst]
    set next "NULL"
    foreach input [$cell getITerms] {
      if {![$input isInputSignal]} {
        continue
      }
      if {[string match "ICG*" [[$cell getMaster] getName]] && [[$input getMTerm] getName] ne "CLK"} {
        continue
      }
      set next [$input getNet]
    }
    set net $next
  }
  return ""
}

# Spare flops stay out of the chains until an ECO connects them.
set scan_flops [dict create]
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match "spare_*" [$inst getName]]} {
    incr spare_flops
  } else {
    dict set scan_flops $inst 0
  }
}
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && [$master getType] ne "BLOCK" &&
      ![string match "SDFH*" [$master getName]] && ![string match "ICG*" [$master getName]]} {
    incr plain_flops
  }
}
if {$plain_flops > 0} {
  fail "$plain_flops flops are not scan flops"
}

# Follows one chain from its scan input, through buffers, from QN to SI.
proc trace_chain {index} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL"} {
    return [list error "no port scan_in\[$index\]"]
  }
  set net [$bterm getNet]
  set chain {}
  for {set step 0} {$step < 100000} {incr step} {
    if {$net eq "NULL"} {
      return [list error "chain $index breaks after [llength $chain] flops"]
    }
    foreach out [$net getBTerms] {
      if {[$out getName] eq "scan_out\[$index\]"} {
        return [list ok $chain]
      }
    }
    set next "NULL"
    set hits 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[string match "SDFH*" [[$inst getMaster] getName]] && $pin eq "SI"} {
        lappend chain $inst
        set next [[$inst findITerm QN] getNet]
        incr hits
      } elseif {[string match "BUF*" [[$inst getMaster] getName]] ||
                [string match "INV*" [[$inst getMaster] getName]]} {
        set candidate [[$inst findITerm Y] getNet]
        if {[llength [$candidate getBTerms]] > 0 || [scan_loads $candidate]} {
          set next $candidate
          incr hits
        }
      }
    }
    if {$hits != 1} {
      return [list error "chain $index forks or ends after [llength $chain] flops ($hits successors)"]
    }
    set net $next
  }
  return [list error "chain $index does not end"]
}

# True if the net reaches a scan input or a scan output, through buffers.
# Every buffer and inverter is followed, because hold repair can leave a
# buffer towards the next SI on a net that also drives mission logic.
proc scan_loads {net} {
  set level [list $net]
  for {set depth 0} {$depth < 16 && [llength $level] > 0} {incr depth} {
    set next {}
    foreach net $level {
      foreach bterm [$net getBTerms] {
        if {[string match "scan_out*" [$bterm getName]]} {
          return 1
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match "SDFH*" $master] && [[$iterm getMTerm] getName] eq "SI"} {
          return 1
        }
        if {[string match "BUF*" $master] || [string match "INV*" $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    set level $next
  }
  return 0
}

if {[dict size $scan_flops] == 0} {
  fail "no scan flops in the database"
} else {
  set chain_failures 0
  set lengths {}
  for {set index 0} {$index < $chain_count} {incr index} {
    lassign [trace_chain $index] status result
    if {$status ne "ok"} {
      fail $result
      incr chain_failures
      continue
    }
    set clocks [dict create]
    foreach inst $result {
      dict set clocks [clock_port $inst] 1
      if {[dict exists $scan_flops $inst] && [dict get $scan_flops $inst] != 0} {
        fail "[$inst getName] is in more than one chain"
        incr chain_failures
      }
      dict set scan_flops $inst [expr {$index + 1}]
    }
    if {[dict size $clocks] != 1} {
      fail "chain $index mixes clocks [join [dict keys $clocks] {, }]"
      incr chain_failures
    }
    if {[llength $result] > 0 && [string match "*sync_stage1*" [[lindex $result end] getName]]} {
      fail "chain $index ends on the synchronizer stage [[lindex $result end] getName]"
      incr chain_failures
    }
    lappend lengths "$index:[llength $result]:[join [dict keys $clocks] {}]"
  }
  set orphans 0
  dict for {inst chain} $scan_flops {
    if {$chain == 0} {
      incr orphans
    }
  }
  if {$orphans > 0} {
    fail "$orphans scan flops are in no chain"
    incr chain_failures
  }
  if {$chain_failures == 0} {
    pass "$chain_count scan chains, one clock each, none ending on a synchronizer first stage ([join $lengths { }]), $spare_flops spare flops outside them"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures] > 0} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: all checks passed"
exit 0
