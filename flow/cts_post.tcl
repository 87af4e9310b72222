# ============================================================================
# cts_post.tcl  SRAM clocks, constraints and repair after the clock tree
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock net rules
# ----------------------------------------------------------------------------

# Global routing stopped with GRT-0229 (usage 3,416 against a limit of 3,400
# on one vertical edge among the register-file clock buffers) while the 151
# nets kept the builder's non-default rules, and routed with no overflow
# without them (runs/r06_first_route.rst). The clock nets are routed with the
# default width and spacing.
set ruled 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "Clock tree: non-default rule taken off $ruled nets"

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# Each SRAM clock pin is driven by a buffer of its own from the tree three
# levels above the leaf buffer nearest to it. Every SRAM input needs 50 ps of
# hold at every corner, and the earlier clock gives that margin to the hold
# checks and takes it from the read path's capture, which has time to spare.
# The 25 fF clock pin sits behind the buffer, because on the upper tree net
# itself it slowed a whole branch by 130 ps.
set sram_clock_levels 3
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set leaves {}
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {![$iterm isOutputSignal] || ![string match "*BUF*" [[$driver getMaster] getName]]} {
      continue
    }
    set parent [[$driver findITerm A] getNet]
    if {$parent ne "NULL"} {
      set box [$driver getBBox]
      dict set leaves $driver [list $parent [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}
if {[dict size $leaves] == 0} {
  error "no register is clocked from a clock buffer"
}

set joined 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  if {[$clock_pin getNet] ne "NULL"} {
    continue
  }
  set pin_box [$clock_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  dict for {driver leaf} $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  for {set level 1} {$level < $sram_clock_levels} {incr level} {
    set driver ""
    foreach iterm [$best getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match "*BUF*" [[$driver getMaster] getName]]} {
      break
    }
    set best [[$driver findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] "sram_clock_buffer_$joined"]
  set buffer_net [odb::dbNet_create $block "sram_clock_$joined"]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $buffer_net
  $clock_pin connect $buffer_net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  incr joined
}
puts "Clock tree: $joined SRAM clock pins on buffers $sram_clock_levels levels above the register leaves"

# ----------------------------------------------------------------------------
# Clock root at the clk pin
# ----------------------------------------------------------------------------

# The tree builder placed its first clk buffer up to 96 um from the pin, so
# the chip's clock driver saw that wire. A buffer beside the pin now drives
# the tree.
set units    [$block getDbUnitsPerMicron]
set core     [$block getCoreArea]
set clk_pin  [$block findBTerm clk]
set pin_box  [$clk_pin getBBox]
set root_x   [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin] + 3 * $units), [$core xMax] - 3 * $units)}]
set root_y   [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin] + 3 * $units), [$core yMax] - 3 * $units)}]
estimate_parasitics -placement
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [[$clk_pin getNet] getName] \
  -location [list [expr {double($root_x) / $units}] [expr {double($root_y) / $units}]] \
  -buffer_name clk_root_buffer -net_name clk_root
puts [format "Clock tree: clk root buffer at (%.2f, %.2f)" [expr {double($root_x) / $units}] [expr {double($root_y) / $units}]]

# ----------------------------------------------------------------------------
# AXI clock balanced against the core clock
# ----------------------------------------------------------------------------

# The axi_clk tree is small and reached its registers about 245 ps before the
# core tree at SS (runs/r05_crossing_balance.rst), so every path from the
# control port into the core needed that much hold delay. A chain of buffers
# at the axi_clk pin delays the whole tree to the core tree's mean arrival.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source /opt/signoff/sdc.tcl

set axi_pin   [$block findBTerm axi_clk]
set pin_box   [$axi_pin getBBox]
set chain_x   [expr {double([[$block getCoreArea] xMin]) / $units + 6.0}]
set chain_y   [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $units}]

proc clock_gaps {} {
  return [list [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow]}] \
               [expr {[mean_clock_arrival clk fast] - [mean_clock_arrival axi_clk fast]}]]
}

# Buffers are added while the next one is predicted, from the delay of the
# last, to bring the larger of the two corners' gaps closer to zero.
lassign [clock_gaps] slow_gap fast_gap
puts [format "Clock balance: axi_clk %.1f ps ahead of clk at SS, %.1f ps at FF" $slow_gap $fast_gap]
set slow_stage 0.0
set fast_stage 0.0
set inserted   0
while {$inserted == 0 ||
       max(abs($slow_gap - $slow_stage), abs($fast_gap - $fast_stage)) < max(abs($slow_gap), abs($fast_gap))} {
  if {$inserted >= 40} {
    error [format "axi_clk still %.1f ps ahead of clk after %d buffers" $slow_gap $inserted]
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[$axi_pin getNet] getName] \
    -location [list $chain_x $chain_y] \
    -buffer_name axi_clk_delay_$inserted -net_name axi_clk_delay_$inserted
  incr inserted
  estimate_parasitics -placement
  lassign [clock_gaps] slow_next fast_next
  set slow_stage [expr {$slow_gap - $slow_next}]
  set fast_stage [expr {$fast_gap - $fast_next}]
  if {$slow_stage <= 0.0 || $fast_stage <= 0.0} {
    error "a delay buffer on axi_clk did not delay its tree"
  }
  set slow_gap $slow_next
  set fast_gap $fast_next
}
puts [format "Clock balance: %d buffers on axi_clk, %.1f ps left at SS, %.1f ps at FF" \
        $inserted $slow_gap $fast_gap]

# ----------------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival, which the SDC measures
# once the tree exists.
read_sdc $::env(PME_SDC_FILE)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Scan chains in clock-tree order
# ----------------------------------------------------------------------------

# The chains were stitched by location before the tree existed, so
# neighbours often sat on different leaves, and the launch clock's early
# derate against the capture's late one cost hold buffers on most crossings.
source [file join $::env(PME_ROOT) flow scan_tree.tcl]

set flop_latency [dict create]
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    dict set flop_latency [[sta::sta_to_db_pin $pin] getInst] [dict get $corners fast]
  }
}
scan_restitch_chains [file join $::env(REPORTS_DIR) scan_chains_cts.txt] $flop_latency

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Hold repair may use the kit's hold buffers (HB*xp67), which the platform
# bars to ease congestion. An input port's register lies at its pin, and its
# minimum input delay of 0 at the mean clock arrival asks for about 40 ps at
# FF, which one HB4xp67 gives and a BUFx2 takes four to give.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
