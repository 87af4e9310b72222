# ============================================================================
# layout_rules.tcl  Netlist tracing and rules shared by the checks
# ============================================================================

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL  $message"
}
proc pass {message} {
  puts "pass  $message"
}

# Prints the figures, writes them to the file that FIGURES_VARIABLE names in
# the environment, if set, and exits 1 after any failure.
proc finish_check {check figures figures_variable} {
  dict set figures failures [llength $::failures]
  set pairs {}
  set lines {}
  dict for {key value} $figures {
    lappend pairs "$key=$value"
    lappend lines "$key $value"
  }
  puts "figures [join $pairs]"
  if {[info exists ::env($figures_variable)]} {
    set handle [open $::env($figures_variable) w]
    puts $handle [join $lines "\n"]
    close $handle
    puts "info  figures written to $::env($figures_variable)"
  }
  if {[llength $::failures] > 0} {
    puts "$check: [llength $::failures] failures"
    exit 1
  }
}

# The caller sets ::units from the loaded block.
proc um {value} {
  return [expr {double($value) / $::units}]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
}

# ----------------------------------------------------------------------------
# Netlist tracing
# ----------------------------------------------------------------------------

proc driver_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return ""
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master getType] eq "BLOCK"}]
}

proc is_regfile_flop {inst} {
  return [expr {[is_register $inst] && [string match "*u_regfile.gen_entry*value*" [$inst getName]]}]
}

# Registers in the fan-in cone of a pin, through combinational cells only
proc fanin_registers {iterm} {
  set found {}
  set seen [dict create]
  set queue [list [$iterm getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set driver [driver_of $net]
    if {$driver eq "" || [lindex $driver 0] eq "port"} {
      continue
    }
    set cell [[lindex $driver 1] getInst]
    if {[is_register $cell]} {
      lappend found $cell
      continue
    }
    foreach input [$cell getITerms] {
      if {[$input isInputSignal]} {
        lappend queue [$input getNet]
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Register file distance rule
# ----------------------------------------------------------------------------

# Returns the number of lane input bits and the worst distance in um, or
# no distance if the rule could not be evaluated.
proc check_regfile_distance {limit} {
  set lane_inputs {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[is_register $inst] && [string match {*gen_lane*u_lane.input_[ab]*} $name]} {
      lappend lane_inputs $inst
    }
  }

  set worst 0.0
  set worst_pair ""
  set violations 0
  set broken 0
  foreach lane_flop $lane_inputs {
    set data [$lane_flop findITerm D]
    if {$data eq "NULL"} {
      fail "[$lane_flop getName] has no D pin"
      incr broken
      continue
    }
    lassign [centre_of $lane_flop] lane_x lane_y
    set sources 0
    foreach source [fanin_registers $data] {
      if {![is_regfile_flop $source]} {
        continue
      }
      incr sources
      lassign [centre_of $source] x y
      set distance [expr {abs($x - $lane_x) + abs($y - $lane_y)}]
      if {$distance > $worst} {
        set worst $distance
        set worst_pair "[$lane_flop getName] <- [$source getName]"
      }
      if {$distance > $limit} {
        incr violations
      }
    }
    if {$sources == 0} {
      fail "[$lane_flop getName] has no register-file flop in its fan-in"
      incr broken
    }
  }
  if {[llength $lane_inputs] == 0} {
    fail "no lane input register bits found"
  } elseif {$violations > 0} {
    fail [format "%d register-file flops over %.0f um from their lane input bit, worst %.1f um (%s)" \
            $violations $limit $worst $worst_pair]
  } elseif {$broken == 0} {
    pass [format "%d lane input bits, every register-file flop within %.0f um, worst %.1f um (%s)" \
            [llength $lane_inputs] $limit $worst $worst_pair]
  }
  if {[llength $lane_inputs] == 0 || $broken > 0} {
    return [list [llength $lane_inputs] ""]
  }
  return [list [llength $lane_inputs] $worst]
}
