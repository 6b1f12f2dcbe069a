# PLAN
# Release 3.0 is release 2.0-C's plan t, floorplan and grid at 140 MHz
source flow/albacore_iqc_c/setup.tcl

# REPAIR
# Every repair keeps its slack, and the estimates foretell the slow corner's extraction, because the routed
# layout at 7.143 ns came out 1.1 ns worse than its global routes (run record "speed-140")
set spend_slack 0
set estimates_from_rules 1

# CLOCK
# From the clock budget of the 140 MHz grade (specification, Release 3.0)
set sram_advance 0.8
set link_aim_ahead 0.28
set link_aim_latest 2.00
set link_tap_masters {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
