source flow/setup.tcl
source flow/scan.tcl

# NEW NETLIST WITH THE START'S SCAN
# The synthesized netlist gets scan flip-flops as at the floorplan, then every flip-flop of the start layout takes
# its cell and its place in the chains from there, so that the patch leaves the chains and sizes of the start alone.
# New flip-flops keep their own Q on the scan input until the patch joins them to a chain.
load_netlist
scan_swap
set block [ord::get_db_block]

set registers [open $results/eco_start_registers.tsv]
set links {}
set kept 0
while {[gets $registers line] >= 0} {
  lassign [split $line \t] name master kind source
  lappend links $name $kind $source
  if {$master eq "port"} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "the new netlist has no flip-flop $name"
  }
  if {[[$inst getMaster] getName] ne $master} {
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
  incr kept
}
close $registers

foreach {name kind source} $links {
  if {$kind eq "port"} {
    set net [scan_port_net $block $source]
  } else {
    set net [[[$block findInst $source] findITerm Q] getNet]
  }
  if {[string match scan_out* $name]} {
    scan_drive_output $block $name $net
  } else {
    set scd [[$block findInst $name] findITerm SCD]
    $scd disconnect
    $scd connect $net
  }
}

set added {}
foreach inst [$block getInsts] {
  set scd [$inst findITerm SCD]
  if {$scd ne "NULL" && [$scd getNet] eq [[$inst findITerm Q] getNet]} {
    lappend added [$inst getName]
  }
}
puts "new netlist: $kept flip-flops as in the start layout, [llength $added] new: $added"
write_verilog $results/eco_target.v
