source flow/kit.tcl
source flow/$::env(LEVEL).tcl
set out $::env(OUT)
set_thread_count $::env(THREADS)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $out/4_place.def

save_image -width $image_width \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Layers/TopMetal1 false} \
  $out/layout.png
gui::set_heatmap Placement rebuild
save_image -width $image_width \
  -display_option {Layers/* false} \
  -display_option {Heat\ Maps/Placement\ Density true} \
  $out/density.png
gui::set_heatmap RUDY rebuild
save_image -width $image_width \
  -display_option {Layers/* false} \
  -display_option {Heat\ Maps/Estimated\ Congestion\ (RUDY) true} \
  $out/congestion.png

# the spare islands alone among the macros
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
save_image -width $image_width \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Heat\ Maps/Placement\ Density false} \
  -display_option {Heat\ Maps/Estimated\ Congestion\ (RUDY) false} \
  $out/islands.png
exit
