# ============================================================================
# detail_place_post.tcl  Legality and supply checks after legalization
# ============================================================================

set failures 0

if {[catch {check_placement -verbose} message]} {
  puts "Check: FAIL check_placement: $message"
  incr failures
}

foreach net {VDD VSS} {
  sta::redirect_string_begin
  set status [catch {check_power_grid -net $net} message]
  set grid_text [sta::redirect_string_end]
  if {$status != 0 || [regexp {WARNING|ERROR} $grid_text]} {
    puts "Check: FAIL check_power_grid $net: $message"
    puts [join [lrange [split $grid_text "\n"] 0 20] "\n"]
    incr failures
  }
}

if {$failures > 0} {
  error "$failures legality or supply checks failed"
}
puts "Check: placement legal, every supply pin on the grid"
