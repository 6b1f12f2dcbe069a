kind = "block"
kit = "ihp-sg13g2"
cells = 220000                  # ceiling: twice the planned 110,000

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[limits]
ir_drop_pct = 3

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.24]

# Converter link, west edge: 5.2 ns each way, counted from the clk pin, since
# the converter's clock is not balanced to this block's registers and their
# insertion delay counts against the link's window
[[timing.port]]
name = "dc_*"
modes = ["func"]
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]
against = "pin"

# Reset, south edge: the chip drives rst_n from a flip-flop on clk, so it is
# timed from the clk pin, and its assertion reaches every dc_ and ph_ output
# on timed paths (specification, Interface timing)
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [-0.35, 1.0]
against = "pin"

[[timing.port]]
name = "ph_*"                   # phase output, east edge
modes = ["func"]
output_ns = [0.0, 3.6]

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "die_area_um2"         # outline fixed at RTL freeze: 2,952 um x 1,860 um
max = 5491000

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
