source flow/kit.tcl
set out $::env(OUT)
set_thread_count $::env(THREADS)

# views and layout
read_lef $tech_lef
read_lef $cell_lef
foreach lef [concat $sram_lefs [split $::env(EXTRA_LEFS)]] {
  if {$lef ne ""} { read_lef $lef }
}
foreach lib [concat [list $cell_lib] $sram_libs [split $::env(EXTRA_LIBS)]] {
  if {$lib ne ""} { read_liberty $lib }
}
read_def $::env(DEF)
set ::MODE $::env(MODE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# activity of the run, else the tool's default
if {$::env(VCD) ne ""} {
  read_vcd -scope $::env(VCD_SCOPE) $::env(VCD)
}
report_power > $out/power.rpt

# each rail fed at its own source points
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 1.08 : 0.0}]
  analyze_power_grid -net $net -enable_em -em_outfile $out/$net.em.csv -vsrc $out/$net.vsrc \
    -voltage_file $out/$net.voltage.csv -error_file $out/$net.grid_errors.txt
}
exit
