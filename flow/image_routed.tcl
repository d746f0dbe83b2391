source flow/kit.tcl
source flow/$::env(LEVEL).tcl
set out $::env(OUT)
set_thread_count $::env(THREADS)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $out/final.def

save_image -width $routed_image_width $out/routed.png
exit
