if {[info exists ::MODE]} {
  set mode $::MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift capture mbist}} {
  error "xcorr_top.sdc: unknown mode $mode"
}
set shift [expr {$mode eq "shift"}]

# Scan shift and stuck-at capture both run on the tester's scan clock with
# test_mode at 1: every clock gate is open, the divider passes clk, and the
# resets come from rst_n through the bypass. They differ in scan_en only.
set test [expr {$mode in {shift capture}}]

# core clock
set period [expr {$test ? 40.0 : 8.51}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup [expr {$test ? 1.2 : 0.256}] [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# register interface clock
if {!$test} {
  set divider_gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *u_control*u_clock_div*]
  if {[llength $divider_gate] != 1} {
    error "xcorr_top.sdc: expected one clock gate in the AXI clock divider, found [llength $divider_gate]"
  }
  set divider_out [get_pins -of_objects $divider_gate -filter "direction == output"]

  # the gate passes every second pulse of clk, so axi_clk is high for the
  # first half of each of its 17.02 ns cycles
  create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} $divider_out

  # forwarded to the AXI master, whose port delays count from this pin
  create_generated_clock -name axi_clk_out -source $divider_out -master_clock axi_clk -divide_by 1 [get_ports axi_clk_out]

  set_clock_uncertainty -setup 0.511 [get_clocks {axi_clk axi_clk_out}]
  set_clock_uncertainty -hold 0.05 [get_clocks {axi_clk axi_clk_out}]
} else {
  # the divider's gate is open in test mode, so the port forwards clk itself
  create_generated_clock -name axi_clk_out -source [get_ports clk] -divide_by 1 [get_ports axi_clk_out]
  set_clock_uncertainty -setup 1.2 [get_clocks axi_clk_out]
  set_clock_uncertainty -hold 0.05 [get_clocks axi_clk_out]
}

# mode pins
foreach {port value} [list test_mode $test scan_en $shift] {
  # the tester holds this pin still for the whole mode
  set_case_analysis $value [get_ports $port]
}

# mbist_en is held low through scan, but in func and mbist its fall ends a
# running test while clk runs, so there it is timed into the flop that
# samples it, with the port budget below
if {$test} {
  set_case_analysis 0 [get_ports mbist_en]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
if {![info exists ::TIMING_VIEW] || !$::TIMING_VIEW} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

proc port_budget {reference budget inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay {*}$reference -max $budget $inputs
    set_input_delay {*}$reference -min 0.0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference -max $budget $outputs
    set_output_delay {*}$reference -min 0.0 $outputs
  }
}

# ingress, west edge
port_budget $core [expr {$test ? 20.0 : 0.65 * $period}] [get_ports {in_valid in_i* in_q*}] [get_ports in_ready]

# time mark, west edge
port_budget $core [expr {$test ? 20.0 : 3.4}] [get_ports time_mark] {}

# report stream, east edge
port_budget $core [expr {$test ? 20.0 : 3.8}] [get_ports rpt_ready] [get_ports {rpt_valid rpt_data*}]

# register interface, east edge
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
if {$test} {
  port_budget $core 20.0 $axi_inputs $axi_outputs
} else {
  port_budget {-clock axi_clk_out} 6.8 $axi_inputs $axi_outputs
}

# interrupt and test, east and south edges
port_budget $core [expr {0.5 * $period}] [get_ports {scan_en test_mode mbist_en scan_in*}] [get_ports {irq mbist_done mbist_fail scan_out*}]

# resets, south edge
set resets [get_ports {rst_n s_axi_aresetn}]

if {$mode eq "capture"} {
  # In capture the tester drives rst_n on the scan clock like any other input,
  # and the bypass takes it straight to the registers' reset pins, so recovery
  # and removal are timed from the pin, and hold into the synchronizers.
  # s_axi_aresetn reaches nothing while test_mode is 1.
  port_budget $core 20.0 $resets {}
} else {
  # Both resets are asynchronous to clk. Each feeds a synchronizer, or in
  # shift the reset nets themselves while the tester holds rst_n released, so
  # only the wire from the pin is bounded.
  set_max_delay -ignore_clock_latency [expr {0.5 * $period}] -from $resets

  # an asynchronous input has no hold relation to clk
  set_false_path -hold -from $resets
}

