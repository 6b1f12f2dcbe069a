source flow/setup.tcl

load_stage 2_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_net [[$block findBTerm clk] getNet]

proc average {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Place of a cell pin or a port in um
proc location {term} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[string match *dbBTerm* $term]} {
    set box [[lindex [$term getBPins] 0] getBBox]
    return [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  }
  lmap value [lrange [$term getAvgXY] 1 2] {expr {$value / double($dbu)}}
}

proc output_pin {inst} {
  lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0
}

# A clock cell of master at x, y (um) driven by net input; returns its output net, named after it
proc clock_cell {name master x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  # A net never shares its driver's name, which a Verilog netlist cannot hold
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    }
  }
  [output_pin $inst] connect $output
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $output
}

# PORT REGISTERS
# Every dc_ and ph_ port is registered at its pin. Placement leaves some of these flip-flops beside their logic,
# up to 1.5 mm inside, so each moves to its pin together with the buffers between them.
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu) - 10.0}]
foreach {pattern direction} {dc_* INPUT dc_* OUTPUT ph_* OUTPUT} {
  foreach path [port_paths $pattern $direction] {
    lassign $path port cells
    lassign [location $port] x y
    set x [expr {min(max($x, $core_left), $core_right)}]
    foreach inst $cells {
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    }
  }
}
detailed_placement

# LINK OUTPUT PATHS
# The dc_ outputs pay for the whole insertion delay of their flip-flops against the window from the clk pin. So
# the buffers that placement put between these flip-flops and their port buffers go, the flip-flops drive their
# output clear gates alone, other loads get a buffer of their own, the flip-flops, their clear gates and the port
# buffers take a stronger drive, and repairs leave these cells as they are once the tree is built. The port
# buffer of drive 1 took 0.17 ns of the window in release 2.0's first layouts. Placement held the flip-flops'
# nets and the clear gates untouched, which these edits undo first.
foreach path [port_paths dc_* OUTPUT] {
  unset_dont_touch [get_nets [[[[lindex $path 1 0] findITerm Q] getNet] getName]]
  foreach cell [lindex $path 1] {
    if {[string match sg13g2_and2_* [[$cell getMaster] getName]]} {
      unset_dont_touch [get_cells [$cell getName]]
    }
  }
}
set between {}
foreach path [port_paths dc_* OUTPUT] {
  foreach cell [lrange [lindex $path 1] 1 end-1] {
    if {[string match sg13g2_buf_* [[$cell getMaster] getName]]} {
      lappend between [$cell getName]
    }
  }
}
if {[llength $between]} {
  remove_buffers [get_cells $between]
}

# The cell after each inverter pair that placement's repairs put there takes the net before the pair, which
# stays behind only for other loads. Two such pairs cost dc_rsp_data 0.17 ns of the window (plan t).
foreach path [port_paths dc_* OUTPUT] {
  set cells [lindex $path 1]
  set source [lindex $cells 0]
  set run {}
  foreach cell [lrange $cells 1 end] {
    if {[string match sg13g2_inv_* [[$cell getMaster] getName]]} {
      lappend run $cell
      continue
    }
    if {[llength $run]} {
      if {[llength $run] % 2} {
        error "[[lindex $path 0] getName] passes an odd number of inverters before [$cell getName]"
      }
      set before [[output_pin $source] getNet]
      set after [[output_pin [lindex $run end]] getNet]
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq $after} {
          $iterm disconnect
          $iterm connect $before
        }
      }
      puts "link output [[lindex $path 0] getName]: [$cell getName] taken off [llength $run] inverters"

      # Inverters left without a load go at once, before the other loads get buffers of their own
      foreach inverter [lreverse $run] {
        set net [[output_pin $inverter] getNet]
        if {[llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
          break
        }
        odb::dbInst_destroy $inverter
        odb::dbNet_destroy $net
      }
      set run {}
    }
    set source $cell
  }
}

set link_cells {}
set link_nets {}
foreach path [port_paths dc_* OUTPUT] {
  set cells [lindex $path 1]
  foreach cell $cells next [lrange $cells 1 end] {
    set output [output_pin $cell]
    set others {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $next} {
        lappend others [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {[llength $others]} {
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $others -buffer_name link_split -net_name link_split_net \
        -location [location $output]
    }
  }
  foreach cell [lrange $cells 0 end-1] {
    regsub {_1$} [[$cell getMaster] getName] _2 stronger
    $cell swapMaster [[ord::get_db] findMaster $stronger]
  }
  set port_buffer [lindex $cells end]
  if {[llength $cells] < 2 || ![string match sg13g2_buf_* [[$port_buffer getMaster] getName]]} {
    error "[[lindex $path 0] getName] has no port buffer after its flip-flop"
  }
  $port_buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
  foreach cell $cells {
    lappend link_cells [$cell getName]
    lappend link_nets [[output_pin $cell] getNet]
  }
}
detailed_placement
set link_nets [lmap net $link_nets {$net getName}]

# SRAM AND LINK OUTPUT CLOCK PINS
# The SRAMs are clocked about 0.9 ns ahead of the registers and the dc_ output registers a little ahead,
# which the tree builder cannot aim at: it balances every sink that it is given and ignores latencies set on
# pins. These clock pins leave clk before the register tree is built and get branches of their own afterwards.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram} {
    lappend sram_pins [$inst findITerm A_CLK]
  }
}
set link_pins [lmap inst [port_registers dc_* OUTPUT] {$inst findITerm CLK}]

# Where the link is timed from the clk pin, every dc_ input and output register leaves the tree for a branch of
# its own from the pin, built below. The branch has no clock gate, so a gated register there stops the stage.
set west_branch [expr {[info exists west_branch] && $west_branch}]
if {$west_branch} {
  set west_registers [lsort -unique [concat [port_registers dc_* INPUT] [port_registers dc_* OUTPUT]]]
  set link_pins [lmap inst $west_registers {$inst findITerm CLK}]
  foreach pin $link_pins {
    if {[$pin getNet] ne $clock_net} {
      error "[[$pin getInst] getName] is a west port register behind a clock gate"
    }
  }
}
foreach pin [concat $sram_pins $link_pins] {
  $pin disconnect
}

# LANE PIPELINE GATES
# Each lane's pipeline gate clocks about 1,110 registers along its 2.5 mm region, and the tree behind it was the
# deepest branch, to which every other register was balanced. Where the setup asks for copies, the gate is
# copied, and each copy, with the same clock, enable and test enable, clocks the registers of one stretch of the
# region and stands among them.
foreach gate [$block getInsts] {
  if {$pipeline_gate_copies < 2 || ![string match *u_lane.u_clock_gate.u_cell [$gate getName]]} {
    continue
  }
  regexp {g_lane\\?\[(\d+)\\?\]} [$gate getName] -> lane
  set sinks [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set sinks [lsort -real -index 0 [lmap iterm $sinks {list {*}[location $iterm] $iterm}]]
  set size [expr {int(ceil([llength $sinks] / double($pipeline_gate_copies)))}]
  for {set copy 0} {$copy < $pipeline_gate_copies} {incr copy} {
    set group [lrange $sinks [expr {$copy * $size}] [expr {($copy + 1) * $size - 1}]]
    set x [average [lmap sink $group {lindex $sink 0}]]
    set y [average [lmap sink $group {lindex $sink 1}]]
    if {$copy == 0} {
      $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      continue
    }
    set twin [odb::dbInst_create $block [$gate getMaster] lane${lane}_pipeline_gate_copy$copy]
    foreach pin {CLK GATE SCE} {
      [$twin findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block lane${lane}_pipeline_clock_copy$copy]
    $net setSigType CLOCK
    [$twin findITerm GCLK] connect $net
    foreach sink $group {
      [lindex $sink 2] disconnect
      [lindex $sink 2] connect $net
    }
    $twin setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $twin setPlacementStatus PLACED
  }
  puts "lane $lane pipeline gate: [llength $sinks] registers shared by $pipeline_gate_copies copies"
}
if {$pipeline_gate_copies > 1} {
  detailed_placement
}

# REGISTER TREE
# Leaves drive at most 8 pins, the library's fanout limit. The tree is built of the strong buffers and inverters
# with spans of up to 800 um, which took the mean insertion delay at the slow corner from 3.4 ns (all cells, 200
# um) to 1.6 ns on this die. The leaves drive eight pins within a short span, which small inverters do within
# the clock slew limit: 740 leaves of sg13g2_buf_8 took 10 mW of the workload's 166 mW in release 1.2.
clock_tree_synthesis -sink_clustering_size 8 -distance_between_buffers 800 \
  -buf_list {sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_8 sg13g2_inv_16} \
  -sink_clustering_buffer {sg13g2_inv_2 sg13g2_inv_4 sg13g2_buf_2 sg13g2_buf_4}
set register_root [lindex [$clock_net getITerms] 0]
set register_root [[$register_root getInst] getName]/[[$register_root getMTerm] getName]

# SRAM TREE
# An H-tree of inverters from the clk pin, which reached the far SRAMs in about 1.0 ns where a tree of buffers
# with repeaters took 1.4: a trunk midway between the lane regions, a tap in each lane region and a driver for
# each column, halfway between the two SRAM clock pins that face each other across the region. The trunk stands
# above the clk pin, in line with the channels of every row, because no vertical wire crosses a macro row. At the
# centre of the pins its wires to the taps went round the rows and took the far SRAMs to 2.7 ns.
set lanes {}
foreach pin $sram_pins {
  regexp {g_lane\\?\[(\d+)\\?\]} [[$pin getInst] getName] -> lane
  lassign [location $pin] x y
  dict lappend lanes $lane [list $x $y $pin]
}

set clock_port [location [$block findBTerm clk]]
set sram_root [clock_cell sram_clock_root sg13g2_inv_16 {*}$clock_port $clock_net]
set trunk_x [lindex $clock_port 0]
set trunk_y [average [dict values [dict map {lane pins} $lanes {average [lmap pin $pins {lindex $pin 1}]}]]]
set trunk [clock_cell sram_clock_trunk sg13g2_inv_16 $trunk_x $trunk_y $sram_root]
dict for {lane pins} $lanes {
  set columns {}
  foreach pin $pins {
    dict lappend columns [format %.0f [lindex $pin 0]] $pin
  }
  set lane_y [average [lmap pin $pins {lindex $pin 1}]]
  set tap [clock_cell sram_clock_lane$lane sg13g2_inv_16 [average [dict keys $columns]] $lane_y $trunk]
  foreach column_x [lsort -real [dict keys $columns]] {
    set driver [clock_cell sram_clock_lane${lane}_column[incr column($lane)] sg13g2_inv_8 $column_x $lane_y $tap]
    foreach pin [dict get $columns $column_x] {
      [lindex $pin 2] connect $driver
    }
  }
}

# LINK OUTPUT BRANCH
# The dc_ output registers are grouped by 8 under a buffer each, and hang off the register tree once it is
# built (below).
if {!$west_branch} {
set link_sinks [lsort -real -index 1 [lmap pin $link_pins {list {*}[location $pin] $pin}]]
set link_x [average [lmap sink $link_sinks {lindex $sink 0}]]
set link_y [average [lmap sink $link_sinks {lindex $sink 1}]]
set link_leaf_net [odb::dbNet_create $block link_clock_leaves]
$link_leaf_net setSigType CLOCK
for {set first 0} {$first < [llength $link_sinks]} {incr first 8} {
  set group [lrange $link_sinks $first [expr {$first + 7}]]
  set leaf [clock_cell link_clock_leaf[expr {$first / 8}] sg13g2_buf_8 \
    [average [lmap sink $group {lindex $sink 0}]] [average [lmap sink $group {lindex $sink 1}]] $link_leaf_net]
  foreach sink $group {
    [lindex $sink 2] connect $leaf
  }
}
}
detailed_placement

# BALANCE
# The branches are timed on global routes at the slow corner, because the placement estimate took their long
# wires about 0.2 ns slower than they were routed. The registers wait behind buffers at their root until the
# SRAMs are as near to their aim (sram_advance) ahead as whole buffers allow. The trial routes are dropped
# afterwards, because the router would start from their stale guides.
set ::clock_tree_built 1
read_sdc $::sdc
global_route -allow_congestion
estimate_parasitics -global_routing
set pins [register_clock_pins]
set links [expr {$west_branch ? [clock_pins $west_registers] : [clock_pins [port_registers dc_* OUTPUT]]}]
set link_names [lmap pin $links {get_full_name $pin}]
set registers [lmap pin [dict get $pins registers] {expr {[get_full_name $pin] in $link_names ? [continue] : $pin}}]
set srams [dict get $pins srams]

# A buffer ahead of pin, whose input pin is returned
proc delay_clock {pin name} {
  global_route -start_incremental
  set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $pin] -buffer_name $name -net_name ${name}_net]
  global_route -end_incremental
  estimate_parasitics -global_routing
  return [get_full_name $buffer]/A
}

proc advance {registers srams} {
  expr {[mean_arrival $registers slow] - [mean_arrival $srams slow]}
}

set advance [advance $registers $srams]
set delays {}
while {$advance < $sram_advance} {
  if {[llength $delays] == 6} {
    error "the SRAMs stay less than $sram_advance ns ahead behind six register delay buffers"
  }
  set before [list $register_root $advance]
  set register_root [delay_clock $register_root register_clock_delay]
  lappend delays [file dirname $register_root]
  set advance [advance $registers $srams]
}
# The last buffer stays only where it brought the SRAMs nearer to their aim
if {[llength $delays] && $sram_advance - [lindex $before 1] < $advance - $sram_advance} {
  global_route -start_incremental
  remove_buffers [get_cells [lindex $delays end]]
  global_route -end_incremental
  estimate_parasitics -global_routing
  lassign $before register_root advance
  set delays [lrange $delays 0 end-1]
}
set register_mean [mean_arrival $registers slow]
puts [format "balance: %d register delay buffers, SRAMs %.3f ns ahead" [llength $delays] $advance]

if {!$west_branch} {
# The dc_ output registers take their clock from the register tree buffer near them whose output arrives at the
# time aimed at below, through a tap buffer and their leaves. Only buffers of the ungated tree (named after the
# clk net by the tree builder) that pass the rising edge and drive fewer than 8 pins can take the tap.
# Both ends of their window move with the tree. The window from the clk pin (8.0 - 5.2 - 0.24 = 2.56 ns, less
# about 0.7 ns from clock pin to port through the output clear gate) bounds them from late, and setup into them
# from early. At 140 MHz, where the link counts from the register mean, their place within 0.3 ns of the mean
# (specification, Clocks) and their output hold bound them from early as well. In this outline the routed tree
# came 0.07 ns later than this estimate and the registers 0.04 ns earlier (plan t). They aim link_aim_ahead ahead
# of the mean here, but no later than link_aim_latest, and the tap stands about 0.31 ns ahead of them; the finish
# leaves them as they are.
set link_aim [expr {min($register_mean - $link_aim_ahead, $link_aim_latest)}]
set link_target [expr {$link_aim - 0.31}]
set link_source ""
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clkbuf_*_clk [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set output [output_pin $inst]
  lassign [location $output] x y
  if {abs($x - $link_x) + abs($y - $link_y) > 500 || [llength [[$output getNet] getITerms]] > 8} {
    continue
  }
  if {[catch {clock_arrival [get_pins [$inst getName]/[[$output getMTerm] getName]] slow} arrival]} {
    continue
  }
  # With a trim, a source later than the target could only move them later still
  if {[llength $link_tap_masters] > 1 && $arrival > $link_target + 0.02} {
    continue
  }
  if {$link_source eq "" || abs($arrival - $link_target) < abs([lindex $link_source 1] - $link_target)} {
    set link_source [list $output $arrival]
  }
}
if {$link_source eq ""} {
  error "no register tree buffer within 500 um of the dc_ output registers can take their branch"
}
global_route -start_incremental
set link_tap [clock_cell link_clock_tap sg13g2_buf_16 $link_x $link_y [[lindex $link_source 0] getNet]]
foreach iterm [$link_leaf_net getITerms] {
  $iterm disconnect
  $iterm connect $link_tap
}
odb::dbNet_destroy $link_leaf_net
global_route -end_incremental
estimate_parasitics -global_routing

# The tap's drive trims their arrival: each drive in link_tap_masters is timed, strongest first, and the one
# nearest the aim stays. The wires stay as routed for this.
set link_tap_inst [[ord::get_db_block] findInst link_clock_tap]
set trims {}
foreach master $link_tap_masters {
  $link_tap_inst swapMaster [[ord::get_db] findMaster $master]
  estimate_parasitics -global_routing
  lappend trims [list $master [mean_arrival $links slow]]
}
set chosen [lindex [lsort -real -index 1 [lmap trim $trims {list [lindex $trim 0] [expr {abs([lindex $trim 1] - $link_aim)}]}]] 0 0]
$link_tap_inst swapMaster [[ord::get_db] findMaster $chosen]
estimate_parasitics -global_routing
if {[llength $link_tap_masters] > 1} {
  puts "link tap trim: [join [lmap trim $trims {format {%s %.3f} {*}$trim}] {, }] ns against an aim of\
    [format %.3f $link_aim] ns; $chosen stays"
}
puts [format "link branch: from %s at %.3f ns, dc_ output registers %.3f ns, register mean %.3f ns" \
  [[[lindex $link_source 0] getInst] getName] [lindex $link_source 1] [mean_arrival $links slow] $register_mean]
}

# WEST BRANCH
# A chain of strong buffers runs from the clk pin north to the lowest dc_ registers, west to them and north along
# the edge, a buffer every west_span um, and every group of eight registers has a leaf fed by the chain's nearest
# buffer. Buffers at the pin then delay the whole branch until the dc_ output registers arrive at west_output_aim
# at the slow corner, and the first of them takes the drive that lands them nearest it.
if {$west_branch} {
  set sinks [lsort -real -index 1 [lmap pin $link_pins {list {*}[location $pin] $pin}]]
  set clusters {}
  set cluster {}
  foreach sink $sinks {
    if {[llength $cluster] && [lindex $sink 1] - [lindex $cluster end 1] > 100.0} {
      lappend clusters $cluster
      set cluster {}
    }
    lappend cluster $sink
  }
  lappend clusters $cluster
  set leaves {}
  foreach cluster $clusters {
    for {set first 0} {$first < [llength $cluster]} {incr first 8} {
      set group [lrange $cluster $first [expr {$first + 7}]]
      lappend leaves [list [average [lmap sink $group {lindex $sink 0}]] [average [lmap sink $group {lindex $sink 1}]] $group]
    }
  }

  # Chain
  lassign $clock_port port_x port_y
  set west_x [average [lmap leaf $leaves {lindex $leaf 0}]]
  set low [lindex $leaves 0 1]
  set high [lindex $leaves end 1]
  set points [list [list $port_x $low] [list $west_x $low] [list $west_x $high]]
  global_route -start_incremental
  set chain [list [list $port_x $port_y [clock_cell west_clock_root sg13g2_buf_16 $port_x $port_y $clock_net]]]
  set from [list $port_x $port_y]
  set left $west_span
  foreach to $points {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set along 0.0
    while {$along + $left <= $length} {
      set along [expr {$along + $left}]
      set x [expr {$x0 + ($x1 - $x0) * $along / $length}]
      set y [expr {$y0 + ($y1 - $y0) * $along / $length}]
      set net [clock_cell west_clock_chain[llength $chain] sg13g2_buf_16 $x $y [lindex $chain end 2]]
      lappend chain [list $x $y $net]
      set left $west_span
    }
    set left [expr {$left - ($length - $along)}]
    set from $to
  }
  if {abs([lindex $chain end 0] - $west_x) + abs([lindex $chain end 1] - $high) > 1.0} {
    set net [clock_cell west_clock_chain[llength $chain] sg13g2_buf_16 $west_x $high [lindex $chain end 2]]
    lappend chain [list $west_x $high $net]
  }

  # Leaves
  set index 0
  foreach leaf $leaves {
    lassign $leaf x y group
    set nearest [lindex [lsort -real -index 0 [lmap node [lrange $chain 1 end] {
      list [expr {abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y)}] [lindex $node 2]
    }]] 0 1]
    set net [clock_cell west_clock_leaf[incr index] sg13g2_buf_8 $x $y $nearest]
    foreach sink $group {
      [lindex $sink 2] connect $net
    }
  }
  global_route -end_incremental
  estimate_parasitics -global_routing

  # Delay at the pin
  set west_outputs [clock_pins [port_registers dc_* OUTPUT]]
  set west_inputs [list west_clock_root/A]
  set arrival [mean_arrival $west_outputs slow]
  while {$arrival < $west_output_aim} {
    if {[llength $west_inputs] == 13} {
      error "the dc_ output registers stay ahead of $west_output_aim ns behind twelve delay buffers"
    }
    set before $arrival
    lappend west_inputs [delay_clock [lindex $west_inputs end] west_clock_delay]
    set arrival [mean_arrival $west_outputs slow]
  }
  if {[llength $west_inputs] > 1 && $west_output_aim - $before < $arrival - $west_output_aim} {
    global_route -start_incremental
    remove_buffers [get_cells [file dirname [lindex $west_inputs end]]]
    global_route -end_incremental
    estimate_parasitics -global_routing
    set west_inputs [lrange $west_inputs 0 end-1]
  }

  # The buffer nearest the pin drives only the next one, so its drive moves the branch by a few hundredths
  if {[llength $west_inputs] > 1} {
    set trim [[ord::get_db_block] findInst [file dirname [lindex $west_inputs end]]]
    set trims {}
    foreach master $west_trim_masters {
      $trim swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -global_routing
      lappend trims [list $master [mean_arrival $west_outputs slow]]
    }
    set chosen [lindex [lsort -real -index 1 [lmap entry $trims {list [lindex $entry 0] [expr {abs([lindex $entry 1] - $west_output_aim)}]}]] 0 0]
    $trim swapMaster [[ord::get_db] findMaster $chosen]
    estimate_parasitics -global_routing
    puts "west branch trim at [$trim getName]: [join [lmap entry $trims {format {%s %.3f} {*}$entry}] {, }] ns; $chosen stays"
  }
  puts [format "west branch: %d chain buffers, %d leaves, %d delay buffers, dc_ output registers %.3f ns against an aim of %.3f ns" \
    [llength $chain] [llength $leaves] [expr {[llength $west_inputs] - 1}] [mean_arrival $west_outputs slow] $west_output_aim]
}

foreach net [[ord::get_db_block] getNets] {
  $net clearGuides
}
detailed_placement
set clock_cells [list sram_clock_* register_clock_delay* [expr {$west_branch ? "west_clock_*" : "link_clock_*"}]]
set_dont_touch [get_cells $clock_cells]
set_dont_touch [get_cells $link_cells]
set_dont_touch [get_nets $link_nets]
set_dont_touch [get_nets $clock_cells]

# TIMING REPAIR
# Hold is repaired to 0.1 ns, which the SRAM data inputs needed on this kit.
read_sdc $::sdc
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

remove_unloaded_buffers
write_stage 3_cts

# REPORTS
# Reports time the functional mode as sign-off does, with scan_en and test_mode held at 0.
unset ::env(SCAN_FREE)
read_sdc $::sdc
global_route -allow_congestion
estimate_parasitics -global_routing
set report [open $reports/3_cts.rpt w]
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
close $report

set report [open $reports/3_cts_link_outputs.rpt w]
report_link_outputs $report
close $report
