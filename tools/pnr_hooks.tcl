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
