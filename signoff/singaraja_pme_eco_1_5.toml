# ============================================================================
# singaraja_pme_eco_1_5.toml  Sign-off of release 1.5, metal-only change
# ============================================================================

include  = "signoff/singaraja_pme.limits.toml"
name     = "singaraja_pme-eco_1_5"
design   = "build/eco_1_5/design.json"
patience = 4

# The AXI clock is the core clock divided by two outside the block, with
# rising edges aligned at the pins (Specification 9.1).
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/flow/results/asap7/singaraja_pme/eco_1_5/1_2_yosys.v"
odb   = "build/flow/results/asap7/singaraja_pme/eco_1_5/6_final.odb"
gds   = "build/flow/results/asap7/singaraja_pme/eco_1_5/6_final.gds"

# Release 1.4 as the start

[frozen]
start  = "build/flow/results/asap7/singaraja_pme/eco/6_final.odb"
keep   = ["placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "Only M1 to M7 and V1 to V6 may change (Specification 10.7); M1 changes by the VIA12 landings on the pins that the change joins, and by no wire. The change moves two pins from one net to another and uses no spare."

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

# Scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops and stitched into chains by the layout flow, and the release 1.4 change joins its flop to an axi_clk chain"

# Crossings

[[crossing]]
scheme = "reset"
from   = ["rst_n", "s_axi_aresetn"]
modes  = ["func"]
reason = "asynchronous reset pins, each sampled by a two-flop synchronizer of its own clock (Specification 9.2)"

# Goals of the metal-only change

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# Rerouted nets: the two nets that the change takes off and routes again, and
# at most two neighbours that the detailed router moves
[[goal]]
figure = "nets_rerouted"
max    = 4

# Hand-off views of release 1.5, written by make eco-1.5-views

[[rebuilt]]
committed = "views/eco_1_5/*.lef"
built     = "build/eco_1_5/views/*.lef"

[[rebuilt]]
committed = "views/eco_1_5/*.lib"
built     = "build/eco_1_5/views/*.lib"

[[rebuilt]]
committed = "views/eco_1_5/*.sdc"
built     = "build/eco_1_5/views/*.sdc"

[[rebuilt]]
committed = "views/eco_1_5/*.pins"
built     = "build/eco_1_5/views/*.pins"

# Faults of the spare check on the changed block, which holds the spares to
# release 1.4's list of used spares

[[fault]]
name    = "eco_1_5_unlisted_spare_input"
build   = "env FAULT_ODB=build/flow/results/asap7/singaraja_pme/eco_1_5/6_final.odb openroad -no_splash -exit tests/faults/unlisted_spare_input.tcl"
needs   = ["build/flow/results/asap7/singaraja_pme/eco_1_5/6_final.odb", "build/flow/final.odb",
           "build/flow/reports/asap7/singaraja_pme/eco/spares_used.txt",
           "build/flow/reports/asap7/singaraja_pme/base/spares.txt"]
command = "make eco-1.5-spare-check"
says    = "on spares that spares_used.txt does not list"

[[fault]]
name    = "eco_1_5_used_spare_retied"
build   = "env FAULT_ODB=build/flow/results/asap7/singaraja_pme/eco_1_5/6_final.odb openroad -no_splash -exit tests/faults/retie_used_spare.tcl"
needs   = ["build/flow/results/asap7/singaraja_pme/eco_1_5/6_final.odb", "build/flow/final.odb",
           "build/flow/reports/asap7/singaraja_pme/eco/spares_used.txt",
           "build/flow/reports/asap7/singaraja_pme/base/spares.txt"]
command = "make eco-1.5-spare-check"
says    = "used spare input pins still on their group's tie net"

# Faults of the gate-level scan and reset simulations of the changed netlist

[[fault]]
name    = "eco_1_5_scan_enable_stuck"
build   = "python3 tests/faults/scan_enable_stuck.py build/flow/results/asap7/singaraja_pme/eco_1_5/6_final.v"
needs   = ["build/flow/results/asap7/singaraja_pme/eco_1_5/6_final.v"]
command = "make eco-1.5-scan-sim"
says    = "scan_shift_tb: FAIL"

[[fault]]
name    = "eco_1_5_reset_output_hold"
build   = "python3 tests/faults/reset_output_hold.py s_axi_bvalid build/flow/results/asap7/singaraja_pme/eco_1_5/6_final.v"
needs   = ["build/flow/results/asap7/singaraja_pme/eco_1_5/6_final.v"]
command = "make eco-1.5-reset-sim"
says    = "s_axi_bvalid is x, unknown after reset"

# Faults of the views' checks

[[fault]]
name    = "eco_1_5_lef_pin_moved"
build   = "python3 tests/faults/lef_pin_moved.py build/eco_1_5/views/singaraja_pme.lef"
needs   = ["build/eco_1_5/views/singaraja_pme.lef", "build/eco_1_5/views/singaraja_pme.pins",
           "build/flow/results/asap7/singaraja_pme/eco_1_5/6_final.odb"]
command = "make eco-1.5-views-lef-check"
says    = "is not in the database"

[[fault]]
name    = "eco_1_5_model_output_early"
build   = "python3 tests/faults/model_output_early.py build/eco_1_5/views/singaraja_pme_func_ss.lib"
needs   = ["build/eco_1_5/views/singaraja_pme.lef", "build/eco_1_5/views/singaraja_pme_func_ss.lib",
           "build/eco_1_5/views/singaraja_pme_func_ss_min.lib", "build/eco_1_5/views/singaraja_pme_func_ss_budget.sdc",
           "build/eco_1_5/views/abstract/block_func_ss.csv"]
command = "make eco-1.5-trial"
says    = "port checks differ by more than 5.0 ps"
