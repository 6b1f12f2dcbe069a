# PERIOD
# PERIOD (a Tcl or environment variable) sets the grade's period; the port budgets are shares of it. A delay is
# rounded up to the picosecond, so that it is never below its share.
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
create_clock -name clk -period $period [get_ports clk]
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
# SCAN_FREE=1 leaves scan_en and test_mode free, so that layout repairs hold on shift paths too (never in sign-off)
set signoff_session [expr {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]}]
set scan_free [expr {!$signoff_session && [info exists ::env(SCAN_FREE)] && $::env(SCAN_FREE) eq "1"}]
if {!$scan_free} {
  # Scan shift is off in functional mode, so the scan enables of flip-flops and clock gates stay low
  set_case_analysis 0 [get_ports scan_en]
  # Resets come through the synchronizer and the macros keep their own enables in functional mode
  set_case_analysis 0 [get_ports test_mode]
}

# BOUNDARY
# NO_DRIVING_CELLS=1 drops the input drivers, which timing views must not count into their arcs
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
set_input_delay {*}$link_clock -max [period_share 65] $link_inputs
set_input_delay {*}$link_clock -min 0.0 $link_inputs
set_output_delay {*}$link_clock -max [period_share 65] $link_outputs
set_output_delay {*}$link_clock -min 0.0 $link_outputs

# PHASE OUTPUT, EAST EDGE
set phase_outputs [get_ports ph_*]
set_output_delay {*}$outside -max [period_share 45] $phase_outputs
set_output_delay {*}$outside -min 0.0 $phase_outputs

# RESET, SOUTH EDGE
# RESET_REFERENCE (a Tcl or environment variable) says how rst_n is timed. With pin, the chip drives rst_n from a
# flip-flop on clk, so it is timed from the clk pin like the converter link, and its assertion reaches every output
# through the output clear gates on timed paths (specification, Reset). With async, the default of the releases
# before that gate, rst_n is asynchronous and reaches only the reset synchronizer in this mode.
if {[info exists ::RESET_REFERENCE]} {
  set reset_reference $::RESET_REFERENCE
} elseif {[info exists ::env(RESET_REFERENCE)] && $::env(RESET_REFERENCE) ne ""} {
  set reset_reference $::env(RESET_REFERENCE)
} else {
  set reset_reference async
}
switch -- $reset_reference {
  pin {
    set_input_delay -clock clk -max [period_share 12.5] [get_ports rst_n]
    set_input_delay -clock clk -min [expr {-[period_share 4.375]}] [get_ports rst_n]
  }
  async {
    # The path into the synchronizer is bounded at half a period instead of being timed to a clock edge
    set_max_delay [period_share 50] -ignore_clock_latency -from [get_ports rst_n]
    # Removal is not checked, because the first synchronizer stage may resolve either way on release and the
    # second stage still loads a 0 in that cycle
    set_false_path -hold -from [get_ports rst_n]
  }
  default {error "RESET_REFERENCE is $reset_reference, not async or pin"}
}

# TEST, SOUTH EDGE
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max [period_share 50] $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max [period_share 50] [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out[*]]
