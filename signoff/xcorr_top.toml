include = "signoff/xcorr_top.limits.toml"
design = "designs/xcorr_top.json"
patience = 4

[files]
synth = "build/xcorr_top/synth.v"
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

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# the hardened partition, from its own flow; the views are the placed
# partition's until it is routed
[[macro]]
name = "xcorr_part"
lef = "build/xcorr_part/4_abstract.lef"
lib = { slow = "build/xcorr_part/4_abstract.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout flow; the RTL ties scan_out low"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func", "mbist"]
reason = "both resets are asynchronous board inputs, taken through two flops on clk for both edges"

[[crossing]]
scheme = "other"
from = ["rst_n", "s_axi_aresetn"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers so that the tester controls the reset directly"
