source flow/setup.tcl
source flow/scan.tcl
source flow/spares.tcl

load_stage 1_floorplan.odb

# MACRO OUTPUT REGISTERS
# The read data leaves an SRAM 6.5 ns after the clock, so each register that A_DOUT drives
# stands on the first row beyond the halo, in front of its pin. The registers are held there
# through global placement and legalised with the rest afterwards.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pin_registers {}

# A macro stood on end has its pins on a side: its registers stand in the first site beyond the
# halo on that side, each in the row at its pin's height
proc place_side_registers {macro} {
  set block [ord::get_db_block]
  set box [$macro getBBox]
  set east [expr {[$macro getOrient] eq "R90"}]
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_y [lindex [$iterm getAvgXY] 2]
    set row ""
    set gap ""
    foreach candidate [$block getRows] {
      set row_box [$candidate getBBox]
      if {[$row_box yMin] > $pin_y || [$row_box yMax] <= $pin_y} {
        continue
      }
      set distance [expr {$east ? [$row_box xMin] - [$box xMax] : [$box xMin] - [$row_box xMax]}]
      if {$distance >= 0 && ($gap eq "" || $distance < $gap)} {
        lassign [list $candidate $distance] row gap
      }
    }
    if {$row eq ""} {
      error "no row beside [$macro getName] at the height of [[$iterm getMTerm] getName]"
    }
    set row_box [$row getBBox]
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {[$load isInputSignal] && [regexp {^sg13g2_sdfrbpq?_} [[$flop getMaster] getName]]} {
        set x [expr {$east ? [$row_box xMin] : [$row_box xMax] - [[$flop getMaster] getWidth]}]
        $flop setLocation $x [$row_box yMin]
        $flop setPlacementStatus FIRM
        lappend ::pin_registers $flop
      }
    }
  }
}
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne $sram} {
    continue
  }
  set box [$macro getBBox]
  if {[$macro getOrient] in {R90 R270}} {
    place_side_registers $macro
    continue
  }
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set row_ys {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] <= $middle && $middle <= [$row_box xMax]} {
      lappend row_ys [$row_box yMin]
    }
  }
  set row_ys [lsort -integer $row_ys]
  if {[$macro getOrient] eq "MX"} {
    set y [lindex [lmap row_y $row_ys {expr {$row_y >= [$box yMax] ? $row_y : [continue]}}] 0]
  } else {
    set y [lindex [lmap row_y $row_ys {expr {$row_y + $row_height <= [$box yMin] ? $row_y : [continue]}}] end]
  }
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set x [lindex [$iterm getAvgXY] 1]
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {[$load isInputSignal] && [regexp {^sg13g2_sdfrbpq?_} [[$flop getMaster] getName]]} {
        $flop setLocation [expr {$x - [[$flop getMaster] getWidth] / 2}] $y
        $flop setPlacementStatus FIRM
        lappend pin_registers $flop
      }
    }
  }
}

# RESET SYNCHRONIZER
# The synchronizer's two flip-flops stand in the lowest row at the rst_n pin, so that rst_n's paths to the
# output clear gates on the west and east edges start at the pin. Placed freely, they stood mid-die beside the
# reset tree that they drive, and rst_n's trunk to them took 1.2 ns of the dc_ outputs' window.
set reset_box [[[ord::get_db_block] findBTerm rst_n] getBBox]
set reset_x [expr {([$reset_box xMin] + [$reset_box xMax]) / 2}]
set reset_y ""
foreach row [[ord::get_db_block] getRows] {
  set row_box [$row getBBox]
  if {[$row_box xMin] <= $reset_x && $reset_x <= [$row_box xMax] && ($reset_y eq "" || [$row_box yMin] < $reset_y)} {
    set reset_y [$row_box yMin]
  }
}
set synchronizer {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_reset_sync[./]stage[12]} [$inst getName]]} {
    lappend synchronizer $inst
  }
}
if {$reset_y eq "" || [llength $synchronizer] != 2} {
  error "no row at the rst_n pin, or [llength $synchronizer] synchronizer flip-flops instead of 2"
}
foreach inst $synchronizer {
  $inst setLocation $reset_x $reset_y
  $inst setPlacementStatus FIRM
  lappend pin_registers $inst
  incr reset_x [[$inst getMaster] getWidth]
}

# TIE CELLS
# Every constant pin gets a tie cell beside it, and the repairs later let neighbours share one.
# Synthesis gives a single tiehi for the 9,132 reset pins of the flip-flops without a reset, and
# the repairs had spread it as a tree of 1,967 buffers over the whole core. Its nets were 186 of
# the 302 that crossed rows N2 and S2 in their channels, where the clock trunk then went round.
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

# FIT ENGINE FENCE
# The fit engine is fenced into the middle band for global placement. Without the fence the
# placer filled the empty west ends of the lane regions with the multipliers and put lane logic
# in the band, so that every register-file read crossed a macro row through a 50 um channel.
# Unnamed cells join the fence when every register, macro and port that they feed belongs to
# the fit engine. The write-back's lane buffers stay free, because they stand by the coef macros.
# Where the plan says so, logic fed by a lane stays free too, such as the choice of a lane's
# bank for the capture, which would otherwise take both banks' records across a macro row.
proc register_unit {name} {
  if {[regexp {^u_fit[./]u_writeback[./]fit_(req|bank|addr|coef)} $name]} {
    return writeback
  }
  if {[regexp {^u_fit[./]} $name]} {
    return fit
  }
  if {[regexp {^g_lane\\?\[(\d)\\?\]} $name -> lane]} {
    return lane$lane
  }
  return other
}

proc is_register {inst} {
  regexp {^sg13g2_sdfrbpq?_} [[$inst getMaster] getName]
}

# The units of every register, macro and port that a cell's outputs reach through logic
proc fed_units {inst} {
  set name [$inst getName]
  if {[info exists ::fed_units($name)]} {
    return $::fed_units($name)
  }
  set ::fed_units($name) {}
  set units {}
  foreach output [$inst getITerms] {
    set net [$output getNet]
    if {![$output isOutputSignal] || $net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      lappend units other
    }
    foreach input [$net getITerms] {
      set load [$input getInst]
      if {![$input isInputSignal] || $load eq $inst} {
        continue
      }
      if {[[$load getMaster] isBlock] || [is_register $load]} {
        lappend units [register_unit [$load getName]]
      } else {
        lappend units {*}[fed_units $load]
      }
    }
  }
  set ::fed_units($name) [lsort -unique $units]
}

# The units of every register, macro and port that reach a cell's inputs through logic
proc driver_units {inst} {
  set name [$inst getName]
  if {[info exists ::driver_units($name)]} {
    return $::driver_units($name)
  }
  set ::driver_units($name) {}
  set units {}
  foreach input [$inst getITerms] {
    set net [$input getNet]
    if {![$input isInputSignal] || $net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      lappend units other
    }
    foreach output [$net getITerms] {
      set driver [$output getInst]
      if {![$output isOutputSignal] || $driver eq $inst} {
        continue
      }
      if {[[$driver getMaster] isBlock] || [is_register $driver]} {
        lappend units [register_unit [$driver getName]]
      } elseif {![string match sg13g2_tie* [[$driver getMaster] getName]]} {
        lappend units {*}[driver_units $driver]
      }
    }
  }
  set ::driver_units($name) [lsort -unique $units]
}

# The band lies between the rows of macros that lie flat; a macro stood on end only takes floor
set macro_boxes [lmap macro [$block getInsts] {
  expr {[[$macro getMaster] isBlock] && [$macro getOrient] ni {R90 R270} ? [$macro getBBox] : [continue]}
}]
set row_bottoms [lsort -integer -unique [lmap box $macro_boxes {$box yMin}]]
lassign [lmap inset [lrange [concat $fit_fence_inset $fit_fence_inset] 0 1] {
  expr {round($inset * [$block getDbUnitsPerMicron])}
}] west_inset east_inset
set band_x0 [expr {[tcl::mathfunc::min {*}[lmap box $macro_boxes {$box xMin}]] + $west_inset}]
set band_x1 [expr {[tcl::mathfunc::max {*}[lmap box $macro_boxes {$box xMax}]] - $east_inset}]
set band_y0 [lindex $row_bottoms 1]
set band_y0 [tcl::mathfunc::max {*}[lmap box $macro_boxes {expr {[$box yMin] == $band_y0 ? [$box yMax] : [continue]}}]]
set band_y1 [lindex $row_bottoms 2]

set fit_area 0.0
set fit_cells {}
foreach inst [$block getInsts] {
  if {!$fit_fence || [[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  set unit [expr {[is_register $inst] ? [register_unit [$inst getName]] : [fed_units $inst]}]
  if {$unit eq "fit" && $fit_fence_free_lane_logic && ![is_register $inst]
      && [llength [lsearch -all -inline -regexp [driver_units $inst] {^lane}]]} {
    continue
  }
  if {$unit eq "fit"} {
    lappend fit_cells $inst
    set fit_area [expr {$fit_area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
  }
}
set band_area [expr {($band_x1 - $band_x0) * double($band_y1 - $band_y0)}]
set band_fill [expr {100.0 * $fit_area / $band_area}]
puts [format "fit fence: %d cells fill %.0f%% of the middle band" [llength $fit_cells] $band_fill]
if {[llength $row_bottoms] != 4 || ($fit_fence && [llength $fit_cells] < 1000) || $band_fill > 80} {
  error "the fit fence does not fit the plan: [llength $fit_cells] cells at [format %.0f $band_fill]% of a band\
    between [llength $row_bottoms] macro rows"
}

# A region closes its floor to every cell outside it, even when empty, so it is made only for a fence
if {$fit_fence} {
  set fence [odb::dbRegion_create $block fit_band]
  odb::dbBox_create $fence $band_x0 $band_y0 $band_x1 $band_y1
  set fit_group [odb::dbGroup_create $fence fit_band]
  foreach inst $fit_cells {
    $fit_group addInst $inst
  }
}

# LANE FENCES
# Where the plan asks for them, each lane's own cells (or its registers alone) are fenced into its
# region between its two rows
set lane_groups {}
if {$lane_fences ne "0"} {
  set core [$block getCoreArea]
  foreach lane {1 0} {low high} {0 1 2 3} {
    set y0 [tcl::mathfunc::max {*}[lmap box $macro_boxes {expr {[$box yMin] == [lindex $row_bottoms $low] ? [$box yMax] : [continue]}}]]
    set y1 [lindex $row_bottoms $high]
    set region [odb::dbRegion_create $block lane${lane}_region]
    odb::dbBox_create $region [$core xMin] $y0 [$core xMax] $y1
    set group [odb::dbGroup_create $region lane${lane}_region]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [$inst isFixed] || [$inst getGroup] ne "NULL"} {
        continue
      }
      if {$lane_fences eq "registers" && ![is_register $inst]} {
        continue
      }
      set unit [expr {[is_register $inst] ? [register_unit [$inst getName]] : [fed_units $inst]}]
      if {$unit eq "lane$lane"} {
        $group addInst $inst
      }
    }
    puts "lane $lane fence: [llength [$group getInsts]] cells"
    lappend lane_groups [list $group $region]
  }
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density
foreach flop $pin_registers {
  $flop setPlacementStatus PLACED
}
foreach entry $lane_groups {
  lassign $entry group region
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# The fence served global placement only. Repair buffers, the clock tree and legalisation
# may then use the whole core.
if {$fit_fence} {
  foreach inst [$fit_group getInsts] {
    $fit_group removeInst $inst
  }
  odb::dbGroup_destroy $fit_group
  odb::dbRegion_destroy $fence
}

# SCAN CHAINS
scan_stitch 8 40.0 {u_reset_sync[./]stage1} $results/scan_chains.txt

# SPARES
place_spares $reports/2_place_spares.rpt

# DESIGN REPAIR
estimate_parasitics -placement
buffer_ports

# RESET BRANCHES
# Synthesis fans rst_n out through one tree of inverter pairs to the synchronizer and to the output clear gates
# on both edges, so hold delays that the synchronizer's removal and the ph_ outputs need also slowed the dc_
# outputs. Every sink moves onto the port buffer's net, the tree goes, and each group takes a branch of its own
# from the pin: the dc_ clear gates, the ph_ clear gates, and the rest.
set reset_input ""
foreach iterm [[[[ord::get_db_block] findBTerm rst_n] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set reset_input [$iterm getInst]
  }
}
if {$reset_input eq "" || ![string match sg13g2_buf_* [[$reset_input getMaster] getName]]} {
  error "rst_n has no port buffer"
}
set reset_net [[lindex [lmap iterm [$reset_input getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
set reset_tree {}
set reset_sinks {}
set walks [list [list $reset_net 0]]
while {[llength $walks]} {
  set walks [lassign $walks walk]
  lassign $walk net inversions
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName] -> kind]} {
      lappend reset_tree $inst
      set output [lindex [lmap other [$inst getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}] 0]
      lappend walks [list [$output getNet] [expr {$inversions + ($kind eq "inv")}]]
    } elseif {$inversions % 2} {
      error "rst_n reaches [$inst getName] inverted"
    } else {
      lappend reset_sinks $iterm
    }
  }
}
foreach iterm $reset_sinks {
  $iterm disconnect
  $iterm connect $reset_net
}
foreach inst $reset_tree {
  set output [[lindex [lmap other [$inst getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}] 0] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
set branches {west {} east {} other {}}
set gates {}
foreach {pattern side} {dc_* west ph_* east} {
  foreach path [port_paths $pattern OUTPUT] {
    foreach cell [lindex $path 1] {
      if {[string match sg13g2_and2_* [[$cell getMaster] getName]]} {
        dict set gates [$cell getName] $side
      }
    }
  }
}
foreach iterm $reset_sinks {
  set name [[$iterm getInst] getName]
  set side [expr {[dict exists $gates $name] ? [dict get $gates $name] : "other"}]
  dict lappend branches $side [get_pins $name/[[$iterm getMTerm] getName]]
}
set reset_place [lrange [$reset_input getLocation] 0 1]
dict for {side pins} $branches {
  if {![llength $pins]} {
    error "rst_n reaches no $side sink"
  }
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -buffer_name reset_$side -net_name reset_${side}_net \
    -location [lmap value $reset_place {expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}}]
}
puts "reset branches: [join [lmap {side pins} $branches {format {%s %d} $side [llength $pins]}] {, }] sinks,\
  [llength $reset_tree] tree cells taken out"

# The port buffer and the west branch's first buffer take a strong drive, and the repairs keep the root as it is:
# they had taken out the branch buffers and driven all three from a port buffer of drive 2.
$reset_input swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
set reset_roots [concat [list [$reset_input getName]] [lmap side {west east other} {get_full_name [get_cells reset_${side}*]}]]
[[ord::get_db_block] findInst [get_full_name [get_cells reset_west*]]] swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
detailed_placement
set_dont_touch [get_cells $reset_roots]
set_dont_touch [get_nets [list [$reset_net getName] rst_n]]

# The dc_ output flip-flops drive their port buffers with no repair cell between them. The clock tree stage
# gives any other load a buffer of its own and times these paths from the clk pin. An inverter pair that
# setup repair had put there cost dc_ready 0.1 ns of its 2.8 ns window.
set link_output_nets [lmap path [port_paths dc_* OUTPUT] {[[[lindex $path 1 0] findITerm Q] getNet] getName}]
if {$link_rebuffers_removed} {
  set rebuffers {}
  foreach net [lsort -unique $link_output_nets] {
    foreach iterm [[[ord::get_db_block] findNet $net] getITerms] {
      if {[$iterm isInputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
        lappend rebuffers [[$iterm getInst] getName]
      }
    }
  }
  if {[llength $rebuffers]} {
    remove_buffers [get_cells $rebuffers]
  }
  puts "link output rebuffers removed: [llength $rebuffers]"
  set link_output_nets [lmap path [port_paths dc_* OUTPUT] {[[[lindex $path 1 0] findITerm Q] getNet] getName}]
}
set_dont_touch [get_nets [lsort -unique $link_output_nets]]

# OUTPUT CLEAR GATES
# The repairs may rebuild an output's clear gate into other cells (a nand2 and an inverter), after which no port
# register is found through it, so the gates keep their cells.
set clear_gates {}
foreach path [concat [port_paths dc_* OUTPUT] [port_paths ph_* OUTPUT]] {
  foreach cell [lindex $path 1] {
    if {[string match sg13g2_and2_* [[$cell getMaster] getName]]} {
      lappend clear_gates [$cell getName]
    }
  }
}
set outputs [llength [get_ports -filter "direction == output" {dc_* ph_*}]]
if {[llength [lsort -unique $clear_gates]] != $outputs} {
  error "[llength [lsort -unique $clear_gates]] output clear gates found for $outputs dc_ and ph_ outputs"
}
set_dont_touch [get_cells [lsort -unique $clear_gates]]

repair_design
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

remove_unloaded_buffers
write_stage 2_place

# REPORTS
estimate_parasitics -placement
set report [open $reports/2_place.rpt w]
foreach command {
  {report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 3}
  {report_checks -path_delay max -corner slow -group_path_count 20 -format end -digits 3}
  {report_tns -digits 3}
  {report_wns -digits 3}
  {report_worst_slack -max -digits 3}
  {report_design_area}
} {
  with_output_to_variable text $command
  puts $report "== $command\n$text"
  puts $text
}
close $report

# CONGESTION
# A trial global route with the routing stage's layer adjustments shows how crowded the channel
# mouths are. Its routes are not kept.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3-Metal5 0.1
global_route -allow_congestion -congestion_report_file $reports/2_place_congestion.rpt
