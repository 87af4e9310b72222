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

# An input that drives nothing has no check. OpenSTA still gives its port a
# slack (-1390 ps for the unread s_axi_awaddr[1:0] at SS), so it is written as
# INF, as the model has no arc there.
proc port_slacks {} {
  set block  [ord::get_db_block]
  set slacks {}
  foreach port [get_ports *] {
    set setup [get_property $port slack_max]
    set hold  [get_property $port slack_min]
    set net   [[$block findBTerm [get_full_name $port]] getNet]
    if {[get_property $port direction] eq "input" && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
      set setup INF
      set hold  INF
    }
    dict set slacks [get_full_name $port] [list $setup $hold]
  }
  return $slacks
}

set with_ocv [port_slacks]

nominal_derates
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
# Clock transitions for the models
# ----------------------------------------------------------------------------

# The models take the transition that the BUFx4 of common.sdc gives each
# clock pin, without its delay, which the chip's own clock tree replaces.
set file [open $views/abstract/clock_transitions_${mode}_$corner.sdc w]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    foreach side {min max} {
      foreach edge {rise fall} {
        puts $file [format "set_input_transition -%s -%s %.3f \[get_ports %s\]" \
                      $edge $side [get_property $source slew_${side}_$edge] [get_full_name $source]]
      }
    }
  }
}
close $file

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

  # The shift mode holds the scan flops' SE pins, which lie inside the model
  # and were held while it was written.
  if {[regexp {^set_case_analysis \S+ \[get_pins } $line]} {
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
