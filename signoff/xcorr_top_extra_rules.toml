include = "signoff/xcorr_top.limits.toml"
name = "xcorr_top_extra_rules"
design = "designs/xcorr_top.json"
patience = 8

# The kit's extra DRC rules on the final top GDS, apart from the whole run,
# because on this die they take hours and most of the machine's memory. Run
# it with --only drc.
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
extra_rules = true
