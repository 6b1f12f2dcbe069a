set platform $::env(PLATFORM_DIR)
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_views $::env(SRAM_DIR)

# LIBRARIES
# The SRAM's views come from the kit, as in the flow.
set corner_libraries [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_views/lib/${sram}_slow_1p08V_125C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_views/lib/${sram}_fast_1p32V_m55C.lib]]
set corner [expr {$::env(PART) eq "fast" ? "fast" : "slow"}]
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/$sram.lef
foreach library [dict get $corner_libraries $corner] {
  read_liberty $library
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# The rows are cut round the macros, so the core is the box of the rows and the macros together
set core [$block getCoreArea]
lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] x0 y0 x1 y1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lassign [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]] x0 y0 x1 y1
  }
}
set core_area [expr {double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
if {$core_area <= 0 || $macro_area <= 0 || $cell_area <= 0} {
  error "no core, macro or cell area in $::env(DEF)"
}
puts [format "FIGURE cell_area_um2 %.1f" $cell_area]
puts [format "FIGURE macro_area_um2 %.1f" $macro_area]
puts [format "FIGURE core_area_um2 %.1f" $core_area]
puts [format "FIGURE utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
if {$::env(PART) eq "utilization"} {
  exit
}

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_sdc $::env(SDC)
puts [format "FIGURE period_ns %.4f" [get_property [get_clocks clk] period]]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)

  # A net that shares its name with an instance loses part of its parasitics in the SPEF reader
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial > 0} {
    error "parasitics of $::env(SPEF) are incomplete:\n$annotation"
  }
  regexp {unannotated drivers\.\n(.*?)Found} $annotation -> unannotated
  foreach driver [regexp -all -inline -line {^ \S+$} $unannotated] {
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [string trim $driver]]]] {
      if {[get_property $pin is_register_clock]} {
        error "the clock net of [get_full_name $pin] has no parasitics in $::env(SPEF)"
      }
    }
  }
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# CLOCK ARRIVALS
# Each pin's rising arrival is taken midway between early and late.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || $late > 1e6} {
    error "no clock arrives at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc clock_pins {cells} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_register_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc report_group {name pins reference} {
  if {![llength $pins]} {
    error "no $name found"
  }
  set times [lmap pin $pins {arrival $pin}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts [format "FIGURE %s_pins %d" $name [llength $pins]]
  puts [format "FIGURE %s_min_ns %.4f" $name $low]
  puts [format "FIGURE %s_mean_ns %.4f" $name $mean]
  puts [format "FIGURE %s_max_ns %.4f" $name $high]
  if {$reference ne ""} {
    puts [format "FIGURE %s_offset_ns %.4f" $name [expr {max($high - $reference, $reference - $low)}]]
  }
  return $mean
}

# Spare flip-flops have their clock pins tied, and are left out
proc tied {pin} {
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    if {[string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
      return 1
    }
  }
  return 0
}

set registers {}
set macros {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[tied $pin]} {
    continue
  }
  if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram} {
    lappend macros $pin
  } else {
    lappend registers $pin
  }
}
set mean [report_group register $registers ""]
set times [lmap pin $registers {arrival $pin}]
puts [format "FIGURE register_skew_ns %.4f" [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]

# The advance of a macro pin is the register mean less its arrival
report_group macro $macros ""
set advances [lmap pin $macros {expr {$mean - [arrival $pin]}}]
puts [format "FIGURE macro_advance_min_ns %.4f" [tcl::mathfunc::min {*}$advances]]
puts [format "FIGURE macro_advance_max_ns %.4f" [tcl::mathfunc::max {*}$advances]]

# SRAM PATHS
# Each macro's worst slack into its request pins and out of A_DOUT, both ways. A constant pin (A_BM,
# the spare data bits) has no path, and a macro without any reads as none.
proc worst_slack {pins property} {
  set slacks {}
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      lappend slacks $slack
    }
  }
  expr {[llength $slacks] ? [format %.4f [tcl::mathfunc::min {*}$slacks]] : "none"}
}

set sram_inputs {}
set sram_outputs {}
foreach pin $macros {
  set cell [get_cells -of_objects $pin]
  set inputs {}
  set outputs {}
  foreach macro_pin [get_pins -of_objects $cell] {
    set name [get_property $macro_pin lib_pin_name]
    if {[regexp {^A_(ADDR|DIN|MEN|WEN|REN|BM)(\[\d+\])?$} $name]} {
      lappend inputs $macro_pin
    } elseif {[regexp {^A_DOUT\[\d+\]$} $name]} {
      lappend outputs $macro_pin
    }
  }
  lappend sram_inputs {*}$inputs
  lappend sram_outputs {*}$outputs
  puts [format "MACRO %s %.4f %s %s %s %s" [get_full_name $cell] [expr {$mean - [arrival $pin]}] \
    [worst_slack $inputs slack_max] [worst_slack $inputs slack_min] \
    [worst_slack $outputs slack_max] [worst_slack $outputs slack_min]]
}

# Worst paths of the corner in full, for the Liberty values they take
foreach {kind delay direction pins} [list input_setup max -to $sram_inputs input_hold min -to $sram_inputs \
                                          read_setup max -from $sram_outputs read_hold min -from $sram_outputs] {
  puts "PATH $kind"
  report_checks -path_delay $delay $direction $pins -format full_clock_expanded -fields {slew cap} -digits 3
}

# PORT REGISTERS
# Registers that a port reaches, or that reach a port, with no other register between
set west_inputs [get_fanout -from [get_ports -filter "direction == input" dc_*] -endpoints_only -flat]
set west_outputs [get_fanin -to [get_ports -filter "direction == output" dc_*] -startpoints_only -flat]
set east_outputs [get_fanin -to [get_ports ph_*] -startpoints_only -flat]
set west [clock_pins [get_cells -of_objects [concat $west_inputs $west_outputs]]]
set east [clock_pins [get_cells -of_objects $east_outputs]]
report_group west_port [lsort -unique $west] $mean
report_group east_port [lsort -unique $east] $mean

# dc_ output registers alone
report_group link_output [lsort -unique [clock_pins [get_cells -of_objects $west_outputs]]] $mean

# Each dc_ port register alone, by name, for levels that time the link from the clk pin
foreach {group endpoints} [list west_input $west_inputs west_output $west_outputs] {
  foreach pin [lsort -unique [clock_pins [get_cells -of_objects $endpoints]]] {
    puts [format "REGISTER %s %s %.4f" $group [get_full_name [get_cells -of_objects $pin]] [arrival $pin]]
  }
}
