# ============================================================================
# checks.tcl  Constraint, macro and supply checks of the placed design
# ============================================================================

set ::check_failures {}

proc check_fail {message} {
  lappend ::check_failures $message
  puts "Check: FAIL $message"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The source SDC is read again because ORFS works from a rewritten copy, in
# which an object that matched nothing has already been dropped.
sta::redirect_string_begin
read_sdc $::env(PME_SDC_FILE)
set sdc_text [sta::redirect_string_end]
foreach line [split $sdc_text "\n"] {
  if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
    check_fail "reading [file tail $::env(PME_SDC_FILE)]: $line"
  }
}

sta::redirect_string_begin
check_setup -verbose
set setup_text [sta::redirect_string_end]
foreach line [split $setup_text "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> message]} {
    check_fail "check_setup: $message"
  }
}

# check_setup passes an output that has only a -min delay, so every endpoint
# is also looked at for a setup check. Constants and macro outputs that drive
# nothing are left out.
set unconstrained {}
foreach pin [sta::endpoints] {
  if {[get_property $pin slack_max] ne "INF"} {
    continue
  }
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    continue
  }
  set name [get_full_name $pin]
  if {[string first "/" $name] >= 0 && [get_property $pin direction] eq "output"} {
    continue
  }
  lappend unconstrained $name
}
if {[llength $unconstrained] > 0} {
  check_fail "[llength $unconstrained] endpoints have no setup check, first [lindex $unconstrained 0]"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[[ord::get_db] getTech] getManufacturingGrid]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
if {[llength $macros] != 9} {
  check_fail "found [llength $macros] macros, expected 9"
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {![$inst isFixed]} {
    check_fail "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    check_fail "$name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    check_fail "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      check_fail "$name overlaps [$other getName]"
    }
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      check_fail "$name/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Cells are not on their rows before detailed placement, so only the grid
# and the macro pins are checked here. detail_place_post.tcl checks every
# instance.
foreach net {VDD VSS} {
  sta::redirect_string_begin
  set status [catch {check_power_grid -net $net -floorplanning} message]
  set grid_text [sta::redirect_string_end]
  if {$status != 0} {
    check_fail "check_power_grid $net: $message"
  }
  foreach line [split $grid_text "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
      check_fail "check_power_grid $net: $line"
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $::check_failures] > 0} {
  error "[llength $::check_failures] placement checks failed"
}
puts "Check: constraints, macros and power grid clean"
