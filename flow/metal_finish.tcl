source flow/setup.tcl

source flow/spares.tcl

# The metal-only change keeps release 1.1's cells and fill, so the finish only checks, extracts and reports
set ::clock_tree_built 1
load_stage 4_metal.odb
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

# The worst paths through the spare cells that the change joined
set used [split [string trim [read [set file [open $reports/4_metal_used.txt]]]] \n]
close $file
set used_outputs [get_pins -of_objects [get_cells $used] -filter "direction == output"]
foreach corner $corners {
  foreach side {max min} {
    with_output_to_variable text {
      report_checks -path_delay $side -corner $corner -through $used_outputs -format full -digits 3
    }
    puts $report "spare cells used, $corner corner, $side\n$text"
  }
}
close $report

set report [open $reports/5_final_link_outputs.rpt w]
report_link_outputs $report
close $report
