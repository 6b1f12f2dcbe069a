source flow/setup.tcl

# WORKLOAD POWER OF A STAGE
# The stage's layout with the activity of the workload run on its own netlist, at the typical corner as sign-off
# takes it. The router writes the stage's wires (POWER_STEP=wires), and OpenROAD's timer prices the activity on
# them (POWER_STEP=price), because the router's own report counts the flip-flops' clock pins differently from
# sign-off's.
set stage [setting STAGE 3_cts]
set step [setting POWER_STEP price]
set wires [setting POWER_WIRES $results/${stage}_wires.spef]
set ::clock_tree_built [expr {$stage ne "2_place"}]

# WIRES
# From the placement estimate, or from global routes once the tree is built
if {$step eq "wires"} {
  load_stage $stage.odb
  if {$stage eq "2_place"} {
    estimate_parasitics -placement -spef_file $wires
  } else {
    global_route -allow_congestion
    estimate_parasitics -global_routing -spef_file $wires
  }
  exit
}

# PRICE
set activity [setting ACTIVITY $results/${stage}_activity.tcl]
set table [setting POWER_TABLE $reports/${stage}_power.tsv]

read_def $results/$stage.def
read_sdc $sdc
read_spef $wires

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
report_activity_annotation

set scene [lindex $corners 0]
report_power -scene $scene -digits 4

# One line a cell, for the breakdown. Fill cells stay out, as they do of the stage's netlist.
report_power -scene $scene -instances [get_cells -filter {ref_name !~ sg13g2_fill_*} *] -digits 9 > $table
