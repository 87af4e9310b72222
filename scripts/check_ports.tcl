# ============================================================================
# check_ports.tcl  Port registers beside their pins, and port wires
# ============================================================================

# Run as: PORTS_SPEF=6_final.spef openroad -exit -db final.odb scripts/check_ports.tcl

set project_root [file dirname [file dirname [file normalize [info script]]]]
source [file join $project_root scripts layout_rules.tcl]

set distance_limit  20.0
set wire_limit_ff    5.0

# Ports that the rule leaves out by name, with the reason. Constant outputs
# and unread inputs are found in the netlist, not listed here.
set exempt_ports {
  clk              "clock"
  axi_clk          "clock"
  rst_n            "reset, sampled by a synchronizer"
  s_axi_aresetn    "reset, sampled by a synchronizer"
  scan_en          "test port"
  {scan_in\[*\]}   "test port"
  {scan_out\[*\]}  "test port"
  grid_out_ready   "ready of an outgoing channel, drives only the hold enable of its output register"
  s_axi_bready     "ready of an outgoing channel, drives only the hold enable of its output register"
  s_axi_rready     "ready of an outgoing channel, drives only the hold enable of its output register"
}
set checked_ports {grid_in_* grid_out_* s_axi_* done_irq}

proc stop {message} {
  puts "FAIL  $message"
  exit 1
}

set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  stop "no database loaded; run with -db final.odb"
}
set units [$block getDbUnitsPerMicron]

if {![info exists env(PORTS_SPEF)] || $env(PORTS_SPEF) eq ""} {
  stop "PORTS_SPEF is not set; the port wires cannot be measured"
}
set spef_file $env(PORTS_SPEF)
if {![file readable $spef_file]} {
  stop "SPEF $spef_file cannot be read"
}
if {[info exists env(PORTS_REPORT)] && $env(PORTS_REPORT) ne ""} {
  set report $env(PORTS_REPORT)
} else {
  set report [file join $project_root build layout_check ports.txt]
}

# ----------------------------------------------------------------------------
# Netlist tracing
# ----------------------------------------------------------------------------

proc signal_pins {inst} {
  set inputs  {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  return [list $inputs $outputs]
}

# Buffers and inverters of the kit, and the hold buffers that repair_timing
# names hold<N>, each with one signal input and one output
proc is_buffer {inst} {
  set master [$inst getMaster]
  if {[$master isSequential]} {
    return 0
  }
  if {![string match "BUF*" [$master getName]] && ![string match "INV*" [$master getName]] &&
      ![regexp {^hold[0-9]+$} [$inst getName]]} {
    return 0
  }
  lassign [signal_pins $inst] inputs outputs
  return [expr {[llength $inputs] == 1 && [llength $outputs] == 1}]
}

# A cell with an output and no signal input: TIEHI, TIELO
proc is_tie {inst} {
  lassign [signal_pins $inst] inputs outputs
  return [expr {![[$inst getMaster] isSequential] && [llength $inputs] == 0 && [llength $outputs] > 0}]
}

proc cell_type {inst} {
  return [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {}]
}

# Driver of a net behind buffers and inverters: a list of the kind (register,
# constant, logic, macro, port, none), the cell or port and its pin
proc source_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list none "" ""]
    }
    if {[lindex $driver 0] eq "port"} {
      return [list port [lindex $driver 1] ""]
    }
    set iterm [lindex $driver 1]
    set cell  [$iterm getInst]
    set pin   [[$iterm getMTerm] getName]
    if {[[$cell getMaster] isSequential]} {
      return [list register $cell $pin]
    }
    if {[[$cell getMaster] getType] eq "BLOCK"} {
      return [list macro $cell $pin]
    }
    if {[is_tie $cell]} {
      return [list constant $cell $pin]
    }
    if {![is_buffer $cell]} {
      return [list logic $cell $pin]
    }
    set net [[lindex [lindex [signal_pins $cell] 0] 0] getNet]
    if {$net eq "NULL"} {
      return [list none "" ""]
    }
  }
  return [list none "" ""]
}

# Loads of a net behind buffers and inverters: instance pins and output ports
proc loads_of {net} {
  set loads {}
  set seen  [dict create]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      if {[is_buffer $cell]} {
        lappend queue [[lindex [lindex [signal_pins $cell] 1] 0] getNet]
      } else {
        lappend loads $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads $bterm
      }
    }
  }
  return $loads
}

# Loads are instance pins (dbITerm) or output ports (dbBTerm).
proc is_port {load} {
  return [string match "*dbBTerm*" $load]
}

proc is_data_pin {load} {
  if {[is_port $load]} {
    return 0
  }
  return [expr {[[[$load getInst] getMaster] isSequential] && [[$load getMTerm] getName] eq "D"}]
}

proc load_name {load} {
  if {[is_port $load]} {
    return "port [$load getName]"
  }
  set cell [$load getInst]
  return "[$cell getName]/[[$load getMTerm] getName] ([cell_type $cell])"
}

# Port registers of an input: the registers, the gates passed ("NAME TYPE"
# each), the pins that lie behind more than three gates and the loads that
# are no register at all. Synthesis builds an enable multiplexer as one or two
# gates (AO21, or NOR2 and AO21), and a valid reaches the multiplexers of its
# bus through the AND with its ready.
proc input_registers {net} {
  set registers [dict create]
  set gates     {}
  set deeper    {}
  set others    {}
  set pending   [list [list $net 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending end] net depth
    set pending [lrange $pending 0 end-1]
    foreach load [loads_of $net] {
      if {[is_data_pin $load]} {
        dict set registers [$load getInst] 1
        continue
      }
      if {[is_port $load] || [[[$load getInst] getMaster] isSequential] ||
          [[[$load getInst] getMaster] getType] eq "BLOCK"} {
        lappend others [load_name $load]
        continue
      }
      set cell [$load getInst]
      if {$depth >= 3} {
        lappend deeper "[load_name $load] ([cell_type $cell])"
        continue
      }
      lassign [signal_pins $cell] inputs outputs
      if {[llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} {
        lappend others "[load_name $load], which drives no net"
        continue
      }
      lappend gates "[$cell getName] [cell_type $cell]"
      lappend pending [list [[lindex $outputs 0] getNet] [expr {$depth + 1}]]
    }
  }
  return [list [dict keys $registers] [lsort -unique $gates] [lsort -unique $deeper] $others]
}

proc first_three {items} {
  set shown [lrange $items 0 2]
  if {[llength $items] > 3} {
    lappend shown "[expr {[llength $items] - 3}] more"
  }
  return [join $shown "; "]
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

proc exempt_reason {name} {
  foreach {pattern reason} $::exempt_ports {
    if {[string match $pattern $name]} {
      return $reason
    }
  }
  return ""
}

proc is_checked {name} {
  foreach pattern $::checked_ports {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc pin_centre {bterm} {
  set x0 ""
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {$x0 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      } else {
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
      }
    }
  }
  if {$x0 eq ""} {
    return ""
  }
  return [list [expr {($x0 + $x1) / 2.0 / $::units}] [expr {($y0 + $y1) / 2.0 / $::units}]]
}

# Normalized name: SPEF and the database may escape brackets and other
# characters with a backslash.
proc plain {name} {
  return [string map {\\ ""} $name]
}

set ports     {}
set exempt    {}
set constants {}
set unread    {}
# port -> dict of direction, net, registers, distance (-1 if not
# registered), farthest register and gates
set traced    [dict create]

foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set reason [exempt_reason $name]
  if {$reason ne ""} {
    lappend exempt [list $name $reason]
    continue
  }
  if {![is_checked $name]} {
    fail "$name is neither a checked port nor left out by name; the rule does not know it"
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    fail "$name has no net; it cannot be traced"
    continue
  }
  set direction [$bterm getIoType]
  set centre [pin_centre $bterm]
  if {$centre eq ""} {
    fail "$name has no pin shape; its distance cannot be measured"
    continue
  }
  set registers {}
  set gates     {}
  if {$direction eq "OUTPUT"} {
    lassign [source_of $net] kind cell pin
    if {$kind eq "constant"} {
      lappend constants [list $name "[$cell getName] ([cell_type $cell])"]
      continue
    }
    if {$kind eq "register"} {
      set registers [list $cell]
    } else {
      switch $kind {
        port    { set what "input port $cell" }
        none    { set what "no driver" }
        default { set what "[$cell getName]/$pin ([cell_type $cell])" }
      }
      fail "$name is not registered: its driver behind buffers and inverters is $what"
    }
  } elseif {$direction eq "INPUT"} {
    if {[llength [loads_of $net]] == 0} {
      lappend unread [list $name "no load behind buffers and inverters"]
      continue
    }
    lassign [input_registers $net] registers gates deeper others
    if {[llength $deeper] > 0} {
      fail "$name is not registered: more than three gates before the first register at [llength $deeper] pins ([first_three $deeper])"
      set registers {}
    }
    if {[llength $others] > 0} {
      fail "$name is not registered: [llength $others] loads are no register ([first_three $others])"
      set registers {}
    }
  } else {
    fail "$name is a $direction port; the rule covers inputs and outputs only"
    continue
  }
  lassign $centre px py
  set worst -1.0
  set far ""
  foreach cell $registers {
    lassign [centre_of $cell] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance > $worst} {
      set worst $distance
      set far $cell
    }
  }
  lappend ports $name
  dict set traced $name [dict create direction $direction net [$net getName] registers $registers \
                           distance $worst far $far gates $gates]
}

# ----------------------------------------------------------------------------
# Port wires from the SPEF
# ----------------------------------------------------------------------------

# Wanted nets by their plain name
set wanted [dict create]
dict for {name entry} $traced {
  dict set wanted [plain [dict get $entry net]] $name
}

# Capacitance unit in fF
set c_scale ""
set pin_cap NONE
set name_map [dict create]
set spef_total [dict create]
set spef_sum   [dict create]
set spef_bad   [dict create]

set handle [open $spef_file r]
fconfigure $handle -buffering full -buffersize 1048576
set section header
set current ""
while {[gets $handle line] >= 0} {
  if {[string index $line 0] eq "*"} {
    set words [regexp -all -inline {\S+} $line]
    set keyword [lindex $words 0]
    if {$section eq "name_map" && [regexp {^\*[0-9]+$} $keyword]} {
      set plain_name [plain [lindex $words 1]]
      if {[dict exists $wanted $plain_name]} {
        dict set name_map $keyword $plain_name
      }
      continue
    }
    switch -- $keyword {
      *C_UNIT {
        lassign $words - value unit
        set scale [dict create FF 1.0 PF 1e3 NF 1e6 UF 1e9 F 1e15]
        set unit [string toupper $unit]
        if {![string is double -strict $value] || ![dict exists $scale $unit]} {
          close $handle
          stop "SPEF capacitance unit '[lrange $words 1 end]' is not understood"
        }
        set c_scale [expr {$value * [dict get $scale $unit]}]
      }
      *DESIGN_FLOW {
        if {[regexp {"PIN_CAP\s+(\w+)"} $line - mode]} {
          set pin_cap $mode
        }
      }
      *NAME_MAP {
        set section name_map
      }
      *D_NET {
        set section net
        set net_name [lindex $words 1]
        if {[dict exists $name_map $net_name]} {
          set net_name [dict get $name_map $net_name]
        } else {
          set net_name [plain $net_name]
        }
        if {[dict exists $wanted $net_name]} {
          set current $net_name
          if {[dict exists $spef_total $current] || [dict exists $spef_bad $current]} {
            dict set spef_bad $current "second *D_NET"
          }
          set total [lindex $words 2]
          if {[string is double -strict $total]} {
            dict set spef_total $current $total
          } else {
            dict set spef_bad $current "total capacitance '$total'"
          }
          dict set spef_sum $current 0.0
        } else {
          set current ""
        }
      }
      *CAP {
        if {$current ne ""} {
          set section cap
        }
      }
      *END {
        set current ""
        set section body
      }
      default {
        if {$section in {cap name_map}} {
          set section body
        }
      }
    }
    continue
  }
  if {$section eq "cap" && $current ne ""} {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0} {
      continue
    }
    set value [lindex $words end]
    if {[llength $words] < 3 || ![string is double -strict $value]} {
      dict set spef_bad $current "capacitance line '$line'"
    } else {
      dict set spef_sum $current [expr {[dict get $spef_sum $current] + $value}]
    }
  }
}
close $handle

if {$c_scale eq ""} {
  stop "SPEF $spef_file has no *C_UNIT; the port wires cannot be measured"
}
if {$pin_cap ne "NONE"} {
  stop "SPEF $spef_file counts pin capacitance (PIN_CAP $pin_cap); the wire alone cannot be measured"
}

# Both the total on the *D_NET line and the sum of the *CAP section are read;
# they must agree, so that neither a misread section nor a misread total
# passes unnoticed.
set wires [dict create]
foreach name $ports {
  set net [plain [dict get $traced $name net]]
  if {[dict exists $spef_bad $net]} {
    fail "$name: net $net has an unreadable [dict get $spef_bad $net] in the SPEF"
    continue
  }
  if {![dict exists $spef_total $net]} {
    fail "$name: net $net is not in the SPEF; its wire cannot be measured"
    continue
  }
  set total [expr {[dict get $spef_total $net] * $c_scale}]
  set sum   [expr {[dict get $spef_sum $net] * $c_scale}]
  if {$total <= 0.0} {
    fail "$name: net $net has no capacitance in the SPEF; its wire cannot be measured"
    continue
  }
  if {abs($total - $sum) > 1e-3 * $total + 1e-6} {
    fail [format "%s: net %s totals %.4f fF in the SPEF but its capacitances sum to %.4f fF" $name $net $total $sum]
    continue
  }
  dict set wires $name $total
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

set inputs      0
set outputs     0
set unregistered {}
set gated       {}
set gate_types  [dict create]
set far_ports   {}
set heavy_ports {}
set worst_distance 0.0
set worst_distance_port ""
set worst_wire 0.0
set worst_wire_port ""
foreach name $ports {
  set entry [dict get $traced $name]
  if {[dict get $entry direction] eq "INPUT"} {
    incr inputs
  } else {
    incr outputs
  }
  if {[dict exists $wires $name]} {
    set wire [dict get $wires $name]
    if {$wire > $worst_wire} {
      set worst_wire $wire
      set worst_wire_port $name
    }
    if {$wire >= $wire_limit_ff} {
      lappend heavy_ports [list $name $wire]
      fail [format "%s port wire %.2f fF, not under %.1f fF" $name $wire $wire_limit_ff]
    }
  }
  set distance [dict get $entry distance]
  if {$distance < 0} {
    lappend unregistered $name
    continue
  }
  set gates [dict get $entry gates]
  if {[llength $gates] > 0} {
    lappend gated $name
    foreach gate $gates {
      dict incr gate_types [lindex $gate 1]
    }
  }
  if {$distance > $worst_distance} {
    set worst_distance $distance
    set worst_distance_port $name
  }
  if {$distance > $distance_limit} {
    lappend far_ports [list $name $distance]
    fail [format "%s port register over %.1f um from its pin: %.1f um (%s)" \
            $name $distance_limit $distance [[dict get $entry far] getName]]
  }
}

# ----------------------------------------------------------------------------
# Table and report
# ----------------------------------------------------------------------------

set lines {}
lappend lines "Port registers and port wires of [$block getName]"
lappend lines "SPEF [file normalize $spef_file]"
lappend lines [format "Limits: port register at most %.1f um from the pin centre (Manhattan), port wire under %.1f fF (no pin capacitance)." \
                 $distance_limit $wire_limit_ff]
lappend lines ""
lappend lines [format "%-22s %-3s %8s %8s  %-42s %s" port dir "dist um" "wire fF" "farthest port register (registers)" "gates"]
foreach name $ports {
  set entry [dict get $traced $name]
  set distance [dict get $entry distance]
  set wire "-"
  if {[dict exists $wires $name]} {
    set wire [format %.3f [dict get $wires $name]]
  }
  set flag ""
  if {$distance > $distance_limit || $wire eq "-" || $wire >= $wire_limit_ff} {
    set flag " *"
  }
  if {$distance < 0} {
    set shown_distance "-"
    set register "not registered"
    set flag " *"
  } else {
    set shown_distance [format %.1f $distance]
    set register "[[dict get $entry far] getName] ([llength [dict get $entry registers]])"
  }
  set gates [dict get $entry gates]
  set gate_note ""
  if {[llength $gates] > 0} {
    set gate_note [join [lmap gate $gates {join $gate " "}] ", "]
  }
  lappend lines [format "%-22s %-3s %8s %8s  %-42s %s%s" $name \
                   [expr {[dict get $entry direction] eq "INPUT" ? "in" : "out"}] \
                   $shown_distance $wire $register $gate_note $flag]
}
lappend lines "* over a limit or not measured"
lappend lines ""
lappend lines "Left out by name:"
foreach entry $exempt {
  lappend lines [format "  %-24s %s" {*}$entry]
}
lappend lines "Constant outputs (driven by a tie cell behind buffers):"
foreach entry $constants {
  lappend lines [format "  %-24s %s" {*}$entry]
}
lappend lines "Unread inputs (no load behind buffers):"
foreach entry $unread {
  lappend lines [format "  %-24s %s" {*}$entry]
}
lappend lines ""

proc worst_ten {entries unit} {
  set shown {}
  foreach entry [lrange [lsort -real -decreasing -index 1 $entries] 0 9] {
    lappend shown [format "%s %.1f %s" [lindex $entry 0] [lindex $entry 1] $unit]
  }
  return [join $shown ", "]
}
if {[llength $far_ports] > 0} {
  lappend lines "Worst over $distance_limit um: [worst_ten $far_ports um]"
}
if {[llength $heavy_ports] > 0} {
  lappend lines "Worst over $wire_limit_ff fF: [worst_ten $heavy_ports fF]"
}
set gate_counts {}
dict for {type count} $gate_types {
  lappend gate_counts "$type $count"
}
if {[llength $gated] > 0} {
  lappend lines "Inputs through gates: [llength $gated] ([join $gate_counts {, }])"
}
if {[llength $unregistered] > 0} {
  lappend lines "Not registered: [join $unregistered {, }]"
}
set summary [format "%d ports checked (%d inputs, %d outputs), %d not registered, %d inputs through gates; %d over %.1f um, worst %.1f um (%s); %d at or over %.1f fF, worst %.2f fF (%s); %d left out by name, %d constant, %d unread" \
               [llength $ports] $inputs $outputs [llength $unregistered] [llength $gated] \
               [llength $far_ports] $distance_limit $worst_distance $worst_distance_port \
               [llength $heavy_ports] $wire_limit_ff $worst_wire $worst_wire_port \
               [llength $exempt] [llength $constants] [llength $unread]]
lappend lines "Summary: $summary"

foreach line $lines {
  puts $line
}
file mkdir [file dirname $report]
set handle [open $report w]
puts $handle [join $lines "\n"]
if {[llength $failures] > 0} {
  puts $handle ""
  foreach message $failures {
    puts $handle "FAIL  $message"
  }
}
close $handle
puts "info  table written to $report"

# ----------------------------------------------------------------------------
# Figures and verdict
# ----------------------------------------------------------------------------

set figures [dict create]
dict set figures ports_checked [llength $ports]
dict set figures ports_not_registered [llength $unregistered]
dict set figures ports_inputs_gated [llength $gated]
dict set figures ports_over_distance [llength $far_ports]
dict set figures ports_over_wire [llength $heavy_ports]
dict set figures ports_worst_distance_um [format %.1f $worst_distance]
dict set figures ports_worst_wire_ff [format %.2f $worst_wire]
dict set figures ports_constant [llength $constants]
dict set figures ports_unread [llength $unread]
finish_check check_ports $figures PORTS_FIGURES
pass $summary
puts "check_ports: all checks passed"
exit 0
