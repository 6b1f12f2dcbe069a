# PLAN
# Release 3.0 is release 2.0-C's plan t, floorplan and grid at 140 MHz
source flow/albacore_iqc_c/setup.tcl

# REPAIR
# Every repair keeps its slack, and the estimates foretell the slow corner's extraction, because the routed
# layout at 7.143 ns came out 1.1 ns worse than its global routes (run record "speed-140")
set spend_slack 0
set estimates_from_rules 1

# CLOCK
# From the clock budget of the 140 MHz grade (specification, Release 3.0). Each lane's pipeline gate is copied
# sixteen times, which took the routed register mean from 2.10 to 2.00 ns. The dc_ output registers aim 0.26 ns
# ahead of that mean at the tree stage, and the finish gives their tap the drive that lands them nearest 0.29 ns
# ahead, never further.
set sram_advance 0.8
set pipeline_gate_copies 16
set link_aim_ahead 0.26
set link_aim_latest 2.00
set link_tap_masters {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set link_tap_finish_master {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set link_finish_ahead 0.29
