source flow/setup.tcl
source flow/scan.tcl

# START
# The frozen design's layout, rebuilt by the full flow and checked against its recorded DEF, without its fill
set ::clock_tree_built 1
set start [setting ECO_START build/start]
read_db $start/5_final.odb
read_sdc $::sdc
after_load
set_routing_layers -signal $::signal_layers -clock $::clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set fill 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fill
  }
}
puts "eco: $fill fill cells removed"

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getPlacementStatus] [$inst isDoNotTouch]]
}
set start_wire [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  dict set start_wire [$net getName] [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
}

# PATCH
# The new netlist carries the start's scan cells and chains, so that only the functional change differs. The
# response data registers are dont_touch for their clock branch, and only their D inputs change here.
# No OpenROAD command patches a netlist, so the router's own step does it through its hook. Global routes keep
# the layer adjustments of the routing stage.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3-Metal5 0.1
global_route -start_incremental
set freed {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [string match {u_config.dc_rsp_data*} [$inst getName]]} {
    $inst setDoNotTouch 0
    lappend freed $inst
  }
}
if {[hook eco_patch $results/eco_target.v] eq ""} {
  error "the router has no step that patches a netlist (hook eco_patch)"
}
foreach inst $freed {
  $inst setDoNotTouch 1
}

proc new_cells {} {
  lmap inst [[ord::get_db_block] getInsts] {expr {[dict exists $::start_cells [$inst getName]] ? [continue] : $inst}}
}

# Only new cells move: the start's cells are locked while the patch is legalized, and keep their own status after
proc lock_start_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::start_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc release_start_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name]} {
      $inst setPlacementStatus [lindex [dict get $::start_cells $name] 2]
    }
  }
}

lock_start_cells
detailed_placement
check_placement

# CLOCK
# The patch hangs each new flip-flop on a leaf of its own clock, with no regard to the leaf's fanout, and the
# library allows a clock buffer eight loads. A new flip-flop within reach of a leaf of the same root and polarity
# that has room joins that leaf. The others are gathered by place, eight at most, under a new leaf buffer beside
# them, which hangs from a branch that already drives leaf buffers of that clock and has room. Longer leaf wires
# broke the clock-pin slew limit of 150 ps.
set clock_fanout 8
set leaf_reach [expr {80 * [[ord::get_db_block] getDbUnitsPerMicron]}]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock gate or port above a clock net, and the number of inverters on the way
proc clock_root {net} {
  set inverted 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list [lindex [lmap bterm [$net getBTerms] {$bterm getName}] 0] $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
      return [list [$inst getName] $inverted]
    }
    set inverted [expr {$inverted ^ [string match sg13g2_inv_* $master]}]
    set net [[$inst findITerm A] getNet]
  }
}

# Leaves: nets of a clock buffer that drive clock pins alone, outside the hand-built branches
proc clock_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_\d+$} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        if {[[$iterm getMTerm] getName] ne "CLK" || ![[[$iterm getInst] getMaster] isSequential]} {
          set sinks -1
          break
        }
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc sink_count {net} {
  llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

set leaves [clock_leaves]
set leaf_root [dict create]
foreach net $leaves {
  dict set leaf_root $net [clock_root $net]
}

proc nearest_leaf {inst root reach} {
  lassign [centre $inst] x y
  set best ""
  set best_distance $reach
  foreach net $::leaves {
    if {[dict get $::leaf_root $net] ne $root || [sink_count $net] >= $::clock_fanout} {
      continue
    }
    lassign [centre [[driver_of $net] getInst]] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

set rehomed {}
set homeless [dict create]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [new_cells]] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set clock [$inst findITerm CLK]
  set current [$clock getNet]
  if {$current eq "NULL" || ![dict exists $leaf_root $current]} {
    error "new flip-flop [$inst getName] is not on a leaf of a clock tree"
  }
  set root [dict get $leaf_root $current]
  $clock disconnect
  lassign [nearest_leaf $inst $root $leaf_reach] leaf distance
  if {$leaf eq ""} {
    dict lappend homeless $root $inst
    continue
  }
  $clock connect $leaf
  lappend rehomed [list [$inst getName] [$leaf getName] [expr {$distance / double($dbu)}]]
}

set leaf_buffers {}
dict for {root insts} $homeless {
  set insts [lsort -command {apply {{a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    expr {$ay != $by ? ($ay < $by ? -1 : 1) : ($ax < $bx ? -1 : $ax > $bx)}
  }}} $insts]
  for {set first 0} {$first < [llength $insts]} {incr first $clock_fanout} {
    set group [lrange $insts $first [expr {$first + $clock_fanout - 1}]]
    set x [expr {round([tcl::mathop::+ {*}[lmap inst $group {lindex [centre $inst] 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap inst $group {lindex [centre $inst] 1}]] / double([llength $group]))}]

    # The branch: the input net of a leaf buffer of this clock, nearest the group, with room for one more load
    set host ""
    set sibling ""
    set best inf
    foreach net $leaves {
      if {[dict get $leaf_root $net] ne $root} {
        continue
      }
      set buffer [[driver_of $net] getInst]
      set branch [[$buffer findITerm A] getNet]
      if {[sink_count $branch] >= $clock_fanout || [$branch isDoNotTouch]} {
        continue
      }
      lassign [centre $buffer] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$distance < $best} {
        set host $branch
        set sibling $buffer
        set best $distance
      }
    }
    if {$host eq ""} {
      error "no branch of [lindex $root 0] has room for a new leaf buffer"
    }
    set name eco_clock_leaf_[llength $leaf_buffers]
    set buffer [odb::dbInst_create $block [$sibling getMaster] $name]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $host
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach inst $group {
      [$inst findITerm CLK] connect $net
      lassign [centre $inst] ix iy
      lappend rehomed [list [$inst getName] $name [expr {(abs($ix - $x) + abs($iy - $y)) / double($dbu)}]]
    }
    lappend leaf_buffers [list $name [$host getName] [expr {$best / double($dbu)}] [llength $group]]
  }
}
global_connect
puts "eco: [llength $rehomed] new flip-flops on clock leaves with room, [llength $leaf_buffers] new leaf buffers"

# SCAN
# Each new flip-flop joins the chain of the nearest start flip-flop, right after it
proc scan_flops {} {
  lmap inst [[ord::get_db_block] getInsts] {
    expr {[regexp {^sg13g2_sdfrbpq?_\d+$} [[$inst getMaster] getName]] ? $inst : [continue]}
  }
}

# The scan input or scan_out port that a flip-flop's Q reaches through buffers and inverter pairs
proc scan_successor {inst} {
  set nets [list [[$inst findITerm Q] getNet]]
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $iterm
      } elseif {[regexp {^sg13g2_(buf_\d+|inv_\d+|dlygate4sd\d_1)$} $master]} {
        lappend nets [[$load findITerm [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]] getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan chain after [$inst getName] reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

set joined {}
set chain_flops [lmap inst [scan_flops] {expr {[dict exists $start_cells [$inst getName]] ? $inst : [continue]}}]
foreach inst [new_cells] {
  if {![regexp {^sg13g2_sdfrbpq?_\d+$} [[$inst getMaster] getName]]} {
    continue
  }
  lassign [centre $inst] x y
  set nearest ""
  set best inf
  foreach other $chain_flops {
    lassign [centre $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $other
    }
  }
  set next [scan_successor $nearest]
  set link [$next getNet]
  $next disconnect
  $next connect [[$inst findITerm Q] getNet]
  set scd [$inst findITerm SCD]
  $scd disconnect
  $scd connect $link
  lappend chain_flops $inst
  lappend joined [list [$inst getName] [$nearest getName] [expr {$best / double($dbu)}]]
}
puts "eco: [llength $joined] flip-flops joined to the scan chains"

# Chains are traced from each scan_in port, so that the description is the layout's own
proc trace_chains {file} {
  set block [ord::get_db_block]
  set order [open $file w]
  for {set chain 0} {$chain < 8} {incr chain} {
    set members {}
    set nets [list [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    set end ""
    while {$end eq ""} {
      set next {}
      while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
          if {[$bterm getName] eq "scan_out\[$chain\]"} {
            set end $bterm
          }
        }
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set load [$iterm getInst]
          set master [[$load getMaster] getName]
          if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend next $load
          } elseif {[regexp {^sg13g2_(buf_\d+|inv_\d+|dlygate4sd\d_1)$} $master]} {
            lappend nets [[$load findITerm [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]] getNet]
          }
        }
      }
      if {$end ne ""} {
        if {[llength $next]} {
          error "scan chain $chain goes on past scan_out\[$chain\]"
        }
        break
      }
      if {[llength $next] != 1} {
        error "scan chain $chain forks or ends after [llength $members] flip-flops"
      }
      lappend members [$next getName]
      set nets [list [[$next findITerm Q] getNet]]
    }
    puts $order "chain $chain [llength $members] $members"
    puts "scan chain $chain: [llength $members] flip-flops"
  }
  close $order
}

trace_chains $results/scan_chains.txt

# SPARE CELLS
# Groups of the cells that a metal-only fix needs, spread over the floor that holds logic. Inputs go to a tie cell
# of the group, gates are dont_touch, and the flip-flop stays free for the tree builder of a later fix.
set spare_kinds {
  nand sg13g2_nand2_1 nor sg13g2_nor2_1 and sg13g2_and2_1 or sg13g2_or2_1 xor sg13g2_xor2_1
  inv sg13g2_inv_1 mux sg13g2_mux2_1 buf sg13g2_buf_2 flop sg13g2_sdfrbpq_1
}

proc core_box {} {
  set box [[ord::get_db_block] getCoreArea]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# The floor's regions from the macro rows: the lane regions lie between the rows of one lane, the middle band
# between the two lanes, and the side columns west and east of the rows
proc floor_regions {} {
  set block [ord::get_db_block]
  lassign [core_box] x0 y0 x1 y1
  set rows {}
  set west $x1
  set east $x0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend rows [list [$box yMin] [$box yMax]]
    set west [expr {min($west, [$box xMin])}]
    set east [expr {max($east, [$box xMax])}]
  }
  set rows [lsort -unique -integer -index 0 $rows]
  if {[llength $rows] != 4} {
    error "expected four macro rows, found [llength $rows]"
  }
  lassign $rows s1 s2 n2 n1
  list \
    "lane 1 region" [list $west [lindex $s1 1] $east [lindex $s2 0]] \
    "middle band" [list $west [lindex $s2 1] $east [lindex $n2 0]] \
    "lane 0 region" [list $west [lindex $n2 1] $east [lindex $n1 0]] \
    "west column" [list $x0 $y0 $west $y1] \
    "east column" [list $east $y0 $x1 $y1]
}

# Groups per region, laid out on a grid of columns x rows
set spare_grid {
  "lane 1 region" {8 1}
  "middle band" {6 3}
  "lane 0 region" {8 1}
  "west column" {1 8}
  "east column" {1 8}
}

set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set spares {}
set group 0
dict for {region box} [floor_regions] {
  lassign $box rx0 ry0 rx1 ry1
  lassign [dict get $spare_grid $region] columns rows
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {round($rx0 + ($column + 0.5) * ($rx1 - $rx0) / $columns)}]
      set y [expr {round($ry0 + ($row + 0.5) * ($ry1 - $ry0) / $rows)}]
      set tie [odb::dbInst_create $block $tie_master spare_${group}_tie]
      set low [odb::dbNet_create $block spare_${group}_low]
      [$tie findITerm L_LO] connect $low
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      set offset 0
      foreach {kind master} $spare_kinds {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] spare_${group}_$kind]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $low
          }
        }
        incr offset [expr {round(2.5 * $dbu)}]
        $inst setLocation [expr {$x + $offset}] $y
        $inst setPlacementStatus PLACED
        if {$kind ne "flop"} {
          $inst setDoNotTouch 1
        }
        lappend spares $inst
      }
      $tie setDoNotTouch 1
      dict lappend spare_groups $region $group
      incr group
    }
  }
}
global_connect
puts "eco: $group spare groups, [llength $spares] spare cells"

lock_start_cells
detailed_placement
check_placement
global_route -end_incremental

# REPAIR
# The start's cells stay as they are: repairs buffer and size only the new cells and nets, and hold every
# transition to 0.6 ns as the flow does.
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.2
repair_timing -hold -hold_margin 0.1
lock_start_cells
detailed_placement
check_placement
global_route -end_incremental

# ROUTE
set bottom [lindex [split $signal_layers -] 0]
set top [lindex [split $signal_layers -] 1]
detailed_route -output_drc $reports/4_eco_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
hook routed_repair
set violations [detailed_route_num_drvs]

# Repairs can leave buffers with no load, as in the flow
remove_unloaded_buffers
lock_start_cells
detailed_placement
check_placement
release_start_cells
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    $inst setDoNotTouch [lindex [dict get $start_cells $name] 3]
  }
}

write_stage 4_eco

# FIGURES
set added 0
set resized {}
set moved {}
set kinds [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
    dict incr kinds [[$inst getMaster] getName]
    continue
  }
  lassign [dict get $start_cells $name] master location
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized $name
  }
  if {[$inst getLocation] ne $location} {
    lappend moved $name
  }
}
set present [dict create]
foreach inst [$block getInsts] {
  dict set present [$inst getName] 1
}
set removed [lmap name [dict keys $start_cells] {expr {[dict exists $present $name] ? [continue] : $name}}]

set rerouted 0
set wire_added 0
set wire_total 0
foreach net [$block getNets] {
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  set before [expr {[dict exists $start_wire [$net getName]] ? [dict get $start_wire [$net getName]] : -1}]
  if {$length != $before} {
    incr rerouted
    incr wire_added [expr {$length - max($before, 0)}]
  }
  incr wire_total $length
}

set report [open $reports/4_eco.rpt w]
puts $report "router violations $violations"
puts $report "cells added $added"
puts $report "cells removed [llength $removed]"
puts $report "cells resized [llength $resized]"
puts $report "cells moved [llength $moved]"
puts $report "nets rerouted $rerouted"
puts $report [format "wire added %.1f um of %.1f um" [expr {$wire_added / double($dbu)}] [expr {$wire_total / double($dbu)}]]
puts $report "spare groups $group"
dict for {region groups} $spare_groups {
  puts $report "spare groups in the $region [llength $groups]"
}
puts $report "\nadded cells by kind"
dict for {kind count} $kinds {
  puts $report [format "%-24s %5d" $kind $count]
}
puts $report "\nremoved cells"
foreach name $removed {
  puts $report "  $name"
}
puts $report "\nnew leaf buffers (branch, distance to the nearest leaf buffer on it um, loads)"
foreach item $leaf_buffers {
  puts $report [format "  %s on %s %.1f %d" {*}$item]
}
puts $report "\nnew flip-flops on clock leaves (leaf, distance to its buffer um)"
foreach item $rehomed {
  puts $report [format "  %s on %s %.1f" {*}$item]
}
puts $report "\nnew flip-flops joined to the chains (after, distance um)"
foreach item $joined {
  puts $report [format "  %s after %s %.1f" {*}$item]
}
close $report

set report [open $reports/4_eco_removed.txt w]
puts $report [join $removed \n]
close $report

set report [open $reports/4_eco_added.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] && ![string match spare_* $name]} {
    puts $report $name
  }
}
close $report

with_output_to_variable text {check_antennas}
puts $text
puts "router violations $violations"

# CONGESTION
# A global route of the patched layout, for its congestion map only; the stage is written before it
global_route -allow_congestion -verbose -congestion_report_file $reports/4_eco_congestion.rpt
