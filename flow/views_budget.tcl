# ============================================================================
# views_budget.tcl  Port slack and port budgets of one mode and corner
# ============================================================================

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

set clock_tree_built 1
read_sdc $::env(PME_ROOT)/constraints/$mode.sdc

# ----------------------------------------------------------------------------
# Port slack of the block
# ----------------------------------------------------------------------------

proc port_slacks {} {
  set slacks {}
  foreach port [get_ports *] {
    set setup [get_property $port slack_max]
    set hold  [get_property $port slack_min]
    dict set slacks [get_full_name $port] [list $setup $hold]
  }
  return $slacks
}

set with_ocv [port_slacks]

# The model holds no on-chip variation (write_timing_model ignores the
# derates), so the slack that it must reproduce is the block's without them.
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late  1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late  1.0 -net_delay
set_timing_derate -early 1.0 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.0 -cell_delay [get_lib_cells */fakeram_256x64]

set nominal [port_slacks]

file mkdir $views/abstract
set file [open $views/abstract/block_${mode}_$corner.csv w]
puts $file "port,direction,setup_ps,hold_ps,setup_ocv_ps,hold_ocv_ps"
foreach port [lsort -dictionary [dict keys $nominal]] {
  puts $file [join [list $port [get_property [get_ports $port] direction] \
                      {*}[dict get $nominal $port] {*}[dict get $with_ocv $port]] ,]
}
close $file

# ----------------------------------------------------------------------------
# Model for min paths
# ----------------------------------------------------------------------------

# A Liberty arc has one delay, and write_timing_model fills it from the
# latest path, so the model alone would let an output change later than the
# block can and hide hold misses at the chip (up to 29 ps at SS). The model
# for min paths takes each clock-to-output table lower by the block's own
# spread between the latest and the earliest change of that output.
proc arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found  {}
  foreach edge {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set arrival [sta::time_sta_ui [[$paths next] arrival]]
        set key     [list $edge $side]
        if {![dict exists $found $key]} {
          dict set found $key $arrival
        } else {
          dict set found $key [tcl::mathfunc::$side $arrival [dict get $found $key]]
        }
      }
      $paths finish
    }
  }
  return $found
}

set spreads {}
foreach port [get_ports * -filter "direction == output"] {
  set at_port [arrivals [sta::get_port_pin $port]]
  foreach edge {rise fall} {
    if {[dict exists $at_port [list $edge max]]} {
      dict set spreads [get_full_name $port] $edge \
        [expr {[dict get $at_port [list $edge max]] - [dict get $at_port [list $edge min]]}]
    }
  }
}

foreach {suffix for_min} {"" 0 _min 1} {
  set input  [open $views/abstract/${name}_raw.lib]
  set output [open $views/$name$suffix.lib w]
  set pin ""
  set direction ""
  set table ""
  set changed 0
  while {[gets $input line] >= 0} {
    if {[regexp {^library \(} $line]} {
      set line "library ($name$suffix) \{"
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set direction ""
      set table ""
    } elseif {[regexp {^\s*direction : (\w+);} $line -> direction]} {
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> edge] && $direction eq "output"} {
      set table $edge
    } elseif {[regexp {^\s*\w+_transition\(} $line]} {
      set table ""
    } elseif {[regexp {^(\s*)values\("([^"]+)"\);$} $line -> indent values] && $table ne "" && $for_min} {
      if {![dict exists $spreads $pin $table]} {
        error "$name$suffix.lib: no block spread for $pin $table"
      }
      set spread [dict get $spreads $pin $table]
      set line "${indent}values(\"[join [lmap value [split $values ,] {format %.5f [expr {$value - $spread}]}] ,]\");"
      set table ""
      incr changed
    }
    puts $output $line
  }
  close $input
  close $output
  if {$for_min && $changed == 0} {
    error "$name$suffix.lib: no clock-to-output table found"
  }
}
puts "$name: $changed clock-to-output tables lowered in ${name}_min.lib"

# ----------------------------------------------------------------------------
# Port budgets at the pins
# ----------------------------------------------------------------------------

# The mode's constraints count each port delay from a register's clock pin
# inside the block, which the model does not have. The budget file moves that
# pin's clock latency at this corner into the delay (added at inputs,
# subtracted at outputs), so that the chip can spend the same budget against
# the clock at the block's clock pin.
write_sdc -no_timestamp -digits 3 $views/abstract/as_read_${mode}_$corner.sdc

proc latency {pin_name side} {
  set pin    [get_pins $pin_name]
  set vertex [lindex [$pin vertices] 0]
  set found  [::clock_arrival::edges $vertex rise $side]
  if {[dict size $found] != 1} {
    error "clock pin $pin_name has [dict size $found] rising arrivals, one expected"
  }
  return [sta::time_sta_ui [lindex [dict values $found] 0]]
}

set input  [open $views/abstract/as_read_${mode}_$corner.sdc]
set output [open $views/${name}_budget.sdc w]
puts $output "# Port budgets of singaraja_pme, mode $mode, corner $corner, in ps and fF"
set moved 0
while {[gets $input line] >= 0} {
  if {[string match "set_timing_derate*" $line]} {
    continue
  }
  if {[regexp {^(set_(?:input|output)_delay) ([-0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
         $line -> command delay middle pin rest]} {
    set side [expr {[string match "* -max *" " $middle "] ? "max" : "min"}]
    if {$command eq "set_input_delay"} {
      set delay [format %.3f [expr {$delay + [latency $pin $side]}]]
    } else {
      set delay [format %.3f [expr {$delay - [latency $pin $side]}]]
    }
    set line "$command $delay $middle $rest"
    incr moved
  } elseif {[string match "*-reference_pin*" $line]} {
    error "unexpected reference pin in: $line"
  }
  puts $output $line
}
close $input
close $output
if {$moved == 0} {
  error "no port delay with a reference pin found in the $mode constraints"
}
puts "$name: $moved port delays moved to the clock pins"
