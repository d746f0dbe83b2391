# xcorr_top: the top level's limits, from the specification.

kind = "block"
kit = "ihp-sg13g2"

# ceiling on the planned size of the top's own logic: twice the estimate
# of 12,000 cells
cells = 24000

[limits]
# 2% at 1.25 times the peak workload is 1.6% at the workload itself,
# shared as 1.1% here and 0.5% in the partition, since the drops add
ir_drop_pct = 1.1

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[power]
corner = "slow_1p08V_125C"

# clocks

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.256]

[[timing.clock]]
name = ["axi_clk", "axi_clk_out"]
modes = ["func", "mbist"]
period_ns = 17.02
uncertainty_ns = [0.05, 0.511]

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

# functional ports

[[timing.port]]
name = ["in_*"]
modes = ["func", "mbist"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

[[timing.port]]
name = ["time_mark"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = ["rpt_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 6.8]
output_ns = [0.0, 6.8]

# interrupt and test status in the clocked modes

[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# scan shift and capture at 25 MHz

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
modes = ["capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
optional = true

# drivers and loads, every port and mode

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# sustained ingress rate on the workload, against the front end's 32 MS/s

[[goal]]
figure = "bench_ingress_msps"
min = 32.0

# outline at RTL freeze: four partition outlines in a row with 40 um channels,
# the strip of top logic and the ring margins, 4,692.48 x 2,275.56 um

[[goal]]
figure = "die_area_um2"
max = 10679000
