source flow/setup.tcl

# START
# Release 1.1's routed layout with its fill, rebuilt and checked against its recorded DEF
set ::clock_tree_built 1
set start [setting ECO_START build/start]
read_db $start/5_final.odb
read_sdc $::sdc
after_load
set_routing_layers -signal $::signal_layers -clock $::clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_wire [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  dict set start_wire [$net getName] [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "release 1.1 has no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "release 1.1 has no instance $name"
  }
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SPARE REGIONS
# The regions in which release 1.1 spread its spare groups, from the macro rows
proc spare_region {inst} {
  set block [ord::get_db_block]
  set rows {}
  set west inf
  set east -inf
  foreach macro [$block getInsts] {
    if {[[$macro getMaster] isBlock]} {
      set box [$macro getBBox]
      lappend rows [list [$box yMin] [$box yMax]]
      set west [expr {min($west, [$box xMin])}]
      set east [expr {max($east, [$box xMax])}]
    }
  }
  lassign [lsort -unique -integer -index 0 $rows] south1 south2 north2 north1
  lassign [centre $inst] x y
  if {$x < $west} {
    return "west column"
  } elseif {$x > $east} {
    return "east column"
  } elseif {$y < [lindex $south2 0]} {
    return "lane 1 region"
  } elseif {$y < [lindex $north2 0]} {
    return "middle band"
  }
  return "lane 0 region"
}

# PATCH
# The clearing read of CORR_SAT0 and CORR_SAT1 in spare gates and metal only. Nets and cells are named as in
# release 1.1. For counter j (12 for CORR_SAT0, 13 for CORR_SAT1):
#   read_n   = NAND(reg_read, index decode of the counter)
#   write_n  = the NAND of the write clear, moved off the counter's active-low clear
#   clear_n  = AND(write_n, read_n), which drives the active-low clear and, through its inverter, the
#              active-high one, so that a read zeroes bits 15 to 1 as a write does
#   bit 0    = MUX(read_n ? next bit 0 : event), so that an event in the read's cycle counts 1
# The event of lane 1 exists only inside the counter's incrementer, so a spare AND makes it again.
global_route -start_incremental

set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  touch $net
  return $net
}

# A cell's pin leaves its net for another
proc move_pin {inst_name pin net} {
  set inst [find_inst $inst_name]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
}

# The unused spare of a kind nearest the cells that its nets join, with its pins on those nets
set used {}
proc map_gate {kind connections purpose} {
  set x 0
  set y 0
  set count 0
  dict for {pin net} $connections {
    foreach iterm [$net getITerms] {
      lassign [centre [$iterm getInst]] ix iy
      incr x $ix
      incr y $iy
      incr count
    }
  }
  set x [expr {$x / max($count, 1)}]
  set y [expr {$y / max($count, 1)}]

  set best ""
  set best_distance inf
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^spare_\\d+_$kind\$" [$inst getName]] || [lsearch -exact $::used [$inst getName]] >= 0} {
      continue
    }
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no unused spare $kind is left for $purpose"
  }
  # Spare gates are dont_touch, which bars any connection; they keep the attribute once joined
  $best setDoNotTouch 0
  dict for {pin net} $connections {
    set iterm [$best findITerm $pin]
    if {[$iterm isInputSignal]} {
      if {![string match spare_*_low [[$iterm getNet] getName]]} {
        error "spare [$best getName] pin $pin is not tied"
      }
      touch [$iterm getNet]
      $iterm disconnect
    }
    $iterm connect $net
    touch $net
  }
  $best setDoNotTouch 1
  lappend ::used [$best getName]
  lappend ::mapped [list [$best getName] [[$best getMaster] getName] [spare_region $best] \
    [expr {$best_distance / double([[ord::get_db_block] getDbUnitsPerMicron])}] $purpose]
  return $best
}

set reg_read [find_net _016394_]
set mapped {}
foreach {counter register decode write_nand clear_n bit0 next_bit0 event} {
  12 CORR_SAT0 net84745 _105801__eco89477 eco_net84598 {u_config.counter[12][0]$_DFFE_PP0P_} _053728_
  eco_net84679
  13 CORR_SAT1 net84722 _105752_ eco_net84569 {u_config.counter[13][0]$_DFFE_PP0P_} eco_net84551 {}
} {
  set read_n [new_net metal_[string tolower $register]_read_n]
  map_gate nand [dict create A $reg_read B [find_net $decode] Y $read_n] "$register read clear, active low"

  set write_n [new_net metal_[string tolower $register]_write_n]
  move_pin $write_nand Y $write_n
  map_gate and [dict create A $write_n B $read_n X [find_net $clear_n]] "$register clear by write or read"

  if {$event eq ""} {
    set event_net [new_net metal_[string tolower $register]_event]
    map_gate and [dict create A [find_net net84918] B [find_net net84685] X $event_net] \
      "$register event, lane valid at E5 and saturated"
  } else {
    set event_net [find_net $event]
  }
  set d0 [new_net metal_[string tolower $register]_bit0]
  move_pin $bit0 D $d0
  map_gate mux [dict create S $read_n A1 [find_net $next_bit0] A0 $event_net X $d0] "$register bit 0 after a read"
}

# ROUTE
# Every net whose pins changed is routed again whole
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "metal eco: [llength $used] spare cells used, [dict size $touched] nets to route"
global_route -end_incremental

set bottom [lindex [split $signal_layers -] 0]
set top [lindex [split $signal_layers -] 1]
detailed_route -output_drc $reports/4_metal_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
set violations [detailed_route_num_drvs]

write_stage 4_metal

# FIGURES
# The change may touch metal only: no cell added, removed, resized, moved or turned
set added {}
set resized {}
set moved {}
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $start_cells $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $start_cells $name] master location orient
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized $name
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    lappend moved $name
  }
}
set removed [lmap name [dict keys $start_cells] {expr {[dict exists $present $name] ? [continue] : $name}}]

set rerouted {}
set wire_added 0
set wire_total 0
foreach net [$block getNets] {
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  set before [expr {[dict exists $start_wire [$net getName]] ? [dict get $start_wire [$net getName]] : -1}]
  if {$length != $before} {
    lappend rerouted [list [$net getName] [expr {max($before, 0) / double($dbu)}] [expr {$length / double($dbu)}]]
    incr wire_added [expr {$length - max($before, 0)}]
  }
  incr wire_total $length
}

set remaining [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_tie$} [$inst getName]]} {
    dict set remaining [spare_region $inst] {}
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName]] && ![string match *_tie [$inst getName]]} {
    set pins [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}}]
    set free [expr {[llength [lsearch -all -inline -not -glob [lmap net $pins {$net getName}] spare_*_low]] == 0}]
    if {$free} {
      dict lappend remaining [spare_region $inst] [regsub {^spare_\d+_} [$inst getName] {}]
    }
  }
}

set report [open $reports/4_metal.rpt w]
puts $report "router violations $violations"
puts $report "cells added [llength $added]"
puts $report "cells removed [llength $removed]"
puts $report "cells resized [llength $resized]"
puts $report "cells moved [llength $moved]"
puts $report "nets rerouted [llength $rerouted]"
puts $report [format "wire added %.1f um of %.1f um" [expr {$wire_added / double($dbu)}] [expr {$wire_total / double($dbu)}]]
puts $report "spare cells used [llength $used]"
puts $report "\nspare cells used (cell, master, region, distance from its logic um, function in the change)"
foreach item $mapped {
  puts $report [format "  %-16s %-16s %-14s %6.1f  %s" {*}$item]
}
puts $report "\nunused spare cells by region"
dict for {region kinds} $remaining {
  set counts [dict create]
  foreach kind $kinds {
    dict incr counts $kind
  }
  puts $report [format "  %-14s %s" $region [join [lmap {kind count} [lsort -stride 2 -index 0 $counts] {string cat $kind " " $count}] ", "]]
}
puts $report "\nnets rerouted (net, wire before um, after um)"
foreach item [lsort -index 0 $rerouted] {
  puts $report [format "  %-40s %9.1f %9.1f" {*}$item]
}
foreach {title names} [list "cells added" $added "cells removed" $removed "cells resized" $resized "cells moved" $moved] {
  if {[llength $names]} {
    puts $report "\n$title"
    foreach name $names {
      puts $report "  $name"
    }
  }
}
close $report

set report [open $reports/4_metal_used.txt w]
puts $report [join $used \n]
close $report

with_output_to_variable text {check_antennas}
puts $text
puts "router violations $violations"
if {[llength $added] || [llength $removed] || [llength $resized] || [llength $moved]} {
  error "the change is not metal only: [llength $added] cells added, [llength $removed] removed,\
    [llength $resized] resized, [llength $moved] moved"
}
