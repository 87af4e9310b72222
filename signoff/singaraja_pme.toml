# ============================================================================
# singaraja_pme.toml  Sign-off configuration of the block
# ============================================================================

include  = "signoff/singaraja_pme.limits.toml"
design   = "design.json"
patience = 4

# The AXI clock is the core clock divided by two outside the block, with
# rising edges aligned at the pins (Specification 9.1).
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/flow/results/asap7/singaraja_pme/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/singaraja_pme/base/6_final.odb"
gds   = "build/flow/results/asap7/singaraja_pme/base/6_final.gds"

# Modes

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Netlist structure

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]", "s_axi_rdata[17]", "s_axi_rdata[20]", "s_axi_rdata[21]",
          "s_axi_rdata[23]", "s_axi_rdata[24]", "s_axi_rdata[25]", "s_axi_rdata[26]", "s_axi_rdata[27]",
          "s_axi_rdata[29]", "s_axi_rdata[31]"]
reason = "the port answers only OKAY (0) and SLVERR (2), and these read-data bits are 0 in every register, the ID's upper half 0x504D included (interface 3.2)"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register is a 32-bit word, so the byte offset within it is ignored (interface 3.2)"

# Memories

[[macro]]
name = "fakeram_256x64"

# Hand-off views, written by make views

[[rebuilt]]
committed = "views/*.lef"
built     = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built     = "build/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built     = "build/views/*.sdc"

[[rebuilt]]
committed = "views/*.pins"
built     = "build/views/*.pins"

# Scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops and stitched into chains by the layout flow"

# Crossings

[[crossing]]
scheme = "reset"
from   = ["rst_n", "s_axi_aresetn"]
modes  = ["func"]
reason = "asynchronous reset pins, each sampled by a two-flop synchronizer of its own clock (Specification 9.2)"

# Faults of the project's own layout checks

[[fault]]
name    = "regfile_flop_far"
build   = "openroad -no_splash -exit tests/faults/move_regfile_flop.tcl"
needs   = ["build/flow/final.odb"]
command = "make check-layout"
says    = "register-file flops over 60 um from their lane input bit"

[[fault]]
name    = "regfile_ungated"
build   = "openroad -no_splash -exit tests/faults/ungate_regfile_flops.tcl"
needs   = ["build/flow/final.odb"]
command = "make check-layout"
says    = "under 90%"

[[fault]]
name    = "slvt_share"
build   = "openroad -no_splash -exit tests/faults/swap_to_slvt.tcl"
needs   = ["build/flow/final.odb"]
command = "make check-layout"
says    = "over 32%"

[[fault]]
name    = "regfile_missing"
build   = "openroad -no_splash -exit tests/faults/remove_regfile.tcl"
needs   = ["build/flow/final.odb"]
command = "make check-layout"
says    = "no register-file flops found; clock gating cannot be checked"

[[fault]]
name    = "port_register_far"
build   = "openroad -no_splash -exit tests/faults/move_port_register.tcl"
needs   = ["build/flow/final.odb", "build/flow/results/asap7/singaraja_pme/base/6_final.spef"]
command = "make port-check"
says    = "grid_out_data[34] port register over 20.0 um from its pin"

[[fault]]
name    = "spare_input_open"
build   = "openroad -no_splash -exit tests/faults/open_spare_input.tcl"
needs   = ["build/flow/final.odb", "build/flow/reports/asap7/singaraja_pme/base/spares.txt"]
command = "make spare-check"
says    = "spare input pins off their group's tie net"

[[fault]]
name    = "spare_group_missing"
build   = "openroad -no_splash -exit tests/faults/remove_spare_group.tcl"
needs   = ["build/flow/final.odb", "build/flow/reports/asap7/singaraja_pme/base/spares.txt"]
command = "make spare-check"
says    = "listed groups missing from the database"

[[fault]]
name    = "shift_case_on_port"
build   = "python3 tests/faults/shift_case_on_port.py"
needs   = ["build/flow/final.odb"]
command = "make clocked-registers"
says    = "FAIL  shift:"

# Faults of the gate-level scan and reset simulations

[[fault]]
name    = "scan_enable_stuck"
build   = "python3 tests/faults/scan_enable_stuck.py"
needs   = ["build/flow/results/asap7/singaraja_pme/base/6_final.v"]
command = "make scan-sim"
says    = "scan_shift_tb: FAIL"

[[fault]]
name    = "scan_input_swap"
build   = "python3 tests/faults/scan_input_swap.py"
needs   = ["build/flow/results/asap7/singaraja_pme/base/6_final.v"]
command = "make scan-sim"
says    = "not one scan input"

[[fault]]
name    = "reset_output_hold"
build   = "python3 tests/faults/reset_output_hold.py s_axi_bvalid"
needs   = ["build/flow/results/asap7/singaraja_pme/base/6_final.v"]
command = "make reset-sim"
says    = "s_axi_bvalid is x, unknown after reset"

# Fault of the abstract's check

[[fault]]
name    = "lef_pin_moved"
build   = "python3 tests/faults/lef_pin_moved.py"
needs   = ["build/views/singaraja_pme.lef", "build/views/singaraja_pme.pins", "build/flow/final.odb"]
command = "make views-lef-check"
says    = "is not in the database"

# Fault of the timing models

[[fault]]
name    = "model_output_early"
build   = "python3 tests/faults/model_output_early.py"
needs   = ["build/views/singaraja_pme.lef", "build/views/singaraja_pme_func_ss.lib",
           "build/views/singaraja_pme_func_ss_min.lib", "build/views/singaraja_pme_func_ss_budget.sdc",
           "build/views/abstract/block_func_ss.csv"]
command = "make abstract-trial"
says    = "port checks differ by more than 5.0 ps"

# Mutants that no port of the block shows, each failing a unit bench

[[fault]]
name    = "mutant_7_load_open"
patch   = "tests/faults/mutant_7.patch"
command = "make unit"
says    = "load_open is 1 in state FULL"

[[fault]]
name    = "mutant_108_request_hold"
patch   = "tests/faults/mutant_108.patch"
command = "make unit"
says    = "request changed while request_ready was low"
