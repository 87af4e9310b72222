# ============================================================================
# hold_buffers.tcl  Hold buffers of a database by endpoint kind
# ============================================================================

# Run as: openroad -exit -db STAGE.odb scripts/hold_buffers.tcl

set project_root [file dirname [file dirname [file normalize [info script]]]]

proc stop {message} {
  puts "FAIL  $message"
  exit 1
}

set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  stop "no database loaded; run with -db STAGE.odb"
}

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

# repair_timing names each buffer of its hold repair hold<N>, and the name is
# the only mark that the database keeps. A cell of that name that is not a
# one-input, one-output cell means the name has another use, so it stops the
# count.
set hold_buffers [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  set inputs  {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  set master [$inst getMaster]
  if {[llength $inputs] != 1 || [llength $outputs] != 1 || [$master isSequential]} {
    stop "[$inst getName] ([$master getName]) is no buffer or delay cell"
  }
  dict set hold_buffers $inst [lindex $outputs 0]
}
if {[dict size $hold_buffers] == 0} {
  stop "no hold buffer (cell named hold<N>) in block [$block getName]"
}

# ----------------------------------------------------------------------------
# Endpoint kinds
# ----------------------------------------------------------------------------

proc load_kind {iterm} {
  set cell [[[$iterm getInst] getMaster] getName]
  set pin  [[$iterm getMTerm] getName]
  if {$cell eq "fakeram_256x64"} {
    return sram
  }
  if {[string match "SDFH*" $cell] && $pin eq "SI"} {
    return scan
  }
  if {[string match "SDFH*" $cell] && $pin eq "D"} {
    return data
  }
  if {[string match "ICG*" $cell] && $pin eq "ENA"} {
    return enable
  }
  return other
}

# Endpoints that a hold buffer reaches through further hold buffers, as a
# dictionary from pin or port name to kind
proc endpoints_of {inst} {
  global hold_buffers reached tracing other_cell_pins
  if {[dict exists $reached $inst]} {
    return [dict get $reached $inst]
  }
  set name [$inst getName]
  if {[dict exists $tracing $inst]} {
    stop "$name lies on a loop of hold buffers"
  }
  dict set tracing $inst 1

  set output [dict get $hold_buffers $inst]
  set net [$output getNet]
  if {$net eq "NULL"} {
    stop "$name drives no net, so its load cannot be classified"
  }
  set found [dict create]
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} {
      continue
    }
    set load [$iterm getInst]
    set pin  "[$load getName]/[[$iterm getMTerm] getName]"
    if {![$iterm isInputSignal]} {
      stop "$name drives $pin, which is no input, so the load cannot be classified"
    }
    if {[dict exists $hold_buffers $load]} {
      set found [dict merge $found [endpoints_of $load]]
    } else {
      set kind [load_kind $iterm]
      dict set found $pin $kind
      if {$kind eq "other"} {
        set cell [regsub {_ASAP7_75t_[A-Z]+$} [[$load getMaster] getName] {}]
        dict set other_cell_pins $pin "$cell/[[$iterm getMTerm] getName]"
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      stop "$name drives port [$bterm getName], which is no output, so the load cannot be classified"
    }
    dict set found [$bterm getName] other
    dict set other_cell_pins [$bterm getName] "output port"
  }
  if {[dict size $found] == 0} {
    stop "$name drives [$net getName], which has no load to classify"
  }

  dict unset tracing $inst
  dict set reached $inst $found
  return $found
}

set reached [dict create]
set tracing [dict create]
set kinds   {scan sram data enable other mixed}
set buffers [dict create]
foreach kind $kinds {
  dict set buffers $kind 0
}
set endpoints       [dict create]
set mixed_endpoints [dict create]
set other_cell_pins [dict create]

dict for {inst output} $hold_buffers {
  set found [endpoints_of $inst]
  set found_kinds [lsort -unique [dict values $found]]
  if {[llength $found_kinds] == 1} {
    dict incr buffers [lindex $found_kinds 0]
  } else {
    dict incr buffers mixed
    set mixed_endpoints [dict merge $mixed_endpoints $found]
  }
  set endpoints [dict merge $endpoints $found]
}

set endpoint_count [dict create]
foreach kind $kinds {
  dict set endpoint_count $kind 0
}
dict for {pin kind} $endpoints {
  dict incr endpoint_count $kind
}
set other_pins [dict create]
dict for {pin cell_pin} $other_cell_pins {
  dict incr other_pins $cell_pin
}
dict set endpoint_count mixed [dict size $mixed_endpoints]

# ----------------------------------------------------------------------------
# Cell counts
# ----------------------------------------------------------------------------

# Macros, taps, fillers, decaps and end caps are left out, as in the layout
# check's SLVT share. Spare cells (named spare_) are counted apart, so that
# the count after placement holds only what the flow added.
proc standard_cells {block} {
  set count  0
  set spares 0
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type in {BLOCK CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match "ENDCAP*" $type]} {
      continue
    }
    if {[string match "spare_*" [$inst getName]]} {
      incr spares
    } else {
      incr count
    }
  }
  return [list $count $spares]
}

lassign [standard_cells $block] cells spare_cells
set hold_count   [dict size $hold_buffers]
set placed_cells ""
if {[info exists env(HOLD_PLACED_ODB)]} {
  set placed_path $env(HOLD_PLACED_ODB)
  if {![file readable $placed_path]} {
    stop "placed database $placed_path cannot be read"
  }
  set placed_db [odb::dbDatabase_create]
  if {[catch {odb::read_db $placed_db $placed_path} message]} {
    stop "placed database $placed_path cannot be read ($message)"
  }
  set placed_chip [$placed_db getChip]
  if {$placed_chip eq "NULL" || [$placed_chip getBlock] eq "NULL"} {
    stop "placed database $placed_path holds no block"
  }
  lassign [standard_cells [$placed_chip getBlock]] placed_cells placed_spares
}

# ----------------------------------------------------------------------------
# Table and report
# ----------------------------------------------------------------------------

set labels {
  scan   "scan input (SI)"
  sram   "SRAM pin"
  data   "flop data pin (D)"
  enable "clock-gate enable"
  other  "other pin or port"
  mixed  "more than one kind"
}

set lines {}
lappend lines [format "%-22s %8s %10s" kind buffers endpoints]
foreach kind $kinds {
  lappend lines [format "%-22s %8d %10d" [dict get $labels $kind] \
                   [dict get $buffers $kind] [dict get $endpoint_count $kind]]
}
lappend lines [format "%-22s %8d %10d" total $hold_count [dict size $endpoints]]
lappend lines "Endpoints of buffers in more than one kind are also counted in their own kinds."

set ranked [lsort -integer -decreasing -stride 2 -index 1 $other_pins]
set most {}
foreach {pin count} [lrange $ranked 0 9] {
  lappend most "$pin $count"
}
lappend lines "Most common other endpoints by cell pin are [join $most {, }]."

lappend lines [format "Standard cells %d without the %d spare cells (%d with them), of which hold buffers %d (%.2f%%)." \
                 $cells $spare_cells [expr {$cells + $spare_cells}] $hold_count [expr {100.0 * $hold_count / $cells}]]
if {$placed_cells eq ""} {
  lappend lines "Cells added after placement are not counted, because HOLD_PLACED_ODB is not set."
} else {
  set added [expr {$cells - $placed_cells}]
  if {$added > 0} {
    lappend lines [format "Placed database %d standard cells without its %d spare cells, so %d added after placement. Hold buffers are %.1f%% of them." \
                     $placed_cells $placed_spares $added [expr {100.0 * $hold_count / $added}]]
  } else {
    lappend lines "Placed database $placed_cells standard cells without its $placed_spares spare cells, so none added after placement."
  }
}

foreach line $lines {
  puts $line
}

if {[info exists env(HOLD_BUFFERS_REPORT)]} {
  set report $env(HOLD_BUFFERS_REPORT)
} else {
  set report [file join $project_root build layout_check hold_buffers.txt]
}
file mkdir [file dirname $report]
set handle [open $report w]
puts $handle [join $lines "\n"]
close $handle
puts "info  table written to $report"
exit 0
