# ============================================================================
# scan.tcl  Scan flop replacement and chain stitching
# ============================================================================

# Chains 0 to 6 shift on clk and chain 7 on axi_clk, as constraints/common.sdc
# expects. SDFH has only QN, so every chain inverts at each flop.

set ::scan_core_chains {0 1 2 3 4 5 6}
set ::scan_axi_chains  {7}
set ::scan_buffer      BUFx2_ASAP7_75t_L

proc scan_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "[$inst getName] has no pin $pin"
  }
  return $iterm
}

# Spare flops have their inputs tied and join a chain only through an ECO.
proc scan_is_flop {inst} {
  return [expr {[string match "SDFH*" [[$inst getMaster] getName]] &&
                ![string match "spare_*" [$inst getName]]}]
}

# ----------------------------------------------------------------------------
# Flop replacement
# ----------------------------------------------------------------------------

proc scan_replace_flops {} {
  set db      [ord::get_db]
  set block   [ord::get_db_block]
  set enable  [[$block findBTerm scan_en] getNet]
  if {$enable eq "NULL"} {
    error "scan_en drives no net"
  }

  set replaced 0
  foreach inst [$block getInsts] {
    set master      [$inst getMaster]
    set master_name [$master getName]
    if {![$master isSequential] || [$master getType] eq "BLOCK"} {
      continue
    }
    if {[string match "ICG*" $master_name] || [string match "SDFH*" $master_name]} {
      continue
    }
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
      error "[$inst getName] is a $master_name, which has no scan replacement"
    }

    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
    if {$scan_master eq "NULL"} {
      error "no SDFHx$drive for threshold $vt"
    }

    # Pins are reconnected by name onto a new instance, because the scan
    # flop has pins that the plain flop lacks.
    set name [$inst getName]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [scan_iterm $scan_inst $pin] connect $net
    }
    [scan_iterm $scan_inst SE] connect $enable
    incr replaced
  }
  puts "Scan: replaced $replaced flops with SDFH"
  return $replaced
}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# Follows a clock pin back through clock gates and buffers to its port.
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach input [$inst getITerms] {
      if {![$input isInputSignal]} {
        continue
      }
      set name [[$input getMTerm] getName]
      if {[string match "ICG*" [[$inst getMaster] getName]] && $name ne "CLK"} {
        continue
      }
      set next [$input getNet]
    }
    set net $next
  }
  return ""
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits the flops into horizontal bands of equal count. Each chain runs east
# along the lower half of its band and back west along the upper half, so both
# ends lie near the scan pins on the west edge.
proc scan_order {flops chain_count} {
  set keyed {}
  foreach inst $flops {
    lassign [scan_centre $inst] x y
    lappend keyed [list $inst $x $y]
  }
  set keyed [lsort -integer -index 2 $keyed]

  set total  [llength $keyed]
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {($chain * $total) / $chain_count}]
    set last  [expr {(($chain + 1) * $total) / $chain_count - 1}]
    set band  [lrange $keyed $first $last]
    set half  [expr {[llength $band] / 2}]
    set lower [lsort -integer -increasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set upper [lsort -integer -decreasing -index 1 [lrange $band $half end]]
    lappend chains [lmap entry [concat $lower $upper] { lindex $entry 0 }]
  }
  return $chains
}

# A synchronizer's first stage must not be the last flop of a chain.
proc scan_fix_end {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match "*sync_stage1*" [[lindex $chain $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "chain holds only synchronizer first stages"
  }
  if {$index != $last} {
    set keep [lindex $chain $index]
    set chain [lreplace $chain $index $index]
    lappend chain $keep
  }
  return $chain
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc scan_buffer_at {name input output location} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::scan_buffer]
  set inst   [odb::dbInst_create $block $master $name]
  [scan_iterm $inst A] connect $input
  [scan_iterm $inst Y] connect $output
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc scan_pin_location {bterm} {
  set box [$bterm getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {max([$box xMin], [$core xMin])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 1000)}]
  return [list $x $y]
}

# Removes the tie cells and buffers left driving nothing once a scan output
# is taken off its constant.
proc scan_remove_dangling {net} {
  if {$net eq "NULL"} {
    return
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return
  }
  set master [[$driver getMaster] getName]
  if {![string match "TIE*" $master] && ![string match "BUF*" $master]} {
    error "scan output was driven by [$driver getName] ($master), not by a constant"
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    scan_remove_dangling $input
  }
}

proc scan_stitch {chain index} {
  set block [ord::get_db_block]

  # Scan input through a buffer to the first flop
  set in_bterm  [$block findBTerm "scan_in\[$index\]"]
  set in_net    [$in_bterm getNet]
  set first_net [odb::dbNet_create $block "scan_in_${index}_buffered"]
  scan_buffer_at "scan_in_buffer_$index" $in_net $first_net [scan_pin_location $in_bterm]
  [scan_iterm [lindex $chain 0] SI] connect $first_net

  # Flop to flop
  for {set position 1} {$position < [llength $chain]} {incr position} {
    set previous [scan_iterm [lindex $chain [expr {$position - 1}]] QN]
    set net [$previous getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_${index}_${position}"]
      $previous connect $net
    }
    [scan_iterm [lindex $chain $position] SI] connect $net
  }

  # Last flop through a buffer to the scan output
  set out_bterm [$block findBTerm "scan_out\[$index\]"]
  set old_net   [$out_bterm getNet]
  set last      [scan_iterm [lindex $chain end] QN]
  set last_net  [$last getNet]
  if {$last_net eq "NULL"} {
    set last_net [odb::dbNet_create $block "scan_out_${index}_internal"]
    $last connect $last_net
  }
  set out_net [odb::dbNet_create $block "scan_out_${index}_buffered"]
  $out_bterm disconnect
  $out_bterm connect $out_net
  scan_buffer_at "scan_out_buffer_$index" $last_net $out_net [scan_pin_location $out_bterm]
  scan_remove_dangling $old_net
}

# Scan flops of each clock
proc scan_domains {} {
  set domains [dict create clk {} axi_clk {}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![scan_is_flop $inst]} {
      continue
    }
    set port [scan_clock_port [scan_iterm $inst CLK]]
    if {![dict exists $domains $port]} {
      error "[$inst getName] is clocked from '$port', not from clk or axi_clk"
    }
    dict lappend domains $port $inst
  }
  return $domains
}

proc scan_stitch_chains {report_file} {
  set block [ord::get_db_block]

  set domains [scan_domains]
  foreach {port chains} [list clk $::scan_core_chains axi_clk $::scan_axi_chains] {
    if {[llength [dict get $domains $port]] < [llength $chains]} {
      error "$port has too few flops for [llength $chains] chains"
    }
  }

  set report [open $report_file w]
  puts $report [format "%-6s %-8s %7s  %-40s %s" chain clock length first last]
  foreach {port indices} [list clk $::scan_core_chains axi_clk $::scan_axi_chains] {
    set chains [scan_order [dict get $domains $port] [llength $indices]]
    foreach chain $chains index $indices {
      set chain [scan_fix_end $chain]
      scan_stitch $chain $index
      puts $report [format "%-6d %-8s %7d  %-40s %s" $index $port [llength $chain] \
                      [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    }
  }
  close $report
  puts "Scan: [dict size $domains] clocks, [llength [concat {*}[dict values $domains]]] flops in 8 chains"
}
