kind = "block"
kit = "ihp-sg13g2"
cells = 220000                  # ceiling: twice the planned 110,000

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[limits]
ir_drop_pct = 3

# The 140 MHz grade, revision B: clk at 140 MHz, the only functional clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.143
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.24]

# Converter link, west edge: 65% of the period each way, counted from the
# clk pin, since the converter's clock is not balanced to this block's
# registers and their insertion delay counts against the link's window
[[timing.port]]
name = "dc_*"
modes = ["func"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]
against = "pin"

# Phase output, east edge: 45% of the period
[[timing.port]]
name = "ph_*"
modes = ["func"]
output_pct = [0.0, 45.0]

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "die_area_um2"         # the four-instance chip's slot: 2,500 um x 2,000 um
max = 5000000

[[goal]]
figure = "power_mw"             # 150 mW at 125 MHz, scaled to 140 MHz
max = 168.0

[[goal]]
figure = "setup_slack_ns"       # guard for a later metal-only change
min = 0.1

[[goal]]
figure = "bench_lane_bins_per_cycle"
min = 2.0

[[goal]]
figure = "bench_fit_interval_cycles"
max = 12.0

[[goal]]
figure = "bench_refresh_cycles"  # 24 pulses of 2,048 bins at the minimum gap
max = 26500

[[goal]]
figure = "bench_max_latency_cycles"
max = 16

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0
