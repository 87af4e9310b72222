# ============================================================================
# views_trial.tcl  The block's views read as the chip reads them
# ============================================================================

set mode    $::env(VIEWS_MODE)
set corner  $::env(VIEWS_CORNER)
set views   $::env(VIEWS_DIR)
set trial   $views/abstract
set tolerance 5.0

source $::env(PME_ROOT)/flow/views_libraries.tcl
foreach file [dict get $corner_libraries $corner] {
  if {![string match *fakeram* $file]} {
    read_liberty $file
  }
}
read_liberty -max $views/singaraja_pme_${mode}_$corner.lib
read_liberty -min $views/singaraja_pme_${mode}_${corner}_min.lib

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $views/singaraja_pme.lef

# ----------------------------------------------------------------------------
# Empty top with the block as its only instance
# ----------------------------------------------------------------------------

set master [[ord::get_db] findMaster singaraja_pme]
set buses {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set direction [string tolower [$term getIoType]]
  if {[regexp {^(.+)\[([0-9]+)\]$} [$term getName] -> base bit]} {
    set width [expr {[dict exists $buses $base] ? max($bit + 1, [lindex [dict get $buses $base] 1]) : $bit + 1}]
    dict set buses $base [list $direction $width]
  } else {
    dict set buses [$term getName] [list $direction 0]
  }
}

set netlist [open $trial/top_${mode}_$corner.v w]
puts $netlist "module singaraja_pme_top ([join [dict keys $buses] {, }]);"
dict for {port shape} $buses {
  lassign $shape direction width
  set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
  puts $netlist "  $direction $range$port;"
}
set connections [lmap port [dict keys $buses] {string cat ".$port" "($port)"}]
puts $netlist "  singaraja_pme u_block ([join $connections {, }]);"
puts $netlist "endmodule"
close $netlist

read_verilog $trial/top_${mode}_$corner.v
link_design singaraja_pme_top

initialize_floorplan -die_area {0 0 401.76 145.8} -core_area {10.8 10.8 390.96 135} \
  -site asap7sc7p5t
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set instance [$block findInst u_block]
$instance setOrigin [expr {round(30 * $units)}] [expr {round(30.24 * $units)}]
$instance setPlacementStatus FIRM
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5

# ----------------------------------------------------------------------------
# Pin access
# ----------------------------------------------------------------------------

if {$mode eq "func" && $corner eq "ss"} {
  set_routing_layers -signal M2-M7
  pin_access
  set missing {}
  set count 0
  foreach iterm [$instance getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    set points 0
    foreach pin [[$iterm getMTerm] getMPins] {
      foreach access [$pin getPinAccess] {
        incr points [llength $access]
      }
    }
    if {$points == 0} {
      lappend missing [[$iterm getMTerm] getName]
    }
  }
  if {[llength $missing]} {
    error "pin access: [llength $missing] of $count signal pins have no access point: [lrange $missing 0 9]"
  }
  puts "pin access: all $count signal pins have an access point"
}

# ----------------------------------------------------------------------------
# Boundary timing against the block's own port slack
# ----------------------------------------------------------------------------

# The chip side spends exactly the block's budgets at every port.
# A port held by case analysis has no arc in the model and is left out, and
# so are the clocks and the resets. A reset's bound ignores clock latency,
# which the model folds into its setup arc.
set budget [open $views/singaraja_pme_${mode}_${corner}_budget.sdc]
set constraints [open $trial/top_${mode}_$corner.sdc w]
set held {}
foreach line [split [read $budget] \n] {
  if {[string match "current_design *" $line]} {
    continue
  }
  if {[regexp {^set_case_analysis \S+ \[get_ports \{([^\}]+)\}\]$} $line -> port]} {
    lappend held $port
  }
  puts $constraints $line
}
close $budget
close $constraints
read_sdc $trial/top_${mode}_$corner.sdc

set reference [open $trial/block_${mode}_$corner.csv]
gets $reference header
if {$header ne "port,direction,setup_ps,hold_ps,setup_ocv_ps,hold_ocv_ps"} {
  error "block_${mode}_$corner.csv has an unknown header: $header"
}

proc port_group {port} {
  foreach {group pattern} {grid_in grid_in_* grid_out grid_out_* axi s_axi_* scan_in scan_in* \
                           scan_out scan_out* reset *rst_n done done_irq} {
    if {[string match $pattern $port]} {
      return $group
    }
  }
  return other
}

set report [open $trial/compare_${mode}_$corner.csv w]
puts $report "port,group,check,block_ps,model_ps,difference_ps"
set worst {}
set failures {}
set compared 0
set unchecked {}
while {[gets $reference line] >= 0} {
  lassign [split $line ,] port direction setup hold
  if {$direction in {power ground} || $port in {clk axi_clk rst_n s_axi_aresetn} || $port in $held} {
    continue
  }
  set top_port [get_ports -quiet $port]
  if {$top_port eq ""} {
    lappend failures "$port is missing at the top"
    continue
  }
  foreach check {setup hold} block_slack [list $setup $hold] \
          model_slack [list [get_property $top_port slack_max] [get_property $top_port slack_min]] {
    set group [port_group $port]
    if {$block_slack eq "INF" || $model_slack eq "INF"} {
      if {$block_slack ne $model_slack} {
        lappend failures "$port $check: block $block_slack, model $model_slack"
      } else {
        lappend unchecked "$port $check"
      }
      continue
    }
    set difference [expr {$model_slack - $block_slack}]
    puts $report [format "%s,%s,%s,%.2f,%.2f,%.2f" $port $group $check $block_slack $model_slack $difference]
    incr compared
    set key "$group $check"
    if {![dict exists $worst $key] || abs($difference) > abs([lindex [dict get $worst $key] 0])} {
      dict set worst $key [list $difference $port]
    }
    if {abs($difference) > $tolerance} {
      lappend failures [format "%s %s: block %.2f ps, model %.2f ps" $port $check $block_slack $model_slack]
    }
  }
}
close $reference
close $report

puts [format "%-10s %-6s %10s  %s" group check worst_ps port]
foreach key [lsort [dict keys $worst]] {
  lassign [dict get $worst $key] difference port
  puts [format "%-10s %-6s %10.2f  %s" {*}$key $difference $port]
}
if {[llength $unchecked]} {
  puts "no check at block or model: [join $unchecked {, }]"
}
if {$compared == 0} {
  error "no port slack compared"
}
if {[llength $failures]} {
  error "$mode $corner: [llength $failures] port checks differ by more than $tolerance ps: [lrange $failures 0 9]"
}
puts "$mode $corner: $compared port checks agree with the block within $tolerance ps"
