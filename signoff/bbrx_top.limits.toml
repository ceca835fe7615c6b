# Top level: the specification's limits
kind = "block"
kit  = "asap7"

# Ceiling: twice the planned 14,000 cells of the top's own logic
cells = 28000

[limits]
# The 2.5% per rail is shared: 1.5% at the top, 1.0% inside each partition
ir_drop_pct = 1.5

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 3.5

# Functional clocks: setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.868
uncertainty_ns = [0.008, 0.0261]

[[timing.clock]]
name           = "rx_clk*"
modes          = ["func"]
period_ns      = 1.157
uncertainty_ns = [0.008, 0.0348]

[[timing.clock]]
name           = "apb_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.3]

# Scan shift: every clock at the 10 ns test period
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.3]

# PHY: 752 ps outside the block on each rx_clk, 65% of the period
[[timing.port]]
name      = "phy*"
modes     = ["func"]
input_ns  = [0.0, 0.752]
output_ns = [0.0, 0.752]

# AXI4-Stream to the MAC on core_clk
[[timing.port]]
name      = "m_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.35]
output_ns = [0.0, 0.35]

# APB on apb_clk
[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan shift: 30% of the test period outside the block
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drive and load at every port, clocks included
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Sustained throughput of all four streams at rate 3/4
[[goal]]
figure = "bench_throughput_mbps"
min    = 20700

# Outline at RTL freeze: die 311.040 x 155.520 um, a 2:1 rectangle
[[goal]]
figure = "die_area_um2"
max    = 48373
