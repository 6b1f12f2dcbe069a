source flow/setup.tcl

# START LAYOUT
# The released layout's flip-flops, with their cells and the scan source of each, so that the new netlist can be
# given the same scan cells and chains before it is compared with the layout.
set start [setting ECO_START build/start]
read_db $start/5_final.odb
set block [ord::get_db_block]

proc scan_source {net} {
  set inverted 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set inputs [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? [$bterm getName] : [continue]}}]
    if {$driver eq "" && [llength $inputs] == 1} {
      set source [list port [lindex $inputs 0]]
      break
    }
    if {$driver eq ""} {
      error "scan net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential]} {
      set source [list register [$inst getName]]
      break
    }
    if {![regexp {^sg13g2_(buf_\d+|inv_\d+|dlygate4sd\d_1)$} $master]} {
      error "scan net [$net getName] is driven by $master [$inst getName]"
    }
    set inverted [expr {$inverted ^ [string match sg13g2_inv_* $master]}]
    set net [[$inst findITerm A] getNet]
  }
  if {$inverted} {
    error "scan net [$net getName] is inverted on its way from [lindex $source 1]"
  }
  return $source
}

set registers [open $results/eco_start_registers.tsv w]
set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_s?dfrbpq?_\d+$} $master]} {
    continue
  }
  set scd [$inst findITerm SCD]
  if {$scd eq "NULL"} {
    error "[$inst getName] is not a scan flip-flop"
  }
  puts $registers [join [list [$inst getName] [[$inst getMaster] getName] {*}[scan_source [$scd getNet]]] \t]
  incr count
}
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    puts $registers [join [list [$bterm getName] port {*}[scan_source [$bterm getNet]]] \t]
  }
}
close $registers
puts "start layout: $count scan flip-flops"

# CONGESTION
# The start's global route, made as the ECO stage makes that of the patched layout, so that the two maps compare
set_routing_layers -signal $::signal_layers -clock $::clock_layers
global_route -allow_congestion -verbose -congestion_report_file $reports/eco_start_congestion.rpt
