include = "signoff/xcorr_part.limits.toml"
design = "designs/xcorr_part.json"
patience = 2

[files]
synth = "build/xcorr_part/synth.v"
def = "build/xcorr_part/final.def"
gds = "build/xcorr_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xcorr_part.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/xcorr_part.sdc"]
vars = { MODE = "shift" }

[[mode]]
name = "mbist"
sdc = ["constraints/xcorr_part.sdc"]
vars = { MODE = "mbist" }

# stuck-at capture at the scan clock, every clock gate open
[[mode]]
name = "capture"
sdc = ["constraints/xcorr_part.sdc"]
vars = { MODE = "capture" }

# The spare islands (spare_*) take no entry here. Their outputs are open and
# their inputs tied at non-controlling levels, which the structure check does
# not count, and the spare flops, which shift only, are left out of the
# functional comparison with scan_en held at 0.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clock gates; transparent while their clock is low"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout flow; the RTL ties scan_out low"

# partition port budgets: the top drives every partition input from a flop beside
# the partition and captures every output in one, and the partition registers its
# inputs and outputs, so each side of the boundary gets half of the period

[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# the peak workload is the streaming part of the workload run, without the
# configuration and idle time around it
[power]
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

# memory faults forced on the partitions' macro models, which the design's own
# bench may not reach; the collar's compare path shows only with a fault
[[extra_bench]]
top = "xcorr_fault_tb"
files = ["rtl/xcorr_reset_bypass.sv", "rtl/xcorr_reset_sync.sv", "rtl/xcorr_clock_div.sv", "rtl/xcorr_axi_slave.sv", "rtl/xcorr_bridge.sv", "rtl/xcorr_regs.sv", "rtl/xcorr_mbist.sv", "rtl/xcorr_control.sv", "rtl/xcorr_ingress.sv", "rtl/xcorr_time_base.sv", "rtl/xcorr_doppler.sv", "rtl/xcorr_relay.sv", "rtl/xcorr_part_port.sv", "rtl/xcorr_magnitude.sv", "rtl/xcorr_mag_store.sv", "rtl/xcorr_peak_search.sv", "rtl/xcorr_report.sv", "rtl/xcorr_top.sv",
  "tb/xcorr_fault_tb.sv"]
plusargs = ["+test=mbist_fault"]

[[coverage.exclude]]
module = "xcorr_sine_rom"
text = ["default: quarter = 16'd0;"]
reason = "the fold limits the table index to 0 to 64, so no phase reaches the default"
