# ============================================================================
# ports.tcl  Port registers fixed beside their pins
# ============================================================================

# Clocks, resets, scan ports and the ready inputs of the outgoing channels
# have no port register.
set ::port_exempt {clk axi_clk rst_n s_axi_aresetn scan_en scan_in* scan_out*
                   grid_out_ready s_axi_bready s_axi_rready}

# Rows along the north and south core edges kept free of the register-file
# fences for the grid port registers
set ::port_band_rows 6

proc port_is_exempt {name} {
  foreach pattern $::port_exempt {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc port_is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match "BUF*" $master] || [string match "INV*" $master]}]
}

proc port_is_flop {inst} {
  return [string match "SDFH*" [[$inst getMaster] getName]]
}

proc port_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Loads of a net, seen through buffers and inverters
proc port_loads {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[port_is_repeater $inst]} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# An input's registers take it on D through buffers, inverters and at most
# three gates of their enable logic. An output's register drives it from QN
# through buffers and inverters. Returns {register {pins}} and the
# inverters between each output register and its pin.
proc port_registers {} {
  set block [ord::get_db_block]
  set registers [dict create]
  set inverters [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[port_is_exempt $name] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT"} {
      set pending [list [list $net 0]]
      while {[llength $pending] > 0} {
        lassign [lindex $pending end] net depth
        set pending [lrange $pending 0 end-1]
        foreach load [port_loads $net] {
          set inst [$load getInst]
          if {[port_is_flop $inst]} {
            if {[[$load getMTerm] getName] eq "D"} {
              dict lappend registers $inst $bterm
            }
            continue
          }
          if {$depth >= 3 || [[$inst getMaster] isSequential] || [[$inst getMaster] getType] eq "BLOCK"} {
            continue
          }
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [list [$output getNet] [expr {$depth + 1}]]
            }
          }
        }
      }
    } else {
      set chain {}
      set driver [port_driver $net]
      while {$driver ne "" && [port_is_repeater [$driver getInst]]} {
        lappend chain [$driver getInst]
        set driver [port_driver [[[$driver getInst] findITerm A] getNet]]
      }
      if {$driver ne "" && [port_is_flop [$driver getInst]]} {
        dict lappend registers [$driver getInst] $bterm
        dict set inverters [$driver getInst] $chain
      }
    }
  }
  return [list $registers $inverters]
}

# ----------------------------------------------------------------------------
# Legal sites
# ----------------------------------------------------------------------------

# Occupied spans of each row: placed cells and every placement region
proc port_occupancy {} {
  set block [ord::get_db_block]
  set occupied [dict create]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach region [$block getRegions] {
    lappend boxes {*}[$region getBoundaries]
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set spans {}
    foreach box $boxes {
      if {[$box yMax] <= [$row_box yMin] || [$box yMin] >= [$row_box yMax] ||
          [$box xMax] <= [$row_box xMin] || [$box xMin] >= [$row_box xMax]} {
        continue
      }
      lappend spans [list [$box xMin] [$box xMax]]
    }
    dict set occupied $row $spans
  }
  return $occupied
}

# Places an instance FIXED on the free site nearest to x y among the given
# rows, and marks it occupied
proc port_place {inst x y rows occupancy_name} {
  upvar 1 $occupancy_name occupied
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach row $rows {
    set row_box [$row getBBox]
    set site [[$row getSite] getWidth]
    set origin [$row_box xMin]
    set spans [lsort -integer -index 0 [dict get $occupied $row]]
    set start [expr {$origin + int(round(double($x - $width / 2 - $origin) / $site)) * $site}]
    set row_y [$row_box yMin]
    for {set step 0} {$step < 4000} {incr step} {
      foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$candidate < $origin || $candidate + $width > [$row_box xMax]} {
          continue
        }
        set free 1
        foreach span $spans {
          if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
            set free 0
            break
          }
        }
        if {$free} {
          set cost [expr {abs($candidate + $width / 2 - $x) + abs($row_y - $y)}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $row $candidate]
          }
          break
        }
      }
      if {$best ne "" && $step * $site > [lindex $best 0]} {
        break
      }
    }
  }
  if {$best eq ""} {
    error "no free site for [$inst getName]"
  }
  lassign $best cost row candidate
  $inst setOrient [$row getOrient]
  $inst setLocation $candidate [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  dict lappend occupied $row [list $candidate [expr {$candidate + $width}]]
  return $cost
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The registers go on the rows nearest their pins' edge: the outermost rows
# for the grid pins and any row within reach for the west pins. Each output
# register's inverters follow it.
proc port_place_registers {report_file} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set units [$block getDbUnitsPerMicron]
  lassign [port_registers] registers inverters

  set rows [$block getRows]
  set band [expr {$::port_band_rows * [[[lindex $rows 0] getSite] getHeight]}]
  set north_rows {}
  set south_rows {}
  foreach row $rows {
    set box [$row getBBox]
    if {[$box yMax] > [$core yMax] - $band} {
      lappend north_rows $row
    } elseif {[$box yMin] < [$core yMin] + $band} {
      lappend south_rows $row
    }
  }

  set occupied [port_occupancy]
  set report [open $report_file w]
  puts $report [format "%-48s %-6s %9s  %s" register edge distance pins]
  set worst 0.0
  dict for {inst bterms} $registers {
    set bterms [lsort -unique $bterms]
    set sum_x 0.0
    set sum_y 0.0
    set edges {}
    foreach bterm $bterms {
      set box [$bterm getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$pin_y >= [$core yMax]} {
        lappend edges north
      } elseif {$pin_y <= [$core yMin]} {
        lappend edges south
      } else {
        lappend edges west
      }
    }
    set x [expr {int($sum_x / [llength $bterms])}]
    set y [expr {int($sum_y / [llength $bterms])}]
    set edges [lsort -unique $edges]
    if {[llength $edges] != 1} {
      error "[$inst getName] registers pins on more than one edge ($edges)"
    }
    switch $edges {
      north { set candidates $north_rows }
      south { set candidates $south_rows }
      west  {
        set x [$core xMin]
        set candidates {}
        foreach row $rows {
          if {abs([[$row getBBox] yMin] - $y) < 10 * $units} {
            lappend candidates $row
          }
        }
      }
    }
    set cost [port_place $inst $x $y $candidates occupied]
    set worst [expr {max($worst, double($cost) / $units)}]
    set box [$inst getBBox]
    if {[dict exists $inverters $inst]} {
      foreach inverter [dict get $inverters $inst] {
        port_place $inverter [$box xMax] [$box yMin] $candidates occupied
      }
    }
    puts $report [format "%-48s %-6s %9.2f  %s" [$inst getName] $edges [expr {double($cost) / $units}] \
                    [lmap bterm $bterms {$bterm getName}]]
  }
  close $report
  puts [format "Ports: %d port registers fixed beside their pins, largest offset %.2f um" \
          [dict size $registers] $worst]
  return [dict keys [dict merge $registers $inverters]]
}

# Frees the registers after global placement, so that repair can size them
# and legalization can move them locally.
proc port_release {} {
  set block [ord::get_db_block]
  set released 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getType] eq "CORE" &&
        ([port_is_flop $inst] || [port_is_repeater $inst])} {
      $inst setPlacementStatus PLACED
      incr released
    }
  }
  puts "Ports: $released port cells released for legalization"
}
