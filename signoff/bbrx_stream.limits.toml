# Stream partition: the specification's limits
kind = "block"
kit  = "asap7"

# Ceiling: twice the planned 24,000 cells of one partition
cells = 48000

[limits]
# The 2.5% per rail is shared: 1.0% inside the partition, 1.5% at the top
ir_drop_pct = 1.0

[routing]
top_layer        = "M5"
top_supply_layer = "M5"

# Functional clocks: setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.868
uncertainty_ns = [0.008, 0.0261]

[[timing.clock]]
name           = "rx_clk"
modes          = ["func"]
period_ns      = 1.157
uncertainty_ns = [0.008, 0.0348]

# Scan shift: every clock at the 10 ns test period
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.3]

# Outline at RTL freeze: die 67.392 x 96.768 um, core at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max    = 6522
