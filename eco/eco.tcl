# ============================================================================
# eco.tcl  Core-reset interrupt in metal on release 1.3
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name in the release 1.3 database"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name in the release 1.3 database"
  }
  return $net
}

# ----------------------------------------------------------------------------
# The change
# ----------------------------------------------------------------------------

# Every connection as instance, pin, net in 1.3 and net in 1.4. The spares
# come from spare_control_00 at the south-west corner, which lies within
# 30 um of every net below. New nets start with eco_.
#
#   eco_irq_enable_n    QN of CORE_RESET_IRQ_EN
#   eco_irq_load        write of IRQ_ENABLE with strobe 0 (nload xor nrst)
#   eco_irq_hold        bit held or loaded
#   eco_irq_clear_n     low in reset, or with nothing to keep
#   eco_irq_next        next state of CORE_RESET_IRQ_EN
#   eco_done_enable     DONE_IRQ_EN or the reset term
#   eco_reset_irq       CORE_RESET_SEEN and CORE_RESET_IRQ_EN
#   eco_done_or_reset_n
#   eco_done_or_reset   DONE or the reset term
#   eco_read_mux_n      IRQ_ENABLE bit 1 or STATUS bit 1, by address bit 0
#   eco_read_mux
set tie_net spare_control_00_tie_low
set connections {
  {spare_control_00_11 CLK spare_control_00_tie_low clknet_4_1_0_axi_clk}
  {spare_control_00_11 SE  spare_control_00_tie_low net8236}
  {spare_control_00_11 SI  spare_control_00_tie_low _05000_}
  {spare_control_00_11 D   spare_control_00_tie_low eco_irq_next}
  {spare_control_00_11 QN  {}                       eco_irq_enable_n}
  {hold9093            A   _05000_                  eco_irq_enable_n}

  {spare_control_00_10 A   spare_control_00_tie_low _48176_}
  {spare_control_00_10 B   spare_control_00_tie_low net8228}
  {spare_control_00_10 Y   {}                       eco_irq_load}
  {spare_control_00_03 A   spare_control_00_tie_low eco_irq_enable_n}
  {spare_control_00_03 B   spare_control_00_tie_low _48176_}
  {spare_control_00_03 Y   {}                       eco_irq_hold}
  {spare_control_00_04 A   spare_control_00_tie_low net8228}
  {spare_control_00_04 B   spare_control_00_tie_low eco_irq_hold}
  {spare_control_00_04 Y   {}                       eco_irq_clear_n}
  {spare_control_00_07 A1  spare_control_00_tie_low _08218_}
  {spare_control_00_07 A2  spare_control_00_tie_low eco_irq_load}
  {spare_control_00_07 B   spare_control_00_tie_low eco_irq_clear_n}
  {spare_control_00_07 Y   {}                       eco_irq_next}

  {spare_control_00_08 A1  spare_control_00_tie_low _04999_}
  {spare_control_00_08 A2  spare_control_00_tie_low eco_irq_enable_n}
  {spare_control_00_08 B   spare_control_00_tie_low _04998_}
  {spare_control_00_08 Y   {}                       eco_done_enable}
  {spare_control_00_05 A   spare_control_00_tie_low _04999_}
  {spare_control_00_05 B   spare_control_00_tie_low eco_irq_enable_n}
  {spare_control_00_05 Y   {}                       eco_reset_irq}
  {spare_control_00_06 A   spare_control_00_tie_low net6577}
  {spare_control_00_06 B   spare_control_00_tie_low eco_reset_irq}
  {spare_control_00_06 Y   {}                       eco_done_or_reset_n}
  {spare_control_00_01 A   spare_control_00_tie_low eco_done_or_reset_n}
  {spare_control_00_01 Y   {}                       eco_done_or_reset}
  {_91404_             A   _39772_                  eco_done_enable}
  {_91404_             B   net6577                  eco_done_or_reset}

  {spare_control_00_09 A1  spare_control_00_tie_low _17671_}
  {spare_control_00_09 A2  spare_control_00_tie_low net7153}
  {spare_control_00_09 B1  spare_control_00_tie_low _08205_}
  {spare_control_00_09 B2  spare_control_00_tie_low eco_irq_enable_n}
  {spare_control_00_09 Y   {}                       eco_read_mux_n}
  {spare_control_00_00 A   spare_control_00_tie_low eco_read_mux_n}
  {spare_control_00_00 Y   {}                       eco_read_mux}
  {_82337_             A   net7153                  eco_read_mux}
  {_82337_             B   _08205_                  _08206_}
}

# The spare flop becomes the register of the patched RTL, under the name
# that synthesis gives it, so that equivalence, scan and the layout checks
# take it for a function flop.
set register_spare spare_control_00_11
set register_name  {u_axi.core_reset_irq_enable$_SDFFE_PP0P_}

# ----------------------------------------------------------------------------
# Guides for the incremental route
# ----------------------------------------------------------------------------

# The incremental global route needs a global route of this session. It
# writes guides only, and the detailed wires stay.
global_route -congestion_iterations 30
global_route -start_incremental

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

set changed [dict create]
dict set changed $tie_net [find_net $tie_net]

# The tie net and the logic spares are dont_touch, which also bars their
# connections from changing. The marks are lifted for the change and set
# again after it.
set marked {}
foreach object [concat [list [find_net $tie_net]] [lmap connection $connections {find_inst [lindex $connection 0]}]] {
  if {[$object isDoNotTouch] && $object ni $marked} {
    $object setDoNotTouch 0
    lappend marked $object
  }
}

foreach connection $connections {
  lassign $connection inst_name pin_name old_name new_name
  set inst  [find_inst $inst_name]
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "ECO: $inst_name has no pin $pin_name"
  }

  set net [$iterm getNet]
  set now [expr {$net eq "NULL" ? {} : [$net getName]}]
  if {$now ne $old_name} {
    error "ECO: $inst_name/$pin_name is on '$now', not on '$old_name' as in release 1.3"
  }
  if {$net ne "NULL"} {
    $iterm disconnect
    dict set changed $now $net
  }

  set net [$block findNet $new_name]
  if {$net eq "NULL"} {
    if {![string match "eco_*" $new_name]} {
      error "ECO: no net $new_name in the release 1.3 database"
    }
    set net [odb::dbNet_create $block $new_name]
    $net setSigType SIGNAL
  }
  $iterm connect $net
  dict set changed $new_name $net
}

# Only spares are taken, and each one whole
set used [dict create]
foreach connection $connections {
  set inst_name [lindex $connection 0]
  if {[string match "spare_*" $inst_name]} {
    dict set used $inst_name 1
  }
}
dict for {inst_name _} $used {
  foreach iterm [[find_inst $inst_name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getName] eq $tie_net} {
      error "ECO: $inst_name/[[$iterm getMTerm] getName] is still on $tie_net"
    }
  }
}

foreach object $marked {
  $object setDoNotTouch 1
}

set register [find_inst $register_spare]
if {![$register rename $register_name]} {
  error "ECO: $register_spare cannot be renamed $register_name"
}

# ----------------------------------------------------------------------------
# Route of the changed nets
# ----------------------------------------------------------------------------

set cleared 0
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "ECO: [dict size $used] spares used, [dict size $changed] nets changed, wires of $cleared taken off"
puts "ECO: changed nets [lsort [dict keys $changed]]"

global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_6_eco.rpt

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
  -or_seed $::env(OR_SEED) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
if {![design_is_routed]} {
  error "ECO: unrouted nets remain"
}

# ----------------------------------------------------------------------------
# Spares used
# ----------------------------------------------------------------------------

# Each used spare against the nets that it joins, as they were in 1.3: the
# Manhattan distance from the spare's centre to the nearest pin of each net
# that is not a used spare. A net made of used spares only is measured to
# the nearest other spare on it.
set start [odb::dbDatabase_create]
odb::read_db $start $::env(RESULTS_DIR)/6_eco_start.odb
set start_block [[$start getChip] getBlock]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set report [open $::env(REPORTS_DIR)/spares_used.txt w]
puts $report [format "%-22s %-22s %-18s %-42s %8s  %s" spare master group instance reach_um nets]
set used_names [dict keys $used]
dict for {inst_name _} $used {
  set inst [expr {$inst_name eq $register_spare ? [find_inst $register_name] : [find_inst $inst_name]}]
  lassign [centre $inst] x y
  set worst 0
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set pins {}
    set start_net [$start_block findNet $name]
    if {$start_net ne "NULL"} {
      foreach other [$start_net getITerms] {
        if {[[$other getInst] getName] ni $used_names} {
          lappend pins [$other getInst]
        }
      }
    }
    if {[llength $pins] == 0} {
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lappend pins [$other getInst]
        }
      }
    }
    set nearest {}
    foreach other $pins {
      lassign [centre $other] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$nearest eq {} || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest eq {}} {
      error "ECO: $inst_name joins $name, which reaches no other cell"
    }
    set worst [expr {max($worst, $nearest)}]
    lappend nets [format "%s=%.2f" $name [expr {double($nearest) / $dbu}]]
  }
  regexp {^(spare_[a-z]+_[0-9]+)_} $inst_name -> group
  puts $report [format "%-22s %-22s %-18s %-42s %8.2f  %s" $inst_name [[$inst getMaster] getName] \
                  $group [$inst getName] [expr {double($worst) / $dbu}] [join $nets " "]]
}
puts $report "used [dict size $used]"
close $report

# ----------------------------------------------------------------------------
# Database for the finishing stage
# ----------------------------------------------------------------------------

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
