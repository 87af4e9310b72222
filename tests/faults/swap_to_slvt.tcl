# ============================================================================
# swap_to_slvt.tcl  Fault: half of the LVT and RVT cells made SLVT
# ============================================================================

# Edits FAULT_ODB (default build/flow/final.odb) in place.

set odb_file build/flow/final.odb
if {[info exists env(FAULT_ODB)]} {
  set odb_file $env(FAULT_ODB)
}
read_db $odb_file
set db    [ord::get_db]
set block [ord::get_db_block]

# Spare cells are left alone, because the database refuses to change the
# master of a dont_touch cell and the share leaves them out.
set swapped 0
set index 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t_)[LR]$} $name -> stem] ||
      [string match "spare_*" [$inst getName]]} {
    continue
  }
  if {[incr index] % 2 == 0} {
    continue
  }
  set slvt [$db findMaster ${stem}SL]
  if {$slvt ne "NULL" && [$inst swapMaster $slvt]} {
    incr swapped
  }
}
if {$swapped == 0} {
  puts "no cell swapped to SLVT"
  exit 1
}
puts "$swapped cells swapped to SLVT"

write_db $odb_file
