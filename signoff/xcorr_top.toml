include = "signoff/xcorr_top.limits.toml"
design = "designs/xcorr_top.json"
patience = 4

# the reference netlist is the one after scan stitching, since stitching
# rewires the partitions' scan inputs that synthesis had tied off
[files]
synth = "build/xcorr_top/4_2_stitch.v"
def = "build/xcorr_top/final.def"
gds = "build/xcorr_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xcorr_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/xcorr_top.sdc"]
vars = { MODE = "shift" }

[[mode]]
name = "mbist"
sdc = ["constraints/xcorr_top.sdc"]
vars = { MODE = "mbist" }

# stuck-at capture at the scan clock, every clock gate open
[[mode]]
name = "capture"
sdc = ["constraints/xcorr_top.sdc"]
vars = { MODE = "capture" }

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# the hardened partition, from its own flow, each timing view written in a
# session of its own
[[macro]]
name = "xcorr_part"
lef = "build/xcorr_part/xcorr_part.lef"
gds = "build/xcorr_part/final.gds"
lib = { slow_1p08V_125C = "build/xcorr_part/xcorr_part_slow_1p08V_125C.lib", typ_1p20V_25C = "build/xcorr_part/xcorr_part_typ_1p20V_25C.lib", fast_1p32V_m40C = "build/xcorr_part/xcorr_part_fast_1p32V_m40C.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "xcorr_part/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan chains are stitched in the layout flow; the RTL ties scan_out low and leaves the partitions' scan inputs undefined, and the stitch drives them from lockup latches that the RTL lacks; with scan_en low a partition reads no scan input (its own comparison holds scan_en at 0 and leaves scan_in free), so the functional comparison takes them as 0"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func", "mbist"]
reason = "both resets are asynchronous board inputs, taken through two flops on clk for both edges"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers so that the tester controls the reset directly"

# The spare islands (spare_*) take no entry here. Their outputs are open and
# their inputs tied at non-controlling levels, which the structure check does
# not count, and the spare flops, which shift only, are left out of the
# functional comparison with scan_en held at 0.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clock trees; transparent while their clock is low"

# the kit's extra rules take hours on a die of this area; the main rules run on
# every pass, and the extra rules run on the partitions at their own level
[decks]
extra_rules = false

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are word-aligned and the interface ignores address bits 1:0"

# the peak workload is the streaming part of the workload run, without the
# configuration and idle time around it
[power]
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

# memory faults forced on the macro models' read data, which the design's own
# bench may not reach
[[extra_bench]]
top = "xcorr_fault_tb"
files = ["tb/xcorr_fault_tb.sv"]
plusargs = ["+test=mbist_fault"]

[[coverage.exclude]]
module = "xcorr_axi_slave"
text = ["default: state <= IDLE;"]
reason = "the state register is reset and only takes the seven listed codes, so code 7 is never reached"

[[coverage.exclude]]
module = "xcorr_sine_rom"
text = ["default: quarter = 16'd0;"]
reason = "the fold limits the table index to 0 to 64, so no phase reaches the default"
