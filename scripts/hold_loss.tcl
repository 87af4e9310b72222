# ============================================================================
# hold_loss.tcl  Per-endpoint hold slack of one database, for make hold-loss
# ============================================================================

# Run as (dump):
#   HOLD_LOSS_MODE=dump HOLD_LOSS_ODB=cts.odb HOLD_LOSS_CORNER=ff|ss
#   HOLD_LOSS_SDC=flow.sdc HOLD_LOSS_PARASITICS=placement|global_routing|spef
#   [HOLD_LOSS_SPEF=final.spef] HOLD_LOSS_TSV=out.tsv
#   PLATFORM_DIR=... openroad -exit scripts/hold_loss.tcl
# Run as (cone):
#   HOLD_LOSS_MODE=cone HOLD_LOSS_ODB=final.odb HOLD_LOSS_BASES="cts cts.odb grt grt.odb"
#   HOLD_LOSS_OUT=dir PLATFORM_DIR=... openroad -exit scripts/hold_loss.tcl

set project_root [file dirname [file dirname [file normalize [info script]]]]
if {![info exists ::env(PME_ROOT)]} {
  set ::env(PME_ROOT) $project_root
}

proc stop {message} {
  puts "FAIL  $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  stop "$name is not set"
}

proc readable {file what} {
  if {![file readable $file]} {
    stop "$what $file cannot be read"
  }
  return $file
}

if {![info exists ::env(PLATFORM_DIR)]} {
  stop "PLATFORM_DIR is not set"
}
source [file join $project_root flow views_libraries.tcl]
suppress_message STA 1212

proc load_corner {corner} {
  if {![dict exists $::corner_libraries $corner]} {
    stop "corner $corner is none of [dict keys $::corner_libraries]"
  }
  foreach file [dict get $::corner_libraries $corner] {
    read_liberty $file
  }
}

set mode [setting HOLD_LOSS_MODE dump]
set odb  [readable [setting HOLD_LOSS_ODB] database]
set t0   [clock seconds]

# ----------------------------------------------------------------------------
# Endpoint kinds
# ----------------------------------------------------------------------------

proc endpoint_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set master [get_property [$pin instance] ref_name]
  set name   [get_property $pin lib_pin_name]
  if {$master eq "fakeram_256x64"} {
    return sram
  }
  if {[string match SDFH* $master] && $name in {D SI SE}} {
    return $name
  }
  if {[string match ICG* $master]} {
    return icg_$name
  }
  return other_$name
}

# The instance or input port that drives the endpoint's net, so that a later
# buffer in front of the endpoint shows in the TSV.
proc endpoint_driver {block pin} {
  set net NULL
  if {[$pin is_top_level_port]} {
    set bterm [$block findBTerm [get_full_name $pin]]
    if {$bterm ne "NULL"} {
      set net [$bterm getNet]
    }
  } else {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && $iterm ne ""} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || $net eq ""} {
    return NONE
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return "port:[$bterm getName]"
    }
  }
  return NONE
}

# ----------------------------------------------------------------------------
# dump: hold slack of every endpoint
# ----------------------------------------------------------------------------

proc dump {odb} {
  set corner [setting HOLD_LOSS_CORNER]
  set sdc    [readable [setting HOLD_LOSS_SDC] SDC]
  set par    [setting HOLD_LOSS_PARASITICS]
  set out    [setting HOLD_LOSS_TSV]
  if {$par ni {placement global_routing spef}} {
    stop "HOLD_LOSS_PARASITICS $par is none of placement, global_routing, spef"
  }

  load_corner $corner
  read_db $odb

  if {$par eq "spef"} {
    # As sign-off times the block: parasitics, then the SDC with the tree
    # built, so that the port budgets count from the extracted mean arrival.
    set spef [readable [setting HOLD_LOSS_SPEF] SPEF]
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    if {$divider ne "" && $divider ne "/"} {
      sta::set_path_divider $divider
      read_spef $spef
      sta::set_path_divider /
    } else {
      read_spef $spef
    }
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
  } else {
    # As the flow timed the stage: the SDC was loaded without the tree (the
    # placement's), the clocks propagated and the wires estimated, and then
    # the clock tree hook read the SDC again with the tree built
    # (flow/cts_post.tcl), which measures the mean arrivals with the estimate.
    source [file join $::project_root flow parasitics.tcl]
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics -$par
    set ::clock_tree_built 1
    read_sdc $sdc
    estimate_parasitics -$par
  }

  report_worst_slack -min
  report_worst_slack -max
  if {[array exists ::clock_arrival::chosen]} {
    foreach name [lsort [array names ::clock_arrival::chosen]] {
      puts "reference pin $name"
    }
  }
  puts "hold_loss: timing updated in [expr {[clock seconds] - $::t0}] s"

  set block [ord::get_db_block]
  set tmp "$out.tmp"
  set fh [open $tmp w]
  puts $fh "pin\tmaster\tkind\tslack\tarrival\trequired\tdriver"
  set count 0
  set timed 0
  foreach pin [sta::endpoints] {
    set name [get_full_name $pin]
    set slack [get_property $pin slack_min]
    set arrival NA
    set required NA
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      set path [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] min]
      if {$path ne "NULL" && $path ne ""} {
        set arrival  [format %.3f [sta::time_sta_ui [$path arrival]]]
        set required [format %.3f [sta::time_sta_ui [$path required]]]
      }
      set slack [format %.3f $slack]
      incr timed
    } else {
      set slack INF
    }
    if {[$pin is_top_level_port]} {
      set master PORT
    } else {
      set master [get_property [$pin instance] ref_name]
    }
    puts $fh [join [list $name $master [endpoint_kind $pin] $slack $arrival $required \
                      [endpoint_driver $block $pin]] \t]
    incr count
  }
  close $fh
  file rename -force $tmp $out
  puts "hold_loss: $count endpoints, $timed with a hold check, written to $out"
}

# ----------------------------------------------------------------------------
# cone: endpoints that a later stage changed
# ----------------------------------------------------------------------------

# Each database named in HOLD_LOSS_BASES is compared with the final one by
# instance name: a standard cell of the final database that is new (hold<N>
# names a hold buffer) or has another master changed after that stage. The
# endpoints reached from the outputs of those cells, and from the drivers of
# the nets that they load, are written to cone_<tag>.txt; the endpoints reached
# from the new hold buffers alone to cone_<tag>_hold.txt.
proc standard_cell {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  expr {[$master getType] eq "CORE" && ![string match *TAP* $name] &&
        ![string match *FILLER* $name] && ![string match *DECAP* $name]}
}

proc sta_pin {iterm} {
  sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc output_pins {insts sideloads} {
  set pins {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend pins [sta_pin $iterm]
      } elseif {$sideloads && [$iterm isInputSignal]} {
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isOutputSignal]} {
            lappend pins [sta_pin $other]
          }
        }
      }
    }
  }
  return [lsort -unique [lsearch -all -inline -not -exact $pins NULL]]
}

proc write_cone {file insts sideloads} {
  set pins [output_pins $insts $sideloads]
  set ends {}
  if {[llength $pins]} {
    set ends [get_fanout -from $pins -endpoints_only -flat]
  }
  set fh [open $file w]
  foreach pin $ends {
    puts $fh [get_full_name $pin]
  }
  close $fh
  return [list [llength $pins] [llength $ends]]
}

proc cone {odb} {
  set bases [setting HOLD_LOSS_BASES]
  set out   [setting HOLD_LOSS_OUT]
  load_corner ff
  read_db $odb
  set block [ord::get_db_block]

  foreach {tag base} $bases {
    readable $base database
    set base_db [odb::dbDatabase_create]
    odb::read_db $base_db $base
    set masters [dict create]
    foreach inst [[[$base_db getChip] getBlock] getInsts] {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    odb::dbDatabase_destroy $base_db

    set hold {}
    set other {}
    set resized {}
    set fh [open [file join $out changes_$tag.tsv] w]
    puts $fh "instance\tmaster\tchange\tstage_master"
    foreach inst [$block getInsts] {
      if {![standard_cell $inst]} {
        continue
      }
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {![dict exists $masters $name]} {
        if {[regexp {^hold[0-9]+$} $name]} {
          lappend hold $inst
          puts $fh "$name\t$master\thold\t-"
        } else {
          lappend other $inst
          puts $fh "$name\t$master\tnew\t-"
        }
      } elseif {[dict get $masters $name] ne $master} {
        lappend resized $inst
        puts $fh "$name\t$master\tresized\t[dict get $masters $name]"
      }
    }
    set removed 0
    dict for {name master} $masters {
      if {[$block findInst $name] eq "NULL"} {
        incr removed
      }
    }
    close $fh

    lassign [write_cone [file join $out cone_${tag}_hold.txt] $hold 0] hold_seeds hold_ends
    lassign [write_cone [file join $out cone_$tag.txt] [concat $hold $other $resized] 1] seeds ends
    puts [format "hold_loss: after %s, %d hold buffers, %d other new cells, %d resized, %d removed" \
            $tag [llength $hold] [llength $other] [llength $resized] $removed]
    puts "hold_loss: after $tag, $hold_ends endpoints behind a later hold buffer, $ends behind any change ($seeds seed pins)"
    set fh [open [file join $out changes_$tag.txt] w]
    puts $fh "hold [llength $hold] new [llength $other] resized [llength $resized] removed $removed hold_cone $hold_ends cone $ends"
    close $fh
  }
}

if {$mode eq "dump"} {
  dump $odb
} elseif {$mode eq "cone"} {
  cone $odb
} else {
  stop "HOLD_LOSS_MODE $mode is neither dump nor cone"
}
puts "hold_loss: done in [expr {[clock seconds] - $t0}] s"
