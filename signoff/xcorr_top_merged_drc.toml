include = "signoff/xcorr_top.limits.toml"
name = "xcorr_top_merged_drc"
design = "designs/xcorr_top.json"
# The merged decks run flat over the whole die with every partition's cells
# and SRAMs in it, far longer than the whole run's decks.
patience = 30

# Sign-off's drc check on the final top GDS with the partitions merged in,
# rather than taken as signed-off black boxes. Sign-off takes a partition as a
# black box when it finds the partition's passed run under build/signoff, so
# `make drc-merged` runs this configuration from a root of its own
# (build/merged_drc/root) that holds no such run. Run it with --only drc and
# with the machine to itself: the decks reach about 12 GB each.
[files]
synth = "build/xcorr_top/4_2_stitch.v"
def = "build/xcorr_top/final.def"
gds = "build/xcorr_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xcorr_top.sdc"]
vars = { MODE = "func" }

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "xcorr_part"
lef = "build/xcorr_part/xcorr_part.lef"
gds = "build/xcorr_part/final.gds"
lib = { slow_1p08V_125C = "build/xcorr_part/xcorr_part_slow_1p08V_125C.lib", typ_1p20V_25C = "build/xcorr_part/xcorr_part_typ_1p20V_25C.lib", fast_1p32V_m40C = "build/xcorr_part/xcorr_part_fast_1p32V_m40C.lib" }

[decks]
extra_rules = false
