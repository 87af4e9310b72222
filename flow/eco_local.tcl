# ============================================================================
# eco_local.tcl  One further repair on the routed database, on changed nets
# ============================================================================

# The first ECO routes the whole block again, and the new wires move the
# slew: in r08 it left 36 pins over the limit at FF, 26 of them on two nets,
# where its own estimate before the route had none (runs/r08_second_eco.rst).
# A round of this stage repairs with the parasitics of the last route, keeps
# every cell that the repair does not touch in its place, and takes the wires
# off only the nets whose pins were added, moved or resized, so that the rest
# of the route stands.
#
# PME_ECO_IN names the stem of the database, constraints and parasitics that
# the round reads (5_4_eco first), PME_ECO_OUT the stem that it writes. The
# round writes PME_ECO_OUT.status with the violations that it leaves.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PME_ECO_IN).odb $::env(PME_ECO_IN).sdc

set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set out $::env(RESULTS_DIR)/$::env(PME_ECO_OUT)

proc report_eco_figures {} {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
}

# The SPEF is read, not extracted here: an extraction in this session drops
# the router's patches from the wires that stay (r07).
read_spef -corner slow $::env(RESULTS_DIR)/$::env(PME_ECO_IN).spef
read_spef -corner fast $::env(RESULTS_DIR)/$::env(PME_ECO_IN).spef
report_eco_figures

# Clock pins over the clock slew limit, by net
# The limit is 60 ps at TT. On these wire-bound leaf nets the slow corner's
# slew stays within 5% of it, so 55 ps at SS keeps a margin.
set clock_slew_limit_ps 55.0

proc slow_clock_pins {limit} {
  set nets [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input" || ![get_property $pin is_clock]} {
      continue
    }
    if {[get_property $pin slew_max] > $limit} {
      dict lappend nets [get_nets -of_objects $pin] $pin
    }
  }
  return $nets
}

proc violations {} {
  list slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    clock_slew [llength [concat {*}[dict values [slow_clock_pins $::clock_slew_limit_ps]]]] \
    setup [sta::endpoint_violation_count max] \
    hold [sta::endpoint_violation_count min]
}

proc write_status {file counts} {
  set total 0
  foreach {kind count} $counts {
    incr total $count
  }
  set f [open $file w]
  puts $f "$counts total $total"
  close $f
  puts "ECO_LOCAL status: $counts total $total"
  return $total
}

# Load pins whose slew is above the share of the limit, by net: a dictionary
# from each net's database object to its sign-off timing object.
proc slow_nets {share} {
  set limit_ps 320.0
  set nets [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    if {[get_property $pin slew_max] > $share * $limit_ps} {
      set net [get_nets -of_objects $pin]
      if {$net ne ""} {
        dict set nets [sta::sta_to_db_net $net] $net
      }
    }
  }
  return $nets
}

# repair_design reads the slew of a load through its own wire estimate, and
# with extracted parasitics it passed over a net of 33 loads whose far pins
# stood at 351 ps (r09, first round): the route's resistance was not in its
# view. Each such net is split here: the loads slower than the net's median
# go behind a new buffer at their centroid, so that the driver no longer
# sees their wire.
proc split_slow_nets {share} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  dict for {dbnet net} [slow_nets $share] {
    set name [$dbnet getName]
    if {[$dbnet getFirstOutput] eq "NULL" || [$dbnet getSigType] eq "CLOCK"} {
      puts "ECO_LOCAL split: $name left alone (driven by a port, or a clock)"
      continue
    }
    set slews {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      lappend slews [list $pin [get_property $pin slew_max]]
    }
    set slews [lsort -real -index 1 $slews]
    set median [lindex $slews [expr {[llength $slews] / 2}] 1]
    set far {}
    set x 0.0
    set y 0.0
    foreach entry $slews {
      lassign $entry pin slew
      if {$slew >= $median} {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok px py
        lappend far $pin
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
      }
    }
    set n [llength $far]
    set x [expr {$x / $n / $dbu}]
    set y [expr {$y / $n / $dbu}]
    set cell [expr {$n > 8 ? "BUFx6f_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
    incr count
    insert_buffer -net $net -load_pins $far -buffer_cell $cell \
      -location [list $x $y] -buffer_name eco_split_$count -net_name eco_split_net_$count
    puts [format "ECO_LOCAL split: %s, %d of %d loads behind %s at (%.1f, %.1f), worst %.0f ps" \
      $name $n [llength $slews] $cell $x $y [lindex $slews end 1]]
  }
  return $count
}

# The tree is built on estimated wires. In the first build with spare cells
# the route of one register-file leaf net took its two far flops to 72 ps at
# TT, where the tree's estimate had given 36 ps at SS. Such pins go behind a
# buffer of their own at their centroid, on the same leaf.
proc split_slow_clock_nets {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  dict for {net pins} [slow_clock_pins $limit] {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    set n [llength $pins]
    set x [expr {$x / $n / $dbu}]
    set y [expr {$y / $n / $dbu}]
    incr count
    insert_buffer -net $net -load_pins $pins -buffer_cell BUFx4_ASAP7_75t_L \
      -location [list $x $y] -buffer_name eco_clock_split_$count -net_name eco_clock_split_net_$count
    [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
    puts [format "ECO_LOCAL clock split: %s, %d loads behind BUFx4 at (%.1f, %.1f)" [get_full_name $net] $n $x $y]
  }
  return $count
}

# The repair and the route of the changed nets.
proc repair_and_route {block} {
  # The incremental global route below needs a global route of this session.
  # It writes guides only; the detailed wires stay.
  global_route -congestion_iterations 30

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  remove_fillers
  global_route -start_incremental
  # New nets have no parasitics until they are routed (EST-0027), so a buffer
  # that the repair adds is judged without its wire: in the first trial its
  # net came out at 342 ps. The next round repairs it with its route.
  split_slow_clock_nets $::clock_slew_limit_ps
  split_slow_nets 0.85
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin 10
  # A hold margin of 5 ps left -4.2 ps after the route of the first trial.
  repair_timing -hold -hold_margin 8

  # Only new and resized cells move in the legalization.
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set changed [dict create]
  set touched 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    incr touched
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
      }
    }
  }
  set cleared 0
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "ECO_LOCAL: $touched cells added, moved or resized;\
    [dict size $changed] nets changed, wires of $cleared taken off"

  global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_$::env(PME_ECO_OUT).rpt

  detailed_route -output_drc $::env(REPORTS_DIR)/$::env(PME_ECO_OUT)_drc.rpt \
    -or_seed $::env(OR_SEED) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -verbose 1
  check_antennas -report_file $::env(REPORTS_DIR)/$::env(PME_ECO_OUT)_antennas.log
  if {![design_is_routed]} {
    error "ECO_LOCAL left unrouted nets"
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
}

# A clean input is passed on as it is.
set counts [violations]
if {[write_status $out.before $counts] == 0} {
  file copy -force $::env(RESULTS_DIR)/$::env(PME_ECO_IN).odb $out.odb
  file copy -force $::env(RESULTS_DIR)/$::env(PME_ECO_IN).sdc $out.sdc
  file copy -force $::env(RESULTS_DIR)/$::env(PME_ECO_IN).spef $out.spef
  write_status $out.status $counts
} else {
  repair_and_route $block
  # Written before the extraction, as in flow/eco.tcl.
  orfs_write_db $out.odb
  orfs_write_sdc $out.sdc

  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out.spef
  read_spef -corner slow $out.spef
  read_spef -corner fast $out.spef
  report_eco_figures
  write_status $out.status [violations]
}
