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
# stays behind only for other loads. Two such pairs cost dc_rsp_data 0.17 ns of the window in the derivative's
# outline.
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
foreach pin [concat $sram_pins $link_pins] {
  $pin disconnect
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
detailed_placement

# BALANCE
# The branches are timed on global routes at the slow corner, because the placement estimate took their long
# wires about 0.2 ns slower than they were routed. The registers wait behind buffers at their root until the
# SRAMs are as near to 0.9 ns ahead as whole buffers allow. The trial routes are dropped afterwards, because the
# router would start from their stale guides.
set ::clock_tree_built 1
read_sdc $::sdc
global_route -allow_congestion
estimate_parasitics -global_routing
set pins [register_clock_pins]
set links [clock_pins [port_registers dc_* OUTPUT]]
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
while {$advance < 0.9} {
  if {[llength $delays] == 6} {
    error "the SRAMs stay less than 0.9 ns ahead behind six register delay buffers"
  }
  set before [list $register_root $advance]
  set register_root [delay_clock $register_root register_clock_delay]
  lappend delays [file dirname $register_root]
  set advance [advance $registers $srams]
}
# The last buffer stays only where it brought the SRAMs nearer to 0.9 ns ahead
if {[llength $delays] && 0.9 - [lindex $before 1] < $advance - 0.9} {
  global_route -start_incremental
  remove_buffers [get_cells [lindex $delays end]]
  global_route -end_incremental
  estimate_parasitics -global_routing
  lassign $before register_root advance
  set delays [lrange $delays 0 end-1]
}
set register_mean [mean_arrival $registers slow]
puts [format "balance: %d register delay buffers, SRAMs %.3f ns ahead" [llength $delays] $advance]

# The dc_ output registers take their clock from the register tree buffer near them whose output arrives at the
# time aimed at below, through a tap buffer and their leaves. A branch of their own from the clk pin ran 2.5 mm to
# the west edge, and its routed delay moved by 0.2 ns from one layout to the next against the tree's. Only buffers
# of the ungated tree (named after the clk net by the tree builder) that pass the rising edge and drive fewer than
# 8 pins can take the tap.
# The link counts from the clk pin, so the window (8.0 - 5.2 - 0.24 = 2.56 ns) bounds them from late, less about
# 0.7 ns from clock pin to port through the flip-flop, the output clear gate and the port buffer. The finished
# layout, with clk driven as sign-off drives it, puts them about 0.18 ns later than these estimates. They aim
# link_aim_ahead ahead of the register mean, but no later than link_aim_latest, and the tap stands about 0.31 ns
# ahead of them; the finish moves them a little later on the routed layout (flow/finish.tcl), because any change
# here moves the routed tree by more than that.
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
puts [format "link branch: from %s at %.3f ns, dc_ output registers %.3f ns, register mean %.3f ns" \
  [[[lindex $link_source 0] getInst] getName] [lindex $link_source 1] [mean_arrival $links slow] $register_mean]
foreach net [[ord::get_db_block] getNets] {
  $net clearGuides
}
detailed_placement
set_dont_touch [get_cells {sram_clock_* link_clock_* register_clock_delay*}]
set_dont_touch [get_cells $link_cells]
set_dont_touch [get_nets $link_nets]
set_dont_touch [get_nets {sram_clock_* link_clock_* register_clock_delay*}]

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
