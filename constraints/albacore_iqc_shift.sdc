# PERIOD
# PERIOD (a Tcl or environment variable) is the functional period of the grade. Shift runs at 40 ns and keeps the
# functional link and phase budgets, shares of that period rounded up to the picosecond.
if {[info exists ::PERIOD]} {
  set period $::PERIOD
} elseif {[info exists ::env(PERIOD)] && $::env(PERIOD) ne ""} {
  set period $::env(PERIOD)
} else {
  set period 8.0
}
proc period_share {percent} {
  expr {ceil($::period * $percent * 10.0 - 1e-6) / 1000.0}
}

# CLOCK
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.24 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Every flip-flop takes its scan input and every clock gate is held open during shift
set_case_analysis 1 [get_ports scan_en]
# In shift, rst_n goes straight to the flip-flops and the macros are disabled
set_case_analysis 1 [get_ports test_mode]

# BOUNDARY
# NO_DRIVING_CELLS=1 drops the input drivers, which timing views must not count into their arcs
set signoff_session [expr {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]}]
if {$signoff_session || ![info exists ::env(NO_DRIVING_CELLS)] || $::env(NO_DRIVING_CELLS) ne "1"} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# LINK REFERENCE
# LINK_REFERENCE (a Tcl or environment variable) says where the converter link's budgets count from: the register
# mean (mean, the default) or the clk pin (pin). From the pin, the whole insertion delay of the flip-flop that
# launches or captures a dc_ port counts against the window, because the converter's clock is not balanced to
# this block's registers (specification, Release 3.1).
if {[info exists ::LINK_REFERENCE]} {
  set link_reference $::LINK_REFERENCE
} elseif {[info exists ::env(LINK_REFERENCE)] && $::env(LINK_REFERENCE) ne ""} {
  set link_reference $::env(LINK_REFERENCE)
} else {
  set link_reference mean
}
switch -- $link_reference {
  mean {set link_clock $outside}
  pin {set link_clock [list -clock clk]}
  default {error "LINK_REFERENCE is $link_reference, not mean or pin"}
}

# CONVERTER LINK, WEST EDGE
set link_inputs [get_ports -filter "direction == input" dc_*]
set link_outputs [get_ports -filter "direction == output" dc_*]
set link_hold 0.0
if {$link_reference eq "pin" && ![catch {mean_clock_arrival clk} mean]} {
  # Sign-off reads a shift budget only against the mean, since the locked limits give none from the pin. In a
  # session of one corner, as sign-off's are, the delays hang on the mean, and the minimum delays count from the
  # pin by that corner's mean arrival. A session of several corners, such as the hand-off's, keeps the pin.
  set link_clock $outside
  set link_hold $mean
}
set_input_delay {*}$link_clock -max [period_share 65] $link_inputs
set_input_delay {*}$link_clock -min [expr {-$link_hold}] $link_inputs
set_output_delay {*}$link_clock -max [period_share 65] $link_outputs
set_output_delay {*}$link_clock -min $link_hold $link_outputs

# PHASE OUTPUT, EAST EDGE
set phase_outputs [get_ports ph_*]
set_output_delay {*}$outside -max [period_share 45] $phase_outputs
set_output_delay {*}$outside -min 0.0 $phase_outputs

# RESET AND TEST, SOUTH EDGE
# rst_n drives every flip-flop reset directly in shift mode, so its path is bounded at half a period instead of
# being timed to a clock edge
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
# The tester changes rst_n only while clk is stopped, so removal against a clock edge does not arise
set_false_path -hold -from [get_ports rst_n]

set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 20.0 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 20.0 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out[*]]
