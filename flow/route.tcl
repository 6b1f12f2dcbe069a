source flow/setup.tcl

set ::clock_tree_built 1
load_stage 3_cts.odb

# GLOBAL ROUTE
# Placement's trial route at a flat 0.3 overflowed by 66,000 tracks, most of them on Metal4 and Metal5 over the
# register file. Metal2 keeps room for pin access in the dense rows, and the upper layers give the global router
# what the detailed router can use, which left 12,600.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3-Metal5 0.1
global_route -allow_congestion -verbose -congestion_report_file $reports/4_route_congestion.rpt

# DESIGN AND TIMING REPAIR
# Setup is repaired with a margin (0.4 ns in release 2.0), because long wires in the crowded middle band come out
# slower routed than on their global routes.
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin 0.1
global_route -start_incremental
detailed_placement
global_route -end_incremental

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 30
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement

# DETAILED ROUTE
set bottom [lindex [split $signal_layers -] 0]
set top [lindex [split $signal_layers -] 1]
detailed_route -output_drc $reports/4_route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
  -verbose 1

# ROUTED REPAIR
# Detailed routes detour round the crowded middle band, so timing and limits are repaired once
# more on the extracted layout, and the changed nets are routed again.
hook routed_repair
set violations [detailed_route_num_drvs]

write_stage 4_route

# REPORTS
set report [open $reports/4_route.rpt w]
puts $report "router violations $violations"
with_output_to_variable text {check_antennas}
puts $report $text
close $report
puts "router violations $violations"
