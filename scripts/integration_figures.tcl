source flow/kit.tcl
set build $::env(BUILD)
set out $::env(OUT)
set corner $::env(CORNER)
set view $::env(VIEW)
set_thread_count $::env(THREADS)
file mkdir $out

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }

# abstract of the final layout, for its obstructions
if {$view eq "abstract"} {
  read_lef $build/xcorr_part/xcorr_part.lef
  read_def $build/xcorr_top/final.def
  write_abstract_lef -bloat_occupied_layers $out/xcorr_top.lef
  exit
}

foreach lib [kit_libs $corner] { read_liberty $lib }

# The flat view links both netlists, with each partition's parasitics read
# under its own instance. The block view keeps the partition as its timing
# model, so that its clock pin is a pin of the netlist.
if {$view eq "flat"} {
  read_verilog $build/xcorr_part/final.v
  read_verilog $build/xcorr_top/final.v
  link_design -hier xcorr_top
  read_spef $build/xcorr_top/final_$corner.spef
  foreach instance {u_part0 u_part1 u_part2 u_part3} {
    read_spef -path $instance $build/xcorr_part/final_$corner.spef
  }
} else {
  read_lef $build/xcorr_part/xcorr_part.lef
  read_liberty $build/xcorr_part/xcorr_part_$corner.lib
  read_verilog $build/xcorr_top/final.v
  link_design xcorr_top
  read_spef $build/xcorr_top/final_$corner.spef
}

# the port budgets refer to the built tree
set ::MODE $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# constraints as the timer resolved them, before the derates go
if {$view eq "block"} {
  write_sdc -digits 4 $out/constraints_$::MODE.sdc
}

# nominal arrivals, without the derates for on-chip variation
unset_timing_derate

proc arrival_line {pin} {
  format "%s %.4f %.4f" [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
}

set arrivals [open $out/arrivals_${view}_$::MODE.txt w]

# clock pins of the edge-triggered registers, without macros and clock gates
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match RM_IHPSG13_* [get_property $cell ref_name]] || [get_property $cell ref_name] eq "xcorr_part"} {
    continue
  }
  if {[llength [get_pins -of_objects $cell -filter "direction == output && is_clock"]]} {
    continue
  }
  dict set registers [get_full_name $cell] 1
  puts $arrivals "register [arrival_line $pin]"
}

foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  puts $arrivals "sram [arrival_line [get_pins [get_full_name $cell]/A_CLK]]"
}

if {$view eq "block"} {
  foreach cell [get_cells -filter "ref_name == xcorr_part"] {
    puts $arrivals "partition [arrival_line [get_pins [get_full_name $cell]/clk]]"
  }

  # registers that take an input port or drive an output port
  set inputs [get_ports -filter "direction == input" {in_* time_mark rpt_ready s_axi_aw* s_axi_w* s_axi_b* s_axi_arvalid s_axi_araddr* s_axi_r*}]
  set outputs [get_ports -filter "direction == output" {in_* rpt_* s_axi_* irq}]
  set cells [concat [sta::get_fanout -from $inputs -endpoints_only -only_cells] \
    [sta::get_fanin -to $outputs -startpoints_only -only_cells]]
  foreach cell $cells {
    if {![dict exists $registers [get_full_name $cell]]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
      puts $arrivals "port_register [arrival_line $pin]"
    }
  }

  # the forwarded clock at its pin, from the clock edge at the clk pin
  with_output_to_variable text {report_arrival -digits 4 [get_ports axi_clk_out]}
  puts $arrivals "forwarded_clock_text [string map {"\n" " | "} $text]"
}
close $arrivals
exit
