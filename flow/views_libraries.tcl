# ============================================================================
# views_libraries.tcl  Liberty sets of the SS and FF corners
# ============================================================================

# The flow's WC and BC sets for the LVT, RVT and SLVT cells. The SRAM has a
# typical view only, which serves both corners.
set library_dir $::env(PLATFORM_DIR)/lib/NLDM

foreach {key tag} {ss SS ff FF} {
  set files {}
  foreach vt {L R SL} {
    foreach name [list AO_${vt}VT_${tag}_nldm_211120.lib.gz \
                       INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
                       OA_${vt}VT_${tag}_nldm_211120.lib.gz \
                       SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
                       SEQ_${vt}VT_${tag}_nldm_220123.lib] {
      lappend files $library_dir/asap7sc7p5t_$name
    }
  }
  lappend files $library_dir/fakeram_256x64.lib
  dict set corner_libraries $key $files
}

# ----------------------------------------------------------------------------
# Timing without on-chip variation
# ----------------------------------------------------------------------------

# The models hold no on-chip variation (write_timing_model ignores the
# derates), so the block is timed against them without it.
proc nominal_derates {} {
  set_timing_derate -early 1.0 -cell_delay
  set_timing_derate -late  1.0 -cell_delay
  set_timing_derate -early 1.0 -net_delay
  set_timing_derate -late  1.0 -net_delay
  set_timing_derate -early 1.0 -cell_delay [get_lib_cells */fakeram_256x64]
  set_timing_derate -late  1.0 -cell_delay [get_lib_cells */fakeram_256x64]
}
