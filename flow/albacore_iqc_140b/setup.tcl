# PLAN
# Release 3.1 is release 3.0 with the converter link timed from the clk pin: release 2.0-C's plan t, floorplan
# and grid at 140 MHz
source flow/albacore_iqc_c/setup.tcl

# REPAIR
# As in release 3.0, every repair keeps its slack and the estimates foretell the slow corner's extraction
set spend_slack 0
set estimates_from_rules 1

# CLOCK
# Release 3.0's tree, with the west port registers on a branch of their own from the clk pin (specification,
# Release 3.1)
set sram_advance 0.8
set pipeline_gate_copies 16
set west_branch 1

# The branch's chain has a buffer every west_span um. Buffers at the pin delay it until the dc_ output registers
# arrive at west_output_aim at the slow corner, the middle of their budget (specification, Release 3.1), and the
# first of them takes one of west_trim_masters.
set west_span 400.0
set west_output_aim 1.38
set west_trim_masters {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}

# FINISH
# The trim of the west branch on the routed layout keeps setup this far above zero, the guard for a later
# metal-only change
set setup_guard 0.100
