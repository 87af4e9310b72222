# ============================================================================
# scan_tree.tcl  Scan chains restitched in clock-tree order
# ============================================================================

source [file join $::env(PME_ROOT) flow scan.tcl]

# ----------------------------------------------------------------------------
# Restitching by clock tree
# ----------------------------------------------------------------------------

# Drivers of a flop's clock, from the flop up to the clock port
proc scan_tree_path {inst} {
  set path {}
  set net [[scan_iterm $inst CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set path [linsert $path 0 $driver]
    set net [[$driver findITerm [expr {[string match "ICG*" [[$driver getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
  return $path
}

# Flops of one leaf in nearest-neighbour order from a starting point
proc scan_leaf_order {flops x y} {
  set placed {}
  foreach inst $flops {
    lappend placed [list $inst {*}[scan_centre $inst]]
  }
  set order {}
  while {[llength $placed] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach entry $placed {
      lassign $entry inst flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $placed $best] inst x y
    lappend order $inst
    set placed [lreplace $placed $best $best]
  }
  return $order
}

# Depth-first walk of the clock tree. Consecutive flops then share as much of
# the tree as possible, so clock reconvergence pessimism removal covers most
# of the launch and capture clock paths. Siblings are visited latest first, so
# that a chain crosses from a later branch to an earlier one, which adds to
# the hold slack of the crossing.
proc scan_tree_order {flops latency} {
  set children [dict create]
  set members  [dict create]
  set sums     [dict create]
  set counts   [dict create]
  set known    [dict create root 1]
  foreach inst $flops {
    set parent root
    set arrival [dict get $latency $inst]
    foreach node [concat root [scan_tree_path $inst]] {
      if {![dict exists $known $node]} {
        dict set known $node 1
        dict lappend children $parent $node
      }
      dict incr counts $node
      dict set sums $node [expr {[dict exists $sums $node] ? [dict get $sums $node] + $arrival : $arrival}]
      set parent $node
    }
    dict lappend members $parent $inst
  }

  set order {}
  set position [list 0 0]
  set stack [list root]
  while {[llength $stack] > 0} {
    set node [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $members $node]} {
      set leaf [scan_leaf_order [dict get $members $node] {*}$position]
      lappend order {*}$leaf
      set position [scan_centre [lindex $leaf end]]
    }
    if {[dict exists $children $node]} {
      set keyed {}
      foreach child [dict get $children $node] {
        lappend keyed [list $child [expr {[dict get $sums $child] / [dict get $counts $child]}]]
      }
      # The stack pops its last entry first, so the latest child goes last.
      foreach entry [lsort -real -index 1 $keyed] {
        lappend stack [lindex $entry 0]
      }
    }
  }
  return $order
}

# Removes buffers and inverters that drive nothing, starting from the given
# nets and working back towards their drivers
proc scan_remove_unloaded {nets} {
  set removed 0
  set destroyed [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $destroyed $net]} {
      continue
    }
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1} {
      continue
    }
    set driver [[lindex [$net getITerms] 0] getInst]
    set master [[$driver getMaster] getName]
    if {![string match "BUF*" $master] && ![string match "INV*" $master]} {
      continue
    }
    set input [[scan_iterm $driver A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    dict set destroyed $net 1
    incr removed
    if {$input ne "NULL"} {
      lappend nets $input
    }
  }
  return $removed
}

# The first and last flop of a chain are port registers of scan_in and
# scan_out, which must clock within 30 ps of the mean. The two westmost flops
# of the chain within 15 ps of the mean take these places, which also keeps
# the scan port wires short. A synchronizer's first stage never ends a chain.
proc scan_chain_ends {chain latency mean} {
  set candidates {}
  foreach inst $chain {
    if {abs([dict get $latency $inst] - $mean) < 15e-12 && ![string match "*sync_stage1*" [$inst getName]]} {
      lappend candidates [list $inst [lindex [scan_centre $inst] 0]]
    }
  }
  if {[llength $candidates] < 2} {
    error "chain of [llength $chain] flops has no two flops within 15 ps of the mean clock arrival"
  }
  set candidates [lsort -integer -index 1 $candidates]
  set last  [lindex $candidates 0 0]
  set first [lindex $candidates 1 0]
  set middle [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $chain $last] $first]
  return [concat [list $first] $middle [list $last]]
}

# Reconnects every chain in clock-tree order once the tree is built. The
# chain count, the clock of each chain and the rule on synchronizer stages
# stay as at the first stitching, and each clock's flops are cut into chains
# of equal length. LATENCY gives each flop's clock arrival.
proc scan_restitch_chains {report_file latency} {
  set block [ord::get_db_block]

  set domains  [scan_domains]
  set released {}
  dict for {port flops} $domains {
    foreach inst $flops {
      if {![dict exists $latency $inst]} {
        error "no clock arrival for [$inst getName]"
      }
      set input [scan_iterm $inst SI]
      if {[$input getNet] ne "NULL"} {
        lappend released [$input getNet]
      }
      $input disconnect
    }
  }
  for {set index 0} {$index < 8} {incr index} {
    set input [scan_iterm [$block findInst "scan_out_buffer_$index"] A]
    lappend released [$input getNet]
    $input disconnect
  }

  set report [open $report_file w]
  puts $report [format "%-6s %-8s %7s %9s  %-40s %s" chain clock length crossings first last]
  foreach {port indices} [list clk $::scan_core_chains axi_clk $::scan_axi_chains] {
    set flops [dict get $domains $port]
    set domain_mean 0.0
    foreach inst $flops {
      set domain_mean [expr {$domain_mean + [dict get $latency $inst]}]
    }
    set domain_mean [expr {$domain_mean / [llength $flops]}]
    set order [scan_tree_order $flops $latency]
    set total [llength $order]
    set count [llength $indices]
    foreach index $indices {
      set position [lsearch -exact $indices $index]
      set chain [lrange $order [expr {($position * $total) / $count}] \
                   [expr {(($position + 1) * $total) / $count - 1}]]
      set chain [scan_chain_ends $chain $latency $domain_mean]

      set first_net [[scan_iterm [$block findInst "scan_in_buffer_$index"] Y] getNet]
      [scan_iterm [lindex $chain 0] SI] connect $first_net
      set crossings 0
      for {set position 1} {$position < [llength $chain]} {incr position} {
        set previous [lindex $chain [expr {$position - 1}]]
        set current  [lindex $chain $position]
        set output [scan_iterm $previous QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "scan_${index}_$position"]
          $output connect $net
        }
        [scan_iterm $current SI] connect $net
        if {[lindex [scan_tree_path $previous] end] ne [lindex [scan_tree_path $current] end]} {
          incr crossings
        }
      }
      set last [scan_iterm [lindex $chain end] QN]
      set last_net [$last getNet]
      if {$last_net eq "NULL"} {
        set last_net [odb::dbNet_create $block "scan_out_${index}_internal"]
        $last connect $last_net
      }
      [scan_iterm [$block findInst "scan_out_buffer_$index"] A] connect $last_net

      puts $report [format "%-6d %-8s %7d %9d  %-40s %s" $index $port [llength $chain] $crossings \
                      [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    }
  }
  close $report
  set removed [scan_remove_unloaded [lsort -unique $released]]
  puts "Scan: chains restitched in clock-tree order, $removed unloaded buffers removed"
}
