# ============================================================================
# cts_pre.tcl  SRAM clock pins taken off the clock tree
# ============================================================================

# The tree builder gives macros a tree of their own, which reaches the SRAMs
# far from their registers. The SRAM clock pins are disconnected here and
# joined to the register tree by cts_post.tcl.
set block   [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  if {[$clock_pin getNet] eq "NULL"} {
    error "[$inst getName] has no clock before the tree is built"
  }
  $clock_pin disconnect
  incr removed
}
puts "Clock tree: $removed SRAM clock pins taken off the tree"
