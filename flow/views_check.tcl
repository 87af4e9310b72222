# ============================================================================
# views_check.tcl  Read the LEF and Liberty views back
# ============================================================================

set views $::env(VIEWS_DIR)

# LEF
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $views/singaraja_pme.lef

set master [[ord::get_db] findMaster singaraja_pme]
if {$master eq "NULL"} {
  error "singaraja_pme.lef holds no macro singaraja_pme"
}
set lef_pins [lsort [lmap term [$master getMTerms] {$term getName}]]
puts "LEF: [llength $lef_pins] pins"

# Liberty
# Each model must carry its corner's supply and the LEF's pins.
foreach mode {func shift} {
  foreach {corner voltage} {ss 0.63 ff 0.77} {
    foreach suffix {"" _min} {
      set name singaraja_pme_${mode}_$corner$suffix
      set path $views/$name.lib
      read_liberty $path

      set stream [open $path]
      set found [regexp {nom_voltage\s*:\s*([0-9.]+)} [read $stream] -> nominal]
      close $stream
      if {!$found || $nominal != $voltage} {
        error "$name.lib is not characterized at $voltage V"
      }

      set lib_pins {}
      foreach port [get_lib_pins -quiet $name/singaraja_pme/*] {
        if {![$port is_bus]} {
          lappend lib_pins [get_name $port]
        }
      }
      if {[lsort $lib_pins] ne $lef_pins} {
        error "$name.lib and singaraja_pme.lef name different pins"
      }
      puts "Liberty $name: [llength $lib_pins] pins at $nominal V"
    }
  }
}
