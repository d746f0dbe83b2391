# xcorr_part: the partition's limits, from the specification.
# Port budgets of the partition are derived from the top and kept in
# signoff/xcorr_part.toml with the implementation.

kind = "block"
kit = "ihp-sg13g2"

# ceiling on the planned size: twice the estimate of 18,000 cells
cells = 36000

[limits]
# 2% at 1.25 times the peak workload is 1.6% at the workload itself,
# shared as 0.5% here and 1.1% at the top, since the drops add
ir_drop_pct = 0.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[power]
corner = "slow_1p08V_125C"

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.256]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# scan capture at the scan clock; optional until the mode is defined

[[timing.clock]]
name = ["clk"]
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]
optional = true

# outline at RTL freeze: 52% utilization of the frozen netlist on a 1.5:1 core,
# 1,112.64 x 1,663.20 um with its margins

[[goal]]
figure = "die_area_um2"
max = 1851000
