# ROUTED TIMING REPAIR
# The router's own repair extracts the routed layout, repairs, routes the changes again and keeps
# only rounds that gain. It extracts with the rules scaled to the slow corner's capacitance, as
# sign-off reads that corner, so that setup is repaired against the wire load that sign-off times.
proc hook_routed_repair {} {
  set rules $::results/rules_slow.rules
  scale_rules $::extraction_rules $rules [dict get $::corner_capacitance slow]
  restore_cut_resistance
  repair_routed_timing -extract_args [list -ext_model_file $rules] -rounds 5 -setup_margin 0.1 -hold_margin 0.1
}

# REPAIR SETTINGS
# Setup repair and timing-driven placement give slack above their margins to power and area. On release 2.0's
# netlist this took the workload's power from 150.24 to 149.46 mW and the worst setup slack from +0.249 to
# +0.188 ns (trials so_20a and so_t3), above the +0.100 ns kept for a later metal-only change.
proc hook_repair_settings {} {
  set_opt_config -spend_slack $::spend_slack

  # A grade that keeps its slack also closes every end within reach and pays area for speed
  if {!$::spend_slack} {
    set_opt_config -close_reachable 1 -area_per_period 10
  }

  # Estimates from the kit's rules scaled to the slow corner, with the technology LEF's cut resistance
  if {$::estimates_from_rules} {
    set rules $::results/rules_slow.rules
    if {![file exists $rules]} {
      scale_rules $::extraction_rules $rules [dict get $::corner_capacitance slow]
    }
    set_extraction_rules_file -flow $rules
    restore_cut_resistance
  }
}
