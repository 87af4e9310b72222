# ============================================================================
# shift.sdc  Scan shift constraints in ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name axi_clk -period 10000 -waveform {0 5000} [get_ports axi_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode holds the scan enable of every scan flop high, on the flops' SE
# pins rather than on scan_en. The kit's ICG model carries the rising CLK to
# GCLK edge only on its unconditional arc, and OpenSTA disables that arc once
# a case makes the conditional arc's condition (ENA + !ENA * SE) true, which
# carries the falling edge alone. With scan_en held at 1, no register behind a
# clock gate had a clock. The gates' SE pins stay on scan_en and are timed
# from its input delay. Spare flops have SE tied low and stay out of the mode.
set scan_flops {}
foreach cell [get_cells * -filter "ref_name =~ SDFH*"] {
  if {![string match "spare_*" [get_name $cell]]} {
    lappend scan_flops $cell
  }
}
if {[llength $scan_flops] == 0} {
  error "shift.sdc: no scan flops in the netlist"
}
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]

# ORFS reads a copy of this file from its results folder, where the shared
# file is not found beside it.
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints_dir common.sdc]]} {
  set constraints_dir [file join $::env(PME_ROOT) constraints]
}
source [file join $constraints_dir common.sdc]

# ----------------------------------------------------------------------------
# Output loads
# ----------------------------------------------------------------------------

set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Clock references
# ----------------------------------------------------------------------------

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set axi_reference  [at_mean_arrival axi_clk]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

set core_inputs  [concat $grid_inputs [get_ports {rst_n scan_en}] $core_scan_inputs]
set core_outputs [concat $grid_outputs $core_scan_outputs]
set axi_all_inputs  [concat $axi_inputs [get_ports s_axi_aresetn] $axi_scan_inputs]
set axi_all_outputs [concat $axi_outputs $axi_scan_outputs]

set_input_delay  {*}$core_reference -max $core_budget $core_inputs
set_input_delay  {*}$core_reference -min 0            $core_inputs
set_output_delay {*}$core_reference -max $core_budget $core_outputs
set_output_delay {*}$core_reference -min 0            $core_outputs

set_input_delay  {*}$axi_reference -max $axi_budget $axi_all_inputs
set_input_delay  {*}$axi_reference -min 0           $axi_all_inputs
set_output_delay {*}$axi_reference -max $axi_budget $axi_all_outputs
set_output_delay {*}$axi_reference -min 0           $axi_all_outputs
