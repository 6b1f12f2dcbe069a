source flow/setup.tcl

set ::clock_tree_built 1
load_stage 4_route.odb

# LINK OUTPUT CLOCK
# The dc_ output registers sit between the window from the clk pin and their 0.3 ns target from the register
# mean. The routed tree puts them about 0.3 ns ahead of the mean, so their tap takes a weaker drive here, about
# 0.03 ns later, and only its nets are routed again. The leaves keep their drive: weaker leaves also slowed the
# clock edge at the registers, which took twice their delay off the window. A change at the clock tree stage
# would route the whole tree differently and move both ends by more than that.
set block [ord::get_db_block]

# Where the setup gives several drives, each is timed on the routed wires at the slow corner, and the one that
# puts the registers nearest link_finish_ahead ahead of the register mean, and never further, is taken. The tree
# stage's trim lands them within one step of drive, 0.05 to 0.08 ns, of its aim, and the routed tree moves them
# by up to 0.04 ns more against the mean.
if {[llength $link_tap_finish_master] > 1} {
  restore_cut_resistance
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $results/link_trim.spef
  scale_spef $results/link_trim.spef $results/link_trim_slow.spef [dict get $corner_capacitance slow]
  read_spef -corner slow $results/link_trim_slow.spef
  set tap [$block findInst link_clock_tap]
  set links [clock_pins [port_registers dc_* OUTPUT]]
  set link_names [lmap pin $links {get_full_name $pin}]
  set register_mean [mean_arrival [lmap pin [dict get [register_clock_pins] registers] {
    expr {[get_full_name $pin] in $link_names ? [continue] : $pin}
  }] slow]
  set chosen ""
  $tap setDoNotTouch 0
  foreach master $link_tap_finish_master {
    $tap swapMaster [[ord::get_db] findMaster $master]
    set ahead [expr {$register_mean - [mean_arrival $links slow]}]
    puts [format "link tap trim on the routed layout: %s puts the dc_ output registers %.3f ns ahead of %.3f ns" \
      $master $ahead $register_mean]
    if {$ahead <= $link_finish_ahead && ($chosen eq "" || $ahead > [lindex $chosen 1])} {
      set chosen [list $master $ahead]
    }
  }
  if {$chosen eq ""} {
    error "no drive of the dc_ output tap keeps the registers within $link_finish_ahead ns of the register mean"
  }
  set link_tap_finish_master [lindex $chosen 0]
  $tap swapMaster [[ord::get_db] findMaster $link_tap_finish_master]
  $tap setDoNotTouch 1
  file delete $results/link_trim.spef $results/link_trim_slow.spef
}

if {$link_tap_finish_master ne ""} {
  set link_nets {}
  foreach inst [$block getInsts] {
    if {![string match link_clock_tap [$inst getName]]} {
      continue
    }
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $link_tap_finish_master]
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        lappend link_nets [$iterm getNet]
      }
    }
  }
  set link_nets [lsort -unique $link_nets]
  if {[llength $link_nets] != 2} {
    error "the dc_ output clock tap has [llength $link_nets] clock nets, expected its input and output"
  }
  global_route -start_incremental
  foreach net $link_nets {
    $net setDoNotTouch 0
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  set bottom [lindex [split $signal_layers -] 0]
  set top [lindex [split $signal_layers -] 1]
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top
  set violations [detailed_route_num_drvs]
  if {$violations} {
    error "the dc_ output clock branch routed with $violations violations"
  }
  foreach net $link_nets {
    $net setDoNotTouch 1
  }
}

# WEST BRANCH TRIM
# Where the dc_ registers have a branch of their own from the clk pin, its buffer nearest the pin takes, on the
# routed wires, the drive that leaves the most of the smallest of three margins: the dc_ outputs' window from the
# pin at the slow corner, setup into the dc_ output registers above the guard, and hold at the dc_ input
# registers at the fast corner. Only that buffer's two nets are routed again.
if {[info exists west_branch] && $west_branch} {
  restore_cut_resistance
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $results/west_trim.spef
  foreach corner $corners {
    scale_spef $results/west_trim.spef $results/west_trim_$corner.spef [dict get $corner_capacitance $corner]
    read_spef -corner $corner $results/west_trim_$corner.spef
  }
  set trim ""
  foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[string match west_clock_* [[$iterm getInst] getName]]} {
      set trim [$iterm getInst]
    }
  }
  if {$trim eq ""} {
    error "no west branch buffer hangs on the clk net"
  }
  set outputs [get_ports -filter "direction == output" dc_*]
  set output_registers [lmap inst [port_registers dc_* OUTPUT] {get_pins [$inst getName]/D}]
  set input_registers [lmap inst [port_registers dc_* INPUT] {get_pins [$inst getName]/D}]
  set west_outputs [clock_pins [port_registers dc_* OUTPUT]]
  $trim setDoNotTouch 0
  set chosen ""
  foreach master $west_trim_masters {
    $trim swapMaster [[ord::get_db] findMaster $master]
    set window [worst_slack_of $outputs max slow]
    set registers [expr {[worst_slack_of $output_registers max slow] - $setup_guard}]
    set hold [worst_slack_of $input_registers min fast]
    set least [tcl::mathfunc::min $window $registers $hold]
    puts [format "west branch trim on the routed layout: %s puts the dc_ output registers at %.3f ns; window %.3f,\
      register setup %.3f above the guard, input hold %.3f ns" $master [mean_arrival $west_outputs slow] $window \
      $registers $hold]
    if {$chosen eq "" || $least > [lindex $chosen 1]} {
      set chosen [list $master $least]
    }
  }
  $trim swapMaster [[ord::get_db] findMaster [lindex $chosen 0]]
  $trim setDoNotTouch 1
  puts [format "west branch trim: %s stays at %s, least margin %.3f ns" [lindex $chosen 0] [$trim getName] [lindex $chosen 1]]
  file delete $results/west_trim.spef {*}[lmap corner $corners {format %s/west_trim_%s.spef $results $corner}]

  set trim_nets [lmap iterm [$trim getITerms] {expr {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" ? [$iterm getNet] : [continue]}}]
  global_route -start_incremental
  foreach net $trim_nets {
    $net setDoNotTouch 0
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  set bottom [lindex [split $signal_layers -] 0]
  set top [lindex [split $signal_layers -] 1]
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top
  set violations [detailed_route_num_drvs]
  if {$violations} {
    error "the west branch's trimmed nets routed with $violations violations"
  }
  foreach net $trim_nets {
    $net setDoNotTouch 1
  }
}

# RESET WEST BRANCH
# rst_n reaches the dc_ output clear gates on the west edge over about 2.8 mm, and that path from the pin sets the
# block's worst setup at the slow corner, which is held to the +0.100 ns guard. The west branch's buffer stands
# beside the port buffer, and here it takes its input from the rst_n port's own net, so the path passes one buffer
# fewer. Placement leaves it on the port buffer's net, because the repairs after placement would take the branch
# buffers out (RESET BRANCHES in flow/place.tcl). Only the two nets that change are routed again.
if {[info exists reset_west_from_port] && $reset_west_from_port} {
  set port_net [[$block findBTerm rst_n] getNet]
  set port_loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set west [lmap inst [$block getInsts] {expr {[string match reset_west* [$inst getName]] ? $inst : [continue]}}]
  if {[llength $port_loads] != 1 || [llength $west] != 1} {
    error "rst_n drives [llength $port_loads] pins and [llength $west] west branch buffers are found, expected one each"
  }
  set west [lindex $west 0]
  set root [[lindex $port_loads 0] getInst]
  set root_net [[lindex [lmap iterm [$root getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
  set west_input [lindex [lmap iterm [$west getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  if {[$west_input getNet] ne $root_net} {
    error "the west branch buffer [$west getName] does not hang on the port buffer [$root getName]"
  }
  global_route -start_incremental
  foreach net [list $port_net $root_net] {
    $net setDoNotTouch 0
  }
  $west setDoNotTouch 0
  $west_input disconnect
  $west_input connect $port_net
  $west setDoNotTouch 1
  foreach net [list $port_net $root_net] {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  set bottom [lindex [split $signal_layers -] 0]
  set top [lindex [split $signal_layers -] 1]
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top
  set violations [detailed_route_num_drvs]
  if {$violations} {
    error "rst_n's nets routed with $violations violations"
  }
  foreach net [list $port_net $root_net] {
    $net setDoNotTouch 1
  }
  puts "reset west branch: [$west getName] on [$port_net getName] beside [$root getName], which keeps\
    [expr {[$root_net getITermCount] - 1}] loads"
}

# PORT BUFFERS
# Sign-off wants a buffer between every switching input port and its logic. The repairs after placement may hand
# a port's loads back to the port's own net (rst_n and the reset synchronizer on release 3.0's layout), so each
# such load gets a buffer of its own here, and only the nets that change are routed again.
set port_loads {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^sg13g2_(buf|dlygate4sd\d)_} [[[$iterm getInst] getMaster] getName]]} {
      lappend port_loads [list $net $iterm]
    }
  }
}
if {[llength $port_loads]} {
  global_route -start_incremental
  set rerouted {}
  foreach load $port_loads {
    lassign $load net iterm
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set dbu [$block getDbUnitsPerMicron]
    set xy [lmap value [lrange [$iterm getAvgXY] 1 2] {expr {$value / double($dbu)}}]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin -buffer_name port_buffer \
      -net_name port_buffer_net -location $xy]
    puts "port buffer [get_full_name $buffer] between [$net getName] and [get_full_name $pin]"
    lappend rerouted $net [[[$block findInst [get_full_name $buffer]] findITerm X] getNet]
  }
  detailed_placement
  foreach net [lsort -unique $rerouted] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set bottom [lindex [split $signal_layers -] 0]
  set top [lindex [split $signal_layers -] 1]
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top
  set violations [detailed_route_num_drvs]
  if {$violations} {
    error "the port buffers routed with $violations violations"
  }
}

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
