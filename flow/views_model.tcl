# ============================================================================
# views_model.tcl  Liberty timing models of one mode and corner
# ============================================================================

# Each corner has a session of its own, because with both loaded the FF model
# takes the SS clock-to-output delays.
set mode   $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set views  $::env(VIEWS_DIR)

source $::env(PME_ROOT)/flow/views_libraries.tcl
foreach file [dict get $corner_libraries $corner] {
  read_liberty $file
}
set name singaraja_pme_${mode}_$corner

read_db $::env(VIEWS_ODB)
read_spef $views/singaraja_pme.spef

# Input drivers
# The chip times its own driver into each pin, so the model must start at the
# pin. The BUFx4 that common.sdc puts on every input would add its delay to the
# clock tree and to every arc. OpenSTA cannot remove a driving cell, and a
# later set_input_transition does not override one, so set_driving_cell does
# nothing while the constraints are read. The clock pins take the transition
# that the BUFx4 gives them in the block, from the budget step.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}

# Output loads
# OpenSTA keeps each net's reduced parasitics, with the port loads of the
# first timing, until the net's parasitics are read again. The constraints'
# loads would stay in every later timing, so set_load does nothing while they
# are read.
rename set_load sdc_set_load
proc set_load {args} {}

set clock_tree_built 1
read_sdc $::env(PME_ROOT)/constraints/$mode.sdc
source $views/abstract/clock_transitions_${mode}_$corner.sdc
nominal_derates

rename set_driving_cell ""
rename sdc_set_driving_cell set_driving_cell
rename set_load ""
rename sdc_set_load set_load

# ----------------------------------------------------------------------------
# Input checks against the pin transition
# ----------------------------------------------------------------------------

# write_timing_model gives scalar setup and hold values, so it runs once for
# each input transition and the values become tables.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_inputs [lmap port [get_ports * -filter "direction == input"] {
  if {[get_full_name $port] in $clock_ports} continue
  set port
}]

set transitions {5 10 20 40 80 160}
file mkdir $views/abstract
foreach transition $transitions {
  set_input_transition $transition $data_inputs
  write_timing_model -library_name $name -cell_name singaraja_pme \
    $views/abstract/${name}_raw_$transition.lib
}

proc read_checks {file} {
  set checks {}
  set input [open $file]
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\) \{} $line -> edge]} {
      gets $input line
      if {![regexp {^\s*values\("([-0-9.eE+]+)"\);} $line -> value]} {
        error "$file: no scalar value after $pin $type $edge: $line"
      }
      dict set checks [list $pin $related $type $edge] $value
    }
  }
  close $input
  return $checks
}

set checks {}
foreach transition $transitions {
  dict for {key value} [read_checks $views/abstract/${name}_raw_$transition.lib] {
    dict lappend checks $key $value
  }
}
dict for {key values} $checks {
  if {[llength $values] != [llength $transitions]} {
    error "$name: check $key found at [llength $values] of [llength $transitions] input transitions"
  }
}

# ----------------------------------------------------------------------------
# Clock to output against the load
# ----------------------------------------------------------------------------

# write_timing_model scales only the port driver's delay with the load, and
# the port wire keeps its delay at no load. That was up to 21 ps fast on the
# long grid_out nets. Each load is timed in the block instead, after the
# parasitics are read again.
proc port_timing {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found  {}
  foreach edge {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set arrival [sta::time_sta_ui [[$paths next] arrival]]
        if {[dict exists $found $edge $side]} {
          set arrival [tcl::mathfunc::$side $arrival [dict get $found $edge $side]]
        }
        dict set found $edge $side $arrival
      }
      $paths finish
      dict set found $edge ${side}_slew [get_property $pin slew_${side}_$edge]
    }
  }
  return $found
}

set loads   {0 1.25 2.5 5 10 20 40 80}
set outputs [get_ports * -filter "direction == output"]
set timing  {}
foreach load $loads {
  set_load $load $outputs
  read_spef $views/singaraja_pme.spef
  # The slack query updates the timing, which the path iterator does not.
  get_property [lindex $outputs 0] slack_max
  foreach port $outputs {
    dict set timing [get_full_name $port] $load [port_timing [sta::get_port_pin $port]]
  }
}

# ----------------------------------------------------------------------------
# Models for max and min paths
# ----------------------------------------------------------------------------

# The min model holds each output's earliest change, because one Liberty arc
# has one delay.
proc table {indent axis values} {
  set axis   [join [lmap value $axis {format %.5f $value}] ", "]
  set values [join [lmap value $values {format %.5f $value}] ", "]
  return [list "${indent}index_1(\"$axis\");" "${indent}values(\"$values\");"]
}

set base $views/abstract/${name}_raw_[lindex $transitions 0].lib
foreach {suffix side} {"" max _min min} {
  set input  [open $base]
  set output [open $views/$name$suffix.lib w]
  set replaced 0
  set templates 0
  while {[gets $input line] >= 0} {
    if {[regexp {^library \(} $line]} {
      set line "library ($name$suffix) \{"
    } elseif {[regexp {^\s*lu_table_template\(} $line]} {
      while {![regexp {^\s*\}} $line]} {
        gets $input line
      }
      continue
    } elseif {[regexp {^(\s*)type \(} $line -> indent] && !$templates} {
      puts $output "${indent}lu_table_template(input_transition) \{"
      puts $output "${indent}  variable_1 : constrained_pin_transition;"
      puts $output "${indent}  index_1(\"[join $transitions {, }]\");"
      puts $output "${indent}\}"
      puts $output "${indent}lu_table_template(output_load) \{"
      puts $output "${indent}  variable_1 : total_output_net_capacitance;"
      puts $output "${indent}  index_1(\"[join $loads {, }]\");"
      puts $output "${indent}\}"
      set templates 1
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set direction ""
    } elseif {[regexp {^\s*direction : (\w+);} $line -> direction]} {
    } elseif {[regexp {^\s*capacitance : ([0-9.]+);} $line -> capacitance]} {
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
      if {$direction eq "output" && $type ne "rising_edge"} {
        error "$name: output $pin has a $type arc, only rising_edge is modelled"
      }
    } elseif {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{} $line -> indent edge]} {
      gets $input line
      gets $input closing
      if {![string match *values* $line] || [string trim $closing] ne "\}"} {
        error "$name: unexpected check table at $pin: $line $closing"
      }
      puts $output "$indent${edge}_constraint(input_transition) \{"
      foreach row [table "$indent  " $transitions [dict get $checks [list $pin $related $type $edge]]] {
        puts $output $row
      }
      puts $output "$indent\}"
      incr replaced
      continue
    } elseif {[regexp {^(\s*)(cell_|)(rise|fall)(_transition|)\(template_\d+\) \{} $line -> indent cell edge slew] \
                && $direction eq "output"} {
      if {($cell eq "") == ($slew eq "")} {
        error "$name: unexpected table at $pin: $line"
      }
      while {![regexp {^\s*\}} $line]} {
        gets $input line
      }
      set start [lindex [[get_clocks $related] waveform] 0]
      set values [lmap load $loads {
        set point [dict get $timing $pin $load $edge]
        expr {$slew eq "" ? [dict get $point $side] - $start : [dict get $point ${side}_slew]}
      }]
      set axis [lmap load $loads {expr {$capacitance + $load}}]
      puts $output "$indent[expr {$slew eq "" ? "cell_$edge" : "${edge}_transition"}](output_load) \{"
      foreach row [table "$indent  " $axis $values] {
        puts $output $row
      }
      puts $output "$indent\}"
      incr replaced
      continue
    } elseif {[regexp {template_\d+} $line]} {
      error "$name: table left on a template of write_timing_model: $line"
    }
    puts $output $line
  }
  close $input
  close $output
  if {!$templates} {
    error "$name$suffix: no bus type found to put the table templates before"
  }
  puts "$name$suffix: $replaced tables written"
}
