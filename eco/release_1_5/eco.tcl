# ============================================================================
# eco.tcl  Held AXI responses closed with the port, on release 1.4
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc

set block [ord::get_db_block]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name in the release 1.4 database"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name in the release 1.4 database"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "ECO: net [$net getName] has no driver"
}

# ----------------------------------------------------------------------------
# The change
# ----------------------------------------------------------------------------

# The next state of each response valid is OA21(A1 go, A2 held, B) with B
# the inverse of axi_rst. B moves to the open net of the port, the AND2 of
# that inverse and of the synchronizer's output, so a held response falls
# once the port closes. A go already requires the open port, so the change
# needs no cell. The layout flow renamed the buffered inverse, so it is
# traced from the reset register rather than named.
set reset_register {axi_rst$_DFF_P_}
set open_net       _17694_
set connections {
  {_91431_ B s_axi_bvalid$_SDFFE_PP0P_}
  {_91427_ B s_axi_rvalid$_SDFFE_PP0P_}
}

# Net to net through buffers, back to the driving register's pin
proc source_of {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [[driver_of $net] getInst]
    if {![string match "BUF*" [[$driver getMaster] getName]]} {
      return [driver_of $net]
    }
    set net [[$driver findITerm A] getNet]
  }
  error "ECO: more than eight buffers behind [$net getName]"
}

# Each OA21 must feed the D pin of its valid register, through buffers at most
proc reaches_register {inst register} {
  set net [[$inst findITerm Y] getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[$load getName] eq $register && [[$iterm getMTerm] getName] eq "D"} {
        return 1
      }
      if {[string match "BUF*" [[$load getMaster] getName]]} {
        set next [[$load findITerm Y] getNet]
      }
    }
    if {$next eq {}} {
      return 0
    }
    set net $next
  }
  return 0
}

set open [find_net $open_net]
set open_driver [[driver_of $open] getInst]
if {![string match "AND2*" [[$open_driver getMaster] getName]]} {
  error "ECO: $open_net is driven by [[$open_driver getMaster] getName], not an AND2"
}
set open_inputs [lmap pin {A B} {[[$open_driver findITerm $pin] getNet] getName}]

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
foreach connection $connections {
  lassign $connection inst_name pin_name register
  set inst [find_inst $inst_name]
  if {![string match "OA21*" [[$inst getMaster] getName]]} {
    error "ECO: $inst_name is a [[$inst getMaster] getName], not an OA21"
  }
  if {![reaches_register $inst $register]} {
    error "ECO: $inst_name does not drive the D pin of $register"
  }

  # The pin must be on the inverse of axi_rst, which the open net's AND2 also takes
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  set source [source_of $net]
  if {[[$source getInst] getName] ne $reset_register || [[$source getMTerm] getName] ne "QN"} {
    error "ECO: $inst_name/$pin_name is on [$net getName], which does not come from $reset_register/QN"
  }
  if {[$net getName] ni $open_inputs} {
    error "ECO: $inst_name/$pin_name is on [$net getName], which $open_net's AND2 does not take"
  }
  if {[$net isDoNotTouch]} {
    error "ECO: [$net getName] is dont_touch"
  }
  puts "ECO: $inst_name/$pin_name from [$net getName] to $open_net"
  $iterm disconnect
  $iterm connect $open
  dict set changed [$net getName] $net
  dict set changed $open_net $open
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
puts "ECO: 0 spares used, [dict size $changed] nets changed, wires of $cleared taken off"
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
# Database for the finishing stage
# ----------------------------------------------------------------------------

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
