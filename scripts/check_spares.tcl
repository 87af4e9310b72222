# ============================================================================
# check_spares.tcl  Spare-cell groups, their ties, reach and area
# ============================================================================

# Run as: SPARES_LIST=spares.txt openroad -exit -db final.odb scripts/check_spares.tcl
# After a metal-only change, SPARES_USED names the change's list of used
# spares and SPARES_BASE_ODB the final database of the release it changes.

set project_root [file dirname [file dirname [file normalize [info script]]]]
source [file join $project_root scripts layout_rules.tcl]
source [file join $project_root flow spares.tcl]

set area_limit 0.01

proc stop {message} {
  puts "FAIL  $message"
  exit 1
}

# Count and the first three examples, for lists that can run long
proc fail_list {message items} {
  if {[llength $items] == 0} {
    return
  }
  set shown [lrange $items 0 2]
  if {[llength $items] > 3} {
    lappend shown "[expr {[llength $items] - 3}] more"
  }
  fail "$message: [llength $items] ([join $shown {, }])"
}

set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  stop "no database loaded; run with -db final.odb"
}
set units [$block getDbUnitsPerMicron]

if {![info exists env(SPARES_LIST)] || $env(SPARES_LIST) eq ""} {
  stop "SPARES_LIST is not set; the groups cannot be held against the flow's list"
}
set list_file $env(SPARES_LIST)
if {![file readable $list_file]} {
  stop "spare-cell list $list_file cannot be read"
}
if {[info exists env(SPARES_REPORT)] && $env(SPARES_REPORT) ne ""} {
  set report $env(SPARES_REPORT)
} else {
  set report [file join $project_root build layout_check spares.txt]
}

# ----------------------------------------------------------------------------
# Flow's list
# ----------------------------------------------------------------------------

# Written by spare_create_groups: a header, one line per group and a total
set listed [dict create]
set list_total ""
set header_seen 0
set handle [open $list_file r]
set number 0
while {[gets $handle line] >= 0} {
  incr number
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  if {[regexp {^group\s+kind\s+x_um\s+y_um\s+cells$} $line]} {
    set header_seen 1
  } elseif {[regexp {^(spare_([a-z]+)_[0-9]+)\s+([a-z]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+([0-9]+)$} $line \
               -> group name_kind kind x y cells]} {
    if {$name_kind ne $kind} {
      fail "list line $number: group $group is listed as kind $kind"
    }
    if {[dict exists $listed $group]} {
      fail "list line $number: group $group is listed twice"
    }
    dict set listed $group [dict create kind $kind x $x y $y cells $cells]
  } elseif {[regexp {^([0-9]+) groups, ([0-9]+) cells, ([0-9.]+) um2 \(([0-9]+) added for reach\)$} $line \
               -> groups cells area added]} {
    set list_total [list $groups $cells $area $added]
  } else {
    fail "list line $number is not understood: '$line'"
  }
}
close $handle

if {!$header_seen || $list_total eq ""} {
  fail "spare-cell list $list_file has no header or no total line"
}
if {[dict size $listed] == 0} {
  fail "spare-cell list $list_file names no group"
}
if {$list_total ne ""} {
  lassign $list_total total_groups total_cells total_area added_groups
  set listed_cells 0
  dict for {group entry} $listed {
    incr listed_cells [dict get $entry cells]
  }
  if {$total_groups != [dict size $listed] || $total_cells != $listed_cells} {
    fail "list total gives $total_groups groups and $total_cells cells, its lines [dict size $listed] and $listed_cells"
  }
}

# ----------------------------------------------------------------------------
# Used spares of a metal-only change
# ----------------------------------------------------------------------------

# Written by the change: a header, one line per used spare and a count. A
# used spare is found under the name in its instance column, because the
# change may give a spare flop the name of the register that it becomes.
set used           [dict create]
set used_instances [dict create]
set eco_mode 0
if {[info exists env(SPARES_USED)] && $env(SPARES_USED) ne ""} {
  set eco_mode  1
  set used_file $env(SPARES_USED)
  if {![file readable $used_file]} {
    stop "used-spare list $used_file cannot be read"
  }
  if {![info exists env(SPARES_BASE_ODB)] || ![file readable $env(SPARES_BASE_ODB)]} {
    stop "SPARES_BASE_ODB does not name a readable database; the spares cannot be held to their release places"
  }

  set used_count  ""
  set used_lines  0
  set header_seen 0
  set handle [open $used_file r]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {$used_count ne ""} {
      fail "used-spare list line $number follows the count line: '$line'"
    } elseif {[regexp {^spare\s+master\s+group\s+instance\s+reach_um\s+nets$} $line]} {
      if {$header_seen || $used_lines > 0} {
        fail "used-spare list line $number: header out of place"
      }
      set header_seen 1
    } elseif {[regexp {^((spare_([a-z]+)_[0-9]+)_([0-9]+))\s+(\S+)\s+(\S+)\s+(\S+)\s+([0-9]+\.[0-9]+)\s+(\S.*)$} $line \
                 -> spare group kind position master listed_group instance reach nets]} {
      if {!$header_seen && $used_lines == 0} {
        fail "used-spare list line $number comes before the header"
      }
      incr used_lines
      set position [scan $position %d]
      if {$listed_group ne $group} {
        fail "used-spare list line $number: $spare is listed in group $listed_group"
      }
      if {![dict exists $listed $group]} {
        fail "used-spare list line $number: group $group is not in $list_file"
      }
      if {![dict exists $spare_contents $kind] || $position >= [llength [dict get $spare_contents $kind]]} {
        fail "used-spare list line $number: $spare is no cell of a $kind group"
      } elseif {[lindex [dict get $spare_contents $kind] $position] ne $master} {
        fail "used-spare list line $number: $spare is listed as $master, the $kind table gives [lindex [dict get $spare_contents $kind] $position]"
      }
      if {[dict exists $used $spare]} {
        fail "used-spare list line $number: $spare is listed twice"
      }
      if {[dict exists $used_instances $instance]} {
        fail "used-spare list line $number: instance $instance is listed twice"
      }

      # Each net figure is the distance to the net in the released layout
      set net_reach [dict create]
      set largest 0.0
      foreach item [regexp -all -inline {\S+} $nets] {
        if {![regexp {^(\S+)=([0-9]+\.[0-9]+)$} $item -> net_name distance]} {
          fail "used-spare list line $number: net entry '$item' is not understood"
          continue
        }
        dict set net_reach $net_name $distance
        set largest [expr {max($largest, $distance)}]
      }
      if {abs($largest - $reach) > 0.005} {
        fail "used-spare list line $number: $spare gives reach $reach um, its nets at most $largest um"
      }
      dict set used $spare [dict create group $group position $position master $master \
                              instance $instance reach $reach nets $net_reach line $number]
      dict set used_instances $instance $spare
    } elseif {[regexp {^used\s+([0-9]+)$} $line -> used_count]} {
      if {$used_count != $used_lines} {
        fail "used-spare list counts $used_count spares, its lines $used_lines"
      }
    } else {
      fail "used-spare list line $number is not understood: '$line'"
    }
  }
  close $handle
  if {!$header_seen || $used_count eq ""} {
    fail "used-spare list $used_file has no header or no count line"
  }

  set base_db [odb::dbDatabase_create]
  if {[catch {odb::read_db $base_db $env(SPARES_BASE_ODB)} message]} {
    stop "base database $env(SPARES_BASE_ODB) cannot be read ($message)"
  }
  set base_chip [$base_db getChip]
  if {$base_chip eq "NULL" || [$base_chip getBlock] eq "NULL"} {
    stop "base database $env(SPARES_BASE_ODB) holds no block"
  }
  set base_block [$base_chip getBlock]
  if {[$base_block getDbUnitsPerMicron] != $units} {
    stop "base database $env(SPARES_BASE_ODB) has [$base_block getDbUnitsPerMicron] units per um, this one $units"
  }
}

# ----------------------------------------------------------------------------
# Spare cells in the database
# ----------------------------------------------------------------------------

# group -> dict of kind, cells (position -> inst) and tie
set groups [dict create]
set misnamed {}
set renamed  {}
set found_used [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $used_instances $name]} {
    set spare [dict get $used_instances $name]
    set group [dict get $used $spare group]
    if {![dict exists $groups $group]} {
      regexp {^spare_([a-z]+)_} $group -> kind
      dict set groups $group [dict create kind $kind cells [dict create] tie ""]
    }
    dict set groups $group cells [dict get $used $spare position] $inst
    dict set found_used $spare $inst
    continue
  }
  if {![string match "spare_*" $name]} {
    continue
  }
  if {[dict exists $used $name]} {
    lappend renamed "$name beside [dict get $used $name instance]"
    continue
  }
  if {![regexp {^(spare_([a-z]+)_[0-9]+)_([0-9]+|tie)$} $name -> group kind position] ||
      ![dict exists $spare_contents $kind]} {
    lappend misnamed $name
    continue
  }
  if {![dict exists $groups $group]} {
    dict set groups $group [dict create kind $kind cells [dict create] tie ""]
  }
  if {$position eq "tie"} {
    dict set groups $group tie $inst
  } else {
    dict set groups $group cells [scan $position %d] $inst
  }
}
fail_list "cells named spare_ outside the spare_<kind>_<NN>_<PP> pattern" $misnamed
fail_list "used spares still under their own name beside the listed instance" $renamed

if {[dict size $groups] == 0} {
  fail "no spare cells in the database"
}

set missing_groups {}
dict for {group entry} $listed {
  if {![dict exists $groups $group]} {
    lappend missing_groups $group
  }
}
set unlisted_groups {}
dict for {group entry} $groups {
  if {![dict exists $listed $group]} {
    lappend unlisted_groups $group
  }
}
fail_list "listed groups missing from the database" $missing_groups
fail_list "groups in the database that the list does not name" $unlisted_groups

set stray_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[regexp {^(spare_[a-z]+_[0-9]+)_tie_low$} $name -> group] && ![dict exists $groups $group]} {
    lappend stray_nets $name
  }
}
fail_list "tie nets of no group in the database" $stray_nets

# Used spares under their listed name and master, and every spare where the
# released layout placed it
if {$eco_mode} {
  set absent_used  {}
  set swapped_used {}
  dict for {spare entry} $used {
    if {![dict exists $found_used $spare]} {
      lappend absent_used "$spare as [dict get $entry instance]"
      continue
    }
    set actual [[[dict get $found_used $spare] getMaster] getName]
    if {$actual ne [dict get $entry master]} {
      lappend swapped_used "[dict get $entry instance] is $actual, listed as [dict get $entry master]"
    }
  }
  fail_list "used spares not in the database under their listed instance name" $absent_used
  fail_list "used spares of another master than listed" $swapped_used

  set moved     {}
  set not_based {}
  set compared  0
  dict for {group entry} $groups {
    set members [dict create]
    dict for {position inst} [dict get $entry cells] {
      dict set members [format "%s_%02d" $group $position] $inst
    }
    if {[dict get $entry tie] ne ""} {
      dict set members ${group}_tie [dict get $entry tie]
    }
    dict for {spare inst} $members {
      set base_inst [$base_block findInst $spare]
      if {$base_inst eq "NULL"} {
        lappend not_based "$spare ([$inst getName])"
        continue
      }
      incr compared
      set here  [concat [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
      set there [concat [$base_inst getLocation] [$base_inst getOrient] [$base_inst getPlacementStatus]]
      if {$here ne $there || [[$inst getMaster] getName] ne [[$base_inst getMaster] getName]} {
        lappend moved "[$inst getName] at {$here}, released {$there}"
      }
    }
  }
  fail_list "spare cells that the base database does not hold under their spare name" $not_based
  fail_list "spare cells moved, turned or swapped since the base database" $moved
  if {[llength $absent_used] + [llength $swapped_used] + [llength $not_based] + [llength $moved] == 0} {
    pass "[dict size $used] used spares of [file tail $used_file] found under their listed names and masters, $compared spare and tie cells where the base database placed them"
  }
}

# ----------------------------------------------------------------------------
# Contents
# ----------------------------------------------------------------------------

# A group is complete when every cell of its kind and its tie cell are
# there, of the right master and placed. Connection faults fail on their
# own and leave the group in the reach rule. A group of which a change has
# used any spare is whole but no longer complete.
set used_groups [dict create]
dict for {spare entry} $used {
  dict lappend used_groups [dict get $entry group] $spare
}
set missing_cells {}
set swapped_cells {}
set extra_cells   {}
set unplaced      {}
set whole_groups  [dict create]
set complete      [dict create]
dict for {group entry} $groups {
  set kind     [dict get $entry kind]
  set expected [dict get $spare_contents $kind]
  set cells    [dict get $entry cells]
  set whole    1

  if {[dict exists $listed $group] && [dict get $listed $group cells] != [llength $expected] + 1} {
    fail "list gives $group [dict get $listed $group cells] cells, the $kind table [expr {[llength $expected] + 1}]"
  }

  for {set position 0} {$position < [llength $expected]} {incr position} {
    set master_name [lindex $expected $position]
    set name [format "%s_%02d" $group $position]
    if {![dict exists $cells $position]} {
      lappend missing_cells "$name ($master_name)"
      set whole 0
      continue
    }
    set actual [[[dict get $cells $position] getMaster] getName]
    if {$actual ne $master_name} {
      lappend swapped_cells "$name is $actual, not $master_name"
      set whole 0
    }
  }
  dict for {position inst} $cells {
    if {$position >= [llength $expected]} {
      lappend extra_cells "[$inst getName] ([[$inst getMaster] getName])"
      set whole 0
    }
  }

  set tie [dict get $entry tie]
  if {$tie eq ""} {
    lappend missing_cells "${group}_tie ($spare_tie_cell)"
    set whole 0
  } elseif {[[$tie getMaster] getName] ne $spare_tie_cell} {
    lappend swapped_cells "${group}_tie is [[$tie getMaster] getName], not $spare_tie_cell"
    set whole 0
  }

  foreach inst [concat [dict values $cells] [expr {$tie eq "" ? {} : [list $tie]}]] {
    if {![$inst isPlaced]} {
      lappend unplaced [$inst getName]
      set whole 0
    }
  }
  if {$whole} {
    dict set whole_groups $group 1
    if {![dict exists $used_groups $group]} {
      dict set complete $group 1
    }
  }
}
fail_list "spare cells missing" $missing_cells
fail_list "spare cells of the wrong master" $swapped_cells
fail_list "spare cells beyond their kind's contents" $extra_cells
fail_list "spare cells not placed" $unplaced
if {[dict size $groups] > 0 && [dict size $whole_groups] == [dict size $groups]} {
  pass "[dict size $groups] groups in the database, each exactly its kind's contents and a $spare_tie_cell, all placed"
}
if {$eco_mode} {
  set used_text {}
  dict for {group spares} $used_groups {
    regexp {^spare_([a-z]+)_} $group -> kind
    set size [expr {[dict exists $spare_contents $kind] ? [llength [dict get $spare_contents $kind]] : "?"}]
    lappend used_text "$group [llength $spares] of $size"
  }
  puts [format "info  %d used spares (%s), so %d of %d groups complete" [dict size $used] \
          [join $used_text {, }] [dict size $complete] [dict size $groups]]
}

# ----------------------------------------------------------------------------
# Ties, open outputs and dont_touch
# ----------------------------------------------------------------------------

set off_tie      {}
set driven       {}
set bad_drivers  {}
set foreign_load {}
set missing_nets {}
set touchable    {}
set untouchable  {}
set spare_flops  0
set spare_inputs 0
set diodes       0
set used_on_tie   {}
set used_open     {}
set used_unloaded {}
set used_inputs   0
set used_flops    0
dict for {group entry} $groups {
  set tie_name "${group}_tie_low"
  set tie_net  [$block findNet $tie_name]
  if {$tie_net eq "NULL"} {
    lappend missing_nets $tie_name
  } else {
    if {![$tie_net isDoNotTouch]} {
      lappend touchable "net $tie_name"
    }

    # Driver and loads of the tie net
    set tie [dict get $entry tie]
    set members [dict create]
    foreach inst [dict values [dict get $entry cells]] {
      dict set members $inst 1
    }
    set drivers {}
    foreach iterm [$tie_net getITerms] {
      set inst [$iterm getInst]
      set pin  "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal]} {
        lappend drivers $pin
      } elseif {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        incr diodes
      } elseif {![dict exists $members $inst]} {
        lappend foreign_load "$tie_name to $pin"
      }
    }
    foreach bterm [$tie_net getBTerms] {
      lappend foreign_load "$tie_name to port [$bterm getName]"
    }
    if {$tie eq "" || $drivers ne [list "[$tie getName]/L"]} {
      lappend bad_drivers "$tie_name driven by [expr {[llength $drivers] == 0 ? {nothing} : [join $drivers { and }]}]"
    }
  }

  # Inputs on the tie net, outputs open, and the reverse for used spares
  dict for {position inst} [dict get $entry cells] {
    set master [$inst getMaster]
    set spare  [format "%s_%02d" $group $position]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[dict exists $used $spare]} {
        if {[$iterm isInputSignal]} {
          incr used_inputs
          if {$net eq "NULL"} {
            lappend used_open $pin
          } elseif {$net eq $tie_net} {
            lappend used_on_tie "$pin on [$net getName]"
          }
        } elseif {[$iterm isOutputSignal]} {
          if {$net eq "NULL" || ([llength [$net getITerms]] < 2 && [llength [$net getBTerms]] == 0)} {
            lappend used_unloaded $pin
          }
        }
      } elseif {[$iterm isInputSignal]} {
        incr spare_inputs
        if {$net eq "NULL"} {
          lappend off_tie "$pin open"
        } elseif {$tie_net eq "NULL" || $net ne $tie_net} {
          lappend off_tie "$pin on [$net getName]"
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          lappend driven "$pin drives [$net getName]"
        }
      }
    }

    # The clock tree builder refuses a dont_touch flop
    if {[$master isSequential]} {
      incr spare_flops
      if {[dict exists $used $spare]} {
        incr used_flops
      }
      if {[$inst isDoNotTouch]} {
        lappend untouchable [$inst getName]
      }
    } elseif {![$inst isDoNotTouch]} {
      lappend touchable [$inst getName]
    }
  }
  set tie [dict get $entry tie]
  if {$tie ne "" && ![$tie isDoNotTouch]} {
    lappend touchable [$tie getName]
  }
}

# Supply pins of every spare and tie cell
set unpowered {}
dict for {group entry} $groups {
  set members [dict values [dict get $entry cells]]
  if {[dict get $entry tie] ne ""} {
    lappend members [dict get $entry tie]
  }
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend unpowered "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
fail_list "spare supply pins on no net of their kind" $unpowered
if {[dict size $groups] > 0 && [llength $unpowered] == 0} {
  pass "every spare and tie cell on VDD and VSS"
}

fail_list "tie nets missing" $missing_nets
fail_list "tie nets not driven by their group's tie cell alone" $bad_drivers
fail_list "tie nets that reach a pin outside their group" $foreign_load
if {$eco_mode} {
  set unlisted "on spares that [file tail $used_file] does not list"
  fail_list "spare input pins off their group's tie net $unlisted" $off_tie
  fail_list "spare outputs that drive a net $unlisted" $driven
  fail_list "used spare input pins still on their group's tie net" $used_on_tie
  fail_list "used spare input pins on no net" $used_open
  fail_list "used spare outputs that drive no other pin" $used_unloaded
  if {[llength $used_on_tie] + [llength $used_open] + [llength $used_unloaded] == 0} {
    pass "[dict size $found_used] used spares with all $used_inputs inputs off the tie nets, every output driving a net"
  }
} else {
  fail_list "spare input pins off their group's tie net" $off_tie
  fail_list "spare outputs that drive a net" $driven
}
fail_list "logic spares, tie cells or tie nets without dont_touch" $touchable
fail_list "spare flops with dont_touch" $untouchable
if {[dict size $groups] > 0 && [llength $missing_nets] + [llength $bad_drivers] + [llength $foreign_load] +
    [llength $off_tie] + [llength $driven] == 0} {
  set which [expr {$eco_mode ? "unused spare" : "spare"}]
  pass "$spare_inputs $which inputs on their group's tie net, flop clocks included, every output open ($diodes antenna diodes on tie nets)"
}
if {[dict size $groups] > 0 && [llength $touchable] + [llength $untouchable] == 0} {
  pass "dont_touch on every logic spare, tie cell and tie net, on none of the $spare_flops spare flops"
}

# ----------------------------------------------------------------------------
# Nets of the used spares
# ----------------------------------------------------------------------------

# Each listed distance is measured again as the change measures it: from the
# spare's centre to the nearest cell on the net in the base database that is
# no used spare, or, where the net has no such cell there, to the nearest
# other cell on the net now. Each must lie within the spare reach.
proc nearest_um {inst cells} {
  lassign [centre_of $inst] x y
  set nearest ""
  foreach other $cells {
    lassign [centre_of $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

if {$eco_mode} {
  set other_nets  {}
  set off_figures {}
  set far_used    {}
  set measured    0
  dict for {spare inst} $found_used {
    set listed_nets [dict get $used $spare nets]
    set joined {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend joined [$net getName]
      }
    }
    set joined [lsort -unique $joined]
    if {$joined ne [lsort [dict keys $listed_nets]]} {
      lappend other_nets "[$inst getName] on {$joined}, listed {[lsort [dict keys $listed_nets]]}"
      continue
    }

    foreach name $joined {
      set cells {}
      set base_net [$base_block findNet $name]
      if {$base_net ne "NULL"} {
        foreach iterm [$base_net getITerms] {
          if {![dict exists $used [[$iterm getInst] getName]]} {
            lappend cells [$iterm getInst]
          }
        }
      }
      set distance ""
      set base_inst [$base_block findInst $spare]
      if {[llength $cells] > 0 && $base_inst ne "NULL"} {
        set distance [nearest_um $base_inst $cells]
      } elseif {[llength $cells] == 0} {
        foreach iterm [[$block findNet $name] getITerms] {
          if {[$iterm getInst] ne $inst} {
            lappend cells [$iterm getInst]
          }
        }
        set distance [nearest_um $inst $cells]
      }
      if {$distance eq ""} {
        lappend off_figures "[$inst getName] on $name, which cannot be measured"
        continue
      }
      incr measured
      if {abs($distance - [dict get $listed_nets $name]) > 0.01} {
        lappend off_figures [format "%s to %s %.2f um, listed %s um" [$inst getName] $name $distance [dict get $listed_nets $name]]
      }
    }
    if {[dict get $used $spare reach] > $spare_reach} {
      lappend far_used "[$inst getName] [dict get $used $spare reach] um"
    }
  }
  fail_list "used spares on other nets than listed" $other_nets
  fail_list "used-spare distances that do not measure as listed" $off_figures
  fail_list [format "used spares over %.0f um from a net that they join" $spare_reach] $far_used
  if {[dict size $found_used] > 0 && [llength $other_nets] + [llength $off_figures] + [llength $far_used] == 0} {
    pass [format "%d used spares on their listed nets, %d distances as listed, all within %.0f um" \
            [dict size $found_used] $measured $spare_reach]
  }
}

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------

# Centre of each complete group's bounding box, in database units
set centres {}
dict for {group whole} $complete {
  set entry [dict get $groups $group]
  set x0 ""
  foreach inst [concat [dict values [dict get $entry cells]] [list [dict get $entry tie]]] {
    set box [$inst getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    } else {
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  }
  lappend centres [list $group [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
set limit [expr {$spare_reach * $units}]
set worst       [dict create function -1 physical -1]
set worst_cell  [dict create function "" physical ""]
set worst_group [dict create function "" physical ""]
set beyond      {}
set reach_cells 0
set unplaced_core 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {![string match "CORE*" $type]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced_core
    continue
  }
  if {[llength $centres] == 0} {
    continue
  }
  incr reach_cells
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set best ""
  foreach centre $centres {
    lassign $centre group group_x group_y
    set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $group
    }
  }
  set class [expr {$type in $physical_types ? "physical" : "function"}]
  if {$best > [dict get $worst $class]} {
    dict set worst $class $best
    dict set worst_cell $class [$inst getName]
    dict set worst_group $class $nearest
  }
  if {$best > $limit} {
    lappend beyond [list [$inst getName] $best $class $nearest]
  }
}

if {$unplaced_core > 0} {
  fail "$unplaced_core standard cells are not placed; their reach cannot be checked"
}
if {[llength $centres] == 0} {
  fail "no complete spare group; the reach cannot be checked"
} else {
  set worst_text {}
  foreach class {function physical} label {"function cells" "physical-only cells"} {
    if {[dict get $worst_cell $class] eq ""} {
      lappend worst_text "no $label"
    } else {
      lappend worst_text [format "%s worst %.2f um (%s, from %s)" $label [um [dict get $worst $class]] \
                            [dict get $worst_cell $class] [dict get $worst_group $class]]
    }
  }
  set far_cells {}
  foreach entry [lsort -real -decreasing -index 1 $beyond] {
    lappend far_cells [format "%s %.1f um" [lindex $entry 0] [um [lindex $entry 1]]]
  }
  set beyond [lsort -index 2 [lsort -real -decreasing -index 1 $beyond]]
  if {[llength $far_cells] > 0 && $eco_mode} {
    # A metal-only change can neither add nor move a spare, so the reach
    # lost with the used groups is reported and does not fail the check.
    set far_function [llength [lsearch -all -index 2 $beyond function]]
    puts [format "warn  %d placed standard cells (%d function, %d physical-only) over %.0f um from the %d complete groups left, reported and not failed after a metal-only change" \
            [llength $far_cells] $far_function [expr {[llength $far_cells] - $far_function}] $spare_reach [llength $centres]]
    foreach entry [lrange $beyond 0 9] {
      lassign $entry name distance class nearest
      puts [format "warn    %-9s %-40s %6.2f um, nearest %s" $class $name [um $distance] $nearest]
    }
    if {[llength $far_cells] > 10} {
      puts "warn    [expr {[llength $far_cells] - 10}] more in the table"
    }
    puts "info  [join $worst_text {; }]"
  } elseif {[llength $far_cells] > 0} {
    fail_list [format "standard cells over %.0f um from every complete spare group" $spare_reach] $far_cells
    puts "info  [join $worst_text {; }]"
  } else {
    pass [format "%d placed standard cells within %.0f um of %d complete groups: %s" \
            $reach_cells $spare_reach [llength $centres] [join $worst_text {; }]]
  }
}

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------

# Standard cells are the CORE class without taps, fillers, decaps and
# antenna diodes, which are counted apart as physical-only cells. A used
# spare counts as a standard cell.
set spare_cells    0
set spare_area     0.0
set function_cells 0
set function_area  0.0
set physical_cells 0
set physical_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  if {![string match "CORE*" $type]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match "spare_*" [$inst getName]] && ![dict exists $used_instances [$inst getName]]} {
    incr spare_cells
    set spare_area [expr {$spare_area + $area}]
  } elseif {$type in $physical_types} {
    incr physical_cells
    set physical_area [expr {$physical_area + $area}]
  } else {
    incr function_cells
    set function_area [expr {$function_area + $area}]
  }
}

if {$spare_cells == 0 || $function_area <= 0} {
  fail "no spare cells or no standard cells; the spare area cannot be checked"
} else {
  set share [expr {$spare_area / $function_area}]
  set message [format "spare area %.2f um2 in %d cells, %.3f%% of %.2f um2 in %d standard cells without spares" \
                 $spare_area $spare_cells [expr {100 * $share}] $function_area $function_cells]
  if {$share > $area_limit} {
    fail [format "%s, over %.0f%%" $message [expr {100 * $area_limit}]]
  } else {
    pass [format "%s, at most %.0f%%" $message [expr {100 * $area_limit}]]
  }
}
puts [format "info  standard cells %d (%.2f um2) without spares, %d (%.2f um2) with them, %d physical-only cells (%.2f um2)" \
        $function_cells $function_area [expr {$function_cells + $spare_cells}] \
        [expr {$function_area + $spare_area}] $physical_cells $physical_area]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set lines {}
lappend lines "Spare-cell groups of [$block getName]"
lappend lines "List [file normalize $list_file]"
lappend lines [format "Limits: every placed standard cell within %.0f um of a complete group (Manhattan, to the centre of its bounding box), spare area at most %.0f%% of the standard cells without spares." \
                 $spare_reach [expr {100 * $area_limit}]]
lappend lines "The centre is that of the group's bounding box in the database, and a missing or incomplete group has none."
if {$eco_mode} {
  lappend lines "Used spares [file normalize $used_file], base database [file normalize $env(SPARES_BASE_ODB)]."
  lappend lines "A group with a used spare has no centre, and the used spares count as standard cells in the area."
}
lappend lines ""
lappend lines [format "%-18s %-9s %9s %9s %6s %6s  %s" group kind x_um y_um listed cells state]
set ordered {}
foreach group [concat [dict keys $groups] $missing_groups] {
  regexp {_([0-9]+)$} $group -> index
  lappend ordered [list [scan $index %d] $group]
}
foreach group [lmap entry [lsort -integer -index 0 $ordered] {lindex $entry 1}] {
  set kind "-"
  set count 0
  set x "-"
  set y "-"
  set listed_cells "-"
  if {[dict exists $groups $group]} {
    set entry [dict get $groups $group]
    set kind  [dict get $entry kind]
    set count [expr {[dict size [dict get $entry cells]] + ([dict get $entry tie] ne "")}]
  }
  if {[dict exists $listed $group]} {
    set kind [dict get $listed $group kind]
    set listed_cells [dict get $listed $group cells]
  }
  foreach centre $centres {
    if {[lindex $centre 0] eq $group} {
      set x [format %.2f [um [lindex $centre 1]]]
      set y [format %.2f [um [lindex $centre 2]]]
    }
  }
  if {[dict exists $complete $group]} {
    set state complete
  } elseif {[dict exists $whole_groups $group] && [dict exists $used_groups $group]} {
    set state "used ([llength [dict get $used_groups $group]] spares)"
  } elseif {[dict exists $groups $group]} {
    set state incomplete
  } else {
    set state missing
  }
  if {![dict exists $listed $group]} {
    append state ", not listed"
  }
  lappend lines [format "%-18s %-9s %9s %9s %6s %6d  %s" $group $kind $x $y $listed_cells $count $state]
}
lappend lines ""
if {$eco_mode} {
  lappend lines [format "Unused spare and tie cells %d in %d groups, %.2f um2, of which %d flops. Used spares %d, flops among them %d." \
                   $spare_cells [dict size $groups] $spare_area [expr {$spare_flops - $used_flops}] \
                   [dict size $used] $used_flops]
} else {
  lappend lines [format "Spare cells %d in %d groups, %.2f um2, of which %d flops." \
                   $spare_cells [dict size $groups] $spare_area $spare_flops]
}
lappend lines [format "Standard cells %d (%.2f um2) without spares, %d (%.2f um2) with them." \
                 $function_cells $function_area [expr {$function_cells + $spare_cells}] \
                 [expr {$function_area + $spare_area}]]
lappend lines [format "Physical-only cells (taps, fillers, decaps, antenna diodes) %d (%.2f um2)." \
                 $physical_cells $physical_area]

if {$eco_mode} {
  lappend lines ""
  lappend lines "Used spares, with the largest distance to a net that each joins, as listed."
  lappend lines ""
  lappend lines [format "%-22s %-22s %-42s %8s" spare master instance reach_um]
  dict for {spare entry} $used {
    lappend lines [format "%-22s %-22s %-42s %8.2f" $spare [dict get $entry master] \
                     [dict get $entry instance] [dict get $entry reach]]
  }
  lappend lines ""
  if {[info exists far_cells] && [llength $far_cells] > 0} {
    lappend lines [format "Placed standard cells over %.0f um from every complete group, %d in all, reported and not failed." \
                     $spare_reach [llength $far_cells]]
    lappend lines ""
    lappend lines [format "%-40s %-9s %9s  %s" cell class reach_um nearest]
    foreach entry $beyond {
      lassign $entry name distance class nearest
      lappend lines [format "%-40s %-9s %9.2f  %s" $name $class [um $distance] $nearest]
    }
  } else {
    lappend lines [format "No placed standard cell over %.0f um from every complete group." $spare_reach]
  }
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
dict set figures spare_groups [dict size $groups]
dict set figures spare_groups_complete [dict size $complete]
dict set figures spare_cells $spare_cells
dict set figures spare_flops [expr {$spare_flops - $used_flops}]
if {$eco_mode} {
  dict set figures spare_used [dict size $used]
  dict set figures spare_used_flops $used_flops
  dict set figures spare_groups_used [dict size $used_groups]
  dict set figures spare_reach_beyond_cells [llength $beyond]
  dict set figures spare_reach_beyond_function_cells [llength [lsearch -all -index 2 $beyond function]]
}
dict set figures spare_area_um2 [format %.2f $spare_area]
if {$function_area > 0} {
  dict set figures spare_area_percent [format %.3f [expr {100 * $spare_area / $function_area}]]
}
if {[dict get $worst_cell function] ne ""} {
  dict set figures spare_reach_worst_um [format %.2f [um [dict get $worst function]]]
}
if {[dict get $worst_cell physical] ne ""} {
  dict set figures spare_reach_worst_physical_um [format %.2f [um [dict get $worst physical]]]
}
dict set figures standard_cells $function_cells
dict set figures standard_cells_with_spares [expr {$function_cells + $spare_cells}]
dict set figures standard_cell_area_um2 [format %.2f $function_area]
dict set figures standard_cell_area_with_spares_um2 [format %.2f [expr {$function_area + $spare_area}]]
dict set figures physical_cells $physical_cells
dict set figures physical_area_um2 [format %.2f $physical_area]
finish_check check_spares $figures SPARES_FIGURES
puts "check_spares: all checks passed"
exit 0
