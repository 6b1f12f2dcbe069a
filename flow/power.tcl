source flow/setup.tcl

# WORKLOAD POWER OF A STAGE
# The stage's layout with the activity of the workload run on its own netlist, at the typical corner as sign-off
# takes it. Wires come from the placement estimate, or from global routes once the tree is built.
set stage [setting STAGE 3_cts]
set activity [setting ACTIVITY $results/${stage}_activity.tcl]
set table [setting POWER_TABLE $reports/${stage}_power.tsv]

set ::clock_tree_built [expr {$stage ne "2_place"}]
load_stage $stage.odb
# Each net's toggles and time high from the workload, given to every pin on the net
set annotated 0
set missed 0
proc power_activity {name density duty} {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    set net [get_nets -quiet [string map {\\ {}} $name]]
  }
  if {$net eq ""} {
    incr ::missed
    return
  }
  set_power_activity -pins [get_pins -of_objects $net] -density $density -duty $duty
  incr ::annotated
}
source $activity
puts "activity: $annotated nets annotated, $missed not found in the layout"

if {$stage eq "2_place"} {
  estimate_parasitics -placement
} else {
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

set scene [lindex $corners 0]
report_power -corner $scene -digits 4

# One line a cell, for the breakdown
with_output_to_variable text {report_power -corner $scene -instances [get_cells *] -digits 9}
set output [open $table w]
puts $output $text
close $output
