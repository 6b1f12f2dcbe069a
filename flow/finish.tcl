source flow/setup.tcl

set ::clock_tree_built 1
load_stage 4_route.odb

# FILL
# Fill cells alone close the rows, because the decap cells break rule M1.b.
filler_placement sg13g2_fill_*
global_connect
check_placement

write_stage 5_final

# PARASITICS
restore_cut_resistance
extract_parasitics -ext_model_file $extraction_rules
write_spef $results/5_final.spef
foreach corner $corners {
  scale_spef $results/5_final.spef $results/5_final_$corner.spef [dict get $corner_capacitance $corner]
  read_spef -corner $corner $results/5_final_$corner.spef
}

# REPORTS
# Reports time the functional mode as sign-off does, with scan_en and test_mode held at 0.
unset ::env(SCAN_FREE)
read_sdc $::sdc
set report [open $reports/5_final.rpt w]
report_clock_tree $report
report_slacks $report
foreach corner $corners {
  foreach side {max min} {
    with_output_to_variable text {
      report_checks -path_delay $side -corner $corner -format full_clock_expanded -fields {slew cap fanout} -digits 3
    }
    puts $report $text
  }
}
with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts $report $text
close $report

set report [open $reports/5_final_link_outputs.rpt w]
report_link_outputs $report
close $report

# CONGESTION
# A fresh global route of the finished layout, for its congestion map only, with the command that mapped the
# finished layouts of releases 1.0 and 1.1 (no layer adjustments). The detailed wires are dropped in this
# session first, or the router takes every net as routed; the stage is written before it.
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -allow_congestion -verbose -congestion_report_file $reports/5_final_congestion.rpt
