# ============================================================================
# synth.tcl  Yosys synthesis of singaraja_pme
# ============================================================================

yosys -import

set design  $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set liberty_args {}
foreach lib $::env(LIB_FILES) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
  lappend liberty_args -liberty $lib
}

set dont_use_args {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $pattern
}

# Flops come from the first threshold voltage only, so that they match the
# clock tree cells.
set primary_vt  [lindex $::env(ASAP7_USE_VT) 0]
set flop_lib    [lsearch -inline -glob $::env(LIB_FILES) "*SEQ_${primary_vt}_SS*"]
if {$flop_lib eq ""} {
  error "no SS sequential library for $primary_vt in LIB_FILES"
}

# ----------------------------------------------------------------------------
# Read and elaborate
# ----------------------------------------------------------------------------

read_slang -D SYNTHESIS --top $design {*}$::env(VERILOG_FILES)
hierarchy -check -top $design

chformal -remove
delete t:\$print t:\$check

# ----------------------------------------------------------------------------
# Kept cells
# ----------------------------------------------------------------------------

# read_slang flattens the hierarchy, so the SRAM wrappers survive only as the
# u_sram level in the macro names. The macros and the instantiated clock gate
# cells are kept whatever their fan-out.
select -assert-count 9 t:fakeram_256x64 c:*.u_sram.u_macro %i
setattr -set keep 1 t:fakeram_256x64 t:ICG*

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

synth -flatten -top $design -run :fine {*}$::env(SYNTH_ARGS)
synth -top $design -run fine: {*}$::env(SYNTH_ARGS)

opt -purge
yosys rename -wire

if {[info exists ::env(LATCH_MAP_FILE)] && $::env(LATCH_MAP_FILE) ne ""} {
  techmap -map $::env(LATCH_MAP_FILE)
}

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------

dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

# ----------------------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------------------

set constraints $::env(OBJECTS_DIR)/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $handle "set_load $::env(ABC_LOAD_IN_FF)"
close $handle

abc -script $::env(SCRIPTS_DIR)/abc_speed.script {*}$liberty_args {*}$dont_use_args \
  -constr $constraints -D $::env(ABC_CLOCK_PERIOD_IN_PS)

splitnets
opt_clean -purge

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)

insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

tee -o $reports/synth_check.txt check -assert -mapped
tee -o $reports/synth_stat.txt stat -top $design {*}$liberty_args

foreach master {DFFHQx4_ASAP7_75t_L DFFHQx4_ASAP7_75t_R DFFHQx4_ASAP7_75t_SL} {
  if {[llength [tee -q -s result.string select -list t:$master]] > 0} {
    error "synthesis used $master, which has no scan equivalent"
  }
}

write_verilog -nohex -nodec $results/1_2_yosys.v
