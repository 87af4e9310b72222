# SINGARAJA-PME limits from the specification: SS 0.63 V 100 C with 5% OCV, hold also at FF

kind = "block"
kit  = "asap7"

# Ceiling, twice the 48,000-cell estimate
cells = 96000

[limits]
ir_drop_pct = 2

[power]
macro_mw.fakeram_256x64 = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Clocks

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["axi_clk"]
modes          = ["func"]
period_ns      = 1.882
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# Ports, functional mode

[[timing.port]]
name      = ["grid_in_*", "grid_out_*"]
modes     = ["func"]
input_ns  = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = ["s_axi_*", "done_irq"]
modes     = ["func"]
input_ns  = [0.0, 1.035]
output_ns = [0.0, 1.035]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0, 55]
output_pct = [0, 55]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10

# Ports, scan shift

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 55]
output_pct = [0, 55]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10

# Throughput with two lanes, from the workload run

[[goal]]
figure = "bench_convolution_cycles"
max    = 30000

# Outline stated at RTL freeze: 341.28 x 85.32 um, four times as wide as tall,
# 46% starting utilization

[[goal]]
figure = "die_area_um2"
min    = 28900
max    = 29120
