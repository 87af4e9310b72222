# ============================================================================
# images.tcl  Picture of the nets that release 1.5 changed
# ============================================================================

# Run as: openroad -gui -exit -db 6_final.odb eco/release_1_5/images.tcl, with
# PME_IMAGE_DIR naming the output folder and PME_IMAGE_NETS the nets.

set folder $::env(PME_IMAGE_DIR)
file mkdir $folder

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Area around the nets' pins
set xs {}
set ys {}
foreach name $::env(PME_IMAGE_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "images: no net $name"
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
set margin [expr {3 * $units}]
set area [list \
  [expr {double([tcl::mathfunc::min {*}$xs] - $margin) / $units}] \
  [expr {double([tcl::mathfunc::min {*}$ys] - $margin) / $units}] \
  [expr {double([tcl::mathfunc::max {*}$xs] + $margin) / $units}] \
  [expr {double([tcl::mathfunc::max {*}$ys] + $margin) / $units}]]
puts "images: area $area um"

# Cell outlines and the highlighted nets only
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

set group 0
foreach name $::env(PME_IMAGE_NETS) {
  select -type Net -name $name -highlight $group
  incr group
}
save_image -area $area -width 900 [file join $folder changed_nets.png]
