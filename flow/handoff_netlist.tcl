set stage_in final
source flow/open.tcl

# supplies of every cell, partitions and SRAMs included, for the chip's LVS
write_verilog -include_pwr_gnd $out/final_pg.v
exit
