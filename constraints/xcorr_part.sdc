if {[info exists ::MODE]} {
  set mode $::MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift capture mbist}} {
  error "xcorr_part.sdc: unknown mode $mode"
}
set shift [expr {$mode eq "shift"}]

# Scan shift and stuck-at capture both run on the tester's scan clock with
# test_mode at 1, so that every clock gate is open. They differ in scan_en.
set test [expr {$mode in {shift capture}}]

# core clock
set period [expr {$test ? 40.0 : 8.51}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup [expr {$test ? 1.2 : 0.256}] [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# mode pins
foreach {port value} [list test_mode $test scan_en $shift] {
  # the tester holds this pin still for the whole mode
  set_case_analysis $value [get_ports $port]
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

# The top drives every input from a flop beside the partition and captures
# every output in one, and the partition registers both ends, so each side of
# the boundary gets half of the period. rst_n comes from the top's reset flop
# and is timed like any other input.
set budget [expr {$test ? 20.0 : 0.5 * $period}]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$core -max $budget $inputs
set_input_delay {*}$core -min 0.0 $inputs
set_output_delay {*}$core -max $budget $outputs
set_output_delay {*}$core -min 0.0 $outputs
