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
exit
