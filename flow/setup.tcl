# PATHS
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design albacore_iqc
set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2]
set netlist [setting NETLIST build/synth/$design.v]
set sdc [setting SDC_FILE constraints/${design}_func.sdc]
set results [setting RESULTS_DIR build/pnr]
set reports $results/reports
file mkdir $results $reports

set_thread_count [setting THREADS 8]

# LIBRARIES
# Sign-off reads the platform's copies of the kit's cell views, and the layout is made from the
# same files. The SRAM's views come from the kit itself, because the platform's Liberty limits
# A_DOUT to 6.4e-14 pF, which no load meets. The kit gives 0.064 pF.
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_views [setting SRAM_DIR $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/$sram.lef

# A timing view is written with one corner loaded (CORNERS=slow or CORNERS=fast), because with both the fast
# view takes the slow clock-to-output.
set corners [setting CORNERS {slow fast}]
set corner_libraries [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_views/lib/${sram}_slow_1p08V_125C.lib] \
  typ [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_views/lib/${sram}_typ_1p20V_25C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_views/lib/${sram}_fast_1p32V_m55C.lib]]
define_corners {*}$corners
foreach corner $corners {
  foreach library [dict get $corner_libraries $corner] {
    read_liberty -corner $corner $library
  }
}

# EXTRACTION
# The kit's rules are nominal. Capacitance is taken 12% up at the slow corner and 12% down at the fast one, the
# spread of the kit's other rule sets, as sign-off takes it.
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set corner_capacitance {slow 1.12 fast 0.88}

# The platform's setRC.tcl gives the database 2 ohm a cut for its estimates, and extraction
# reads the database. Extraction gets the technology LEF's 20 ohm a cut back, as sign-off has
# them, because the long jogging routes of the middle band read 0.65 ns too fast without.
proc restore_cut_resistance {} {
  set tech [ord::get_db_tech]
  set lef [open $::platform/lef/sg13g2_tech.lef]
  set layer ""
  set restored 0
  while {[gets $lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set layer $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      set found [$tech findLayer $layer]
      if {$found ne "NULL" && [$found getType] eq "CUT"} {
        $found setResistance $ohms
        incr restored
      }
    }
  }
  close $lef
  if {!$restored} {
    error "the technology LEF gives no cut layer a resistance"
  }
}

# A copy of the rules with every capacitance scaled, for repairs that extract the routed layout
# themselves. Resistance tables (RESOVER) stay as they are.
proc scale_rules {source target factor} {
  set input [open $source]
  set output [open $target w]
  set resistance 0
  set scaled 0
  while {[gets $input line] >= 0} {
    if {[regexp {^Metal \d+ (\S+)} $line -> table]} {
      set resistance [expr {$table eq "RESOVER"}]
    }
    if {!$resistance && [regexp {^\s*([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s*$} $line -> distance coupling ground ohms]} {
      set line [format "%s %g %g %s" $distance [expr {$coupling * $factor}] [expr {$ground * $factor}] $ohms]
      incr scaled
    }
    puts $output $line
  }
  close $input
  close $output
  if {!$scaled} {
    error "$source has no capacitance table to scale"
  }
}

proc scale_spef {source target factor} {
  set input [open $source]
  set output [open $target w]
  while {[gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      puts $output "*C_UNIT [expr {$value * $factor}] $unit"
      break
    }
    puts $output $line
  }
  if {[eof $input]} {
    error "$source has no *C_UNIT line"
  }
  fcopy $input $output
  close $input
  close $output
}

# ROUTING LAYERS
# Signals stay on Metal1 to Metal5. The router uses Metal1, which carries the cells' pins and
# rails, only to reach pins. Clock wires keep to Metal4 and Metal5, which have a quarter to two
# fifths of the resistance of Metal2 and Metal3, so that the far branches of the trees arrive sooner.
set signal_layers Metal2-Metal5
set clock_layers Metal4-Metal5

# PLAN
# Settings of the shared stages that follow the floorplan. A derivative block sets its own in
# BLOCK_FLOW/setup.tcl, which is read at the end of this file.
# A target density of 0.55 spreads the register file over the whole band. At 0.65 the placer
# packed it into the band's middle and left the ends of the band empty.
set place_density 0.55

# The fit engine is fenced into the band for global placement (0: no fence)
set fit_fence 1

# The fit engine's fence spans the band between the macro rows, less this inset at each end (one
# figure, or one for the west end and one for the east end)
set fit_fence_inset 0.0

# Logic that a lane drives stays out of the fit engine's fence (0: fenced by its loads)
set fit_fence_free_lane_logic 0

# The lanes' own cells are fenced into their regions for global placement (0: free, 1: all, registers: only
# their registers)
set lane_fences 0

# Spare groups per region, on a grid of columns x rows
set spare_grid {
  "lane 1 region" {8 1}
  "middle band" {6 3}
  "lane 0 region" {8 1}
  "west column" {1 8}
  "east column" {1 8}
}

# Buffers that timing-driven placement put on the dc_ output flip-flops' nets go before those nets are held
set link_rebuffers_removed 1

# The dc_ output registers aim this far ahead of the register mean at the clock tree stage, but no later than
# link_aim_latest at the slow corner (flow/cts.tcl)
set link_aim_ahead 0.22
set link_aim_latest 1.53

# The finish gives the dc_ output clock tap this drive on the routed layout (none: no change), or of several
# drives the one that puts the dc_ output registers nearest link_finish_ahead ahead of the register mean
set link_tap_finish_master sg13g2_buf_8
set link_finish_ahead 0.29

# The finish hangs rst_n's west branch on the rst_n port's own net (1), or leaves it on the port buffer's net (0)
set reset_west_from_port 1

# Repairs give slack above their margins to power and area (1), or keep it (0)
set spend_slack 1

# Estimates of wires foretell the slow corner's extraction from the kit's rules (1), or take the platform's
# wire values (0)
set estimates_from_rules 0

# Setup margin of the repair on global routes, ahead of detailed routing
set route_setup_margin 0.4

# CONSTRAINTS
# The flow reads the functional constraints with scan_en and test_mode free, so that repairs
# see the shift paths and give scan_en a buffer tree. Sign-off holds both by case analysis.
set ::env(SCAN_FREE) 1

# HOOKS
# PNR_HOOKS may name a Tcl file with steps of the router's own beyond OpenROAD's commands. Each
# step is a proc hook_NAME, which a stage calls by name at a fixed point. Without the file, or
# where it has no such proc, the call does nothing and the stage keeps to OpenROAD.
proc hook {name args} {
  if {[info procs ::hook_$name] eq ""} {
    return ""
  }
  puts "hook: $name"
  uplevel #0 [list ::hook_$name {*}$args]
}

if {[setting PNR_HOOKS ""] ne ""} {
  source [setting PNR_HOOKS ""]
}

# STAGE ENTRY
proc load_netlist {} {
  read_verilog $::netlist
  link_design $::design
  read_sdc $::sdc
  after_load
}

# Routing layers need tracks, so a stage that makes them sets the layers itself.
proc load_stage {odb} {
  read_db $::results/$odb
  read_sdc $::sdc
  after_load
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc after_load {} {
  source $::platform/setRC.tcl

  # Sizing and buffering settings of the layout tool, such as giving slack above the repair margins to power
  hook repair_settings

  # Clock gates come only through their wrapper, and lgcp has no test enable
  set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

  # The repairs hold every transition to 0.6 ns. Timing repair stops once a path meets, and it had left
  # the register file's read multiplexers with their weakest gates driving long wires, up to 1.3 ns
  # of slew at the slow corner, which also cost up to 0.57 ns of setup time at the operand registers.
  set_max_transition 0.6 [current_design]
}

# Repairs can leave a buffer whose loads have all moved to other drivers. It serves nothing, and sign-off's
# extraction has no wire for it, so it goes before the stage is written.
proc remove_unloaded_buffers {} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      set net [$output getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        continue
      }
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $inst
      incr removed
      set found 1
    }
  }
  puts "unloaded buffers removed: $removed"
}

proc write_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}

# CLOCK REPORTS
# Arrival of a clock pin's rising edge at one corner, midway between early and late as sign-off takes it
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# Worst slack at the ends given (pins or ports), at one corner; side is max for setup and min for hold
proc worst_slack_of {ends side corner} {
  with_output_to_variable text {
    report_checks -path_delay $side -corner $corner -to $ends -group_path_count 1 -endpoint_path_count 1 \
      -format end -digits 6
  }
  if {![regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
    error "no timed path ends at the [llength $ends] pins given at the $corner corner"
  }
  return $slack
}

# Each port of a direction (INPUT or OUTPUT) that matches pattern, with its flip-flop and the buffers between
# them: a list of {port {flip-flop buffer ...}}
proc port_paths {pattern direction} {
  set paths {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getIoType] ne $direction || [$bterm getNet] eq "NULL"} {
      continue
    }
    # An output leaves its flip-flop through the gate by which rst_n clears it, whose other input leads back to
    # the rst_n port without a flip-flop
    if {[$bterm getIoType] eq "INPUT"} {
      lassign {isInputSignal isOutputSignal {^sg13g2_(buf|inv|dlygate4sd\d)_\d+$}} toward onward through
    } else {
      lassign {isOutputSignal isInputSignal {^sg13g2_(buf|inv|dlygate4sd\d|and2)_\d+$}} toward onward through
    }
    set walks [list [list [$bterm getNet] {}]]
    while {[llength $walks]} {
      set walks [lassign $walks walk]
      lassign $walk net cells
      foreach iterm [$net getITerms] {
        if {![$iterm $toward]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
          lappend paths [list $bterm [list $inst {*}[lreverse $cells]]]
        } elseif {[regexp $through [[$inst getMaster] getName]]} {
          foreach other [$inst getITerms] {
            if {[$other $onward] && [$other getNet] ne "NULL"} {
              lappend walks [list [$other getNet] [concat $cells [list $inst]]]
            }
          }
        }
      }
    }
  }
  return $paths
}

proc port_registers {pattern direction} {
  lsort -unique [lmap path [port_paths $pattern $direction] {lindex $path 1 0}]
}

proc clock_pins {insts} {
  lmap inst $insts {get_pins [$inst getName]/CLK}
}

# Clock pins of the flip-flops and of the SRAMs. Spare flip-flops have their clock pins tied, so they are left out.
proc register_clock_pins {} {
  set pins {registers {} srams {}}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    dict lappend pins [expr {[[$inst getMaster] isBlock] ? "srams" : "registers"}] $pin
  }
  return $pins
}

proc mean_arrival {pins corner} {
  set times [lmap pin $pins {clock_arrival $pin $corner}]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Insertion delay of the registers, the SRAM clock pins and the port registers at every corner
proc report_clock_tree {channel} {
  set pins [register_clock_pins]
  set groups [list \
    registers [dict get $pins registers] \
    "SRAM clock pins" [dict get $pins srams] \
    "link input registers" [clock_pins [port_registers dc_* INPUT]] \
    "link output registers" [clock_pins [port_registers dc_* OUTPUT]] \
    "phase output registers" [clock_pins [port_registers ph_* OUTPUT]]]

  foreach corner $::corners {
    puts $channel "Clock arrival at the $corner corner (ns, midway between early and late)"
    puts $channel [format "%-22s %6s %8s %8s %8s %10s" group pins min mean max "max-mean"]
    set mean {}
    dict for {group pins} $groups {
      if {![llength $pins]} {
        error "no $group found for the clock report"
      }
      set times [lmap pin $pins {clock_arrival $pin $corner}]
      set group_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      if {$mean eq ""} {
        set mean $group_mean
      }
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set spread [expr {max(abs($low - $mean), abs($high - $mean))}]
      puts $channel [format "%-22s %6d %8.3f %8.3f %8.3f %10.3f" $group [llength $times] $low $group_mean $high $spread]
      if {$group eq "SRAM clock pins"} {
        set advance($corner) [expr {$mean - $group_mean}]
      }
    }
    puts $channel [format "SRAM clock pins ahead of the register mean by %.3f ns\n" $advance($corner)]
    with_output_to_variable text {report_clock_skew -corner $corner -digits 3}
    puts $channel $text
  }
}

# Worst slack and total negative slack by corner
proc report_slacks {channel} {
  puts $channel [format "%-6s %-6s %10s %10s" corner check worst total]
  foreach corner $::corners {
    foreach {side check} {max setup min hold} {
      puts $channel [format "%-6s %-6s %10.3f %10.3f" $corner $check \
        [worst_slack -$side -corner $corner] [total_negative_slack -$side -corner $corner]]
    }
  }
}

# The converter's clock is not balanced to this tree, so the dc_ outputs are also timed from the clk port, with
# the clock ideal there and the whole insertion delay of their flip-flops. The constraints are read again without
# the tree for this, so the report comes last in a stage.
proc report_link_outputs {channel} {
  set ::clock_tree_built 0
  read_sdc $::sdc
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  set outputs [get_ports -filter "direction == output" dc_*]
  foreach format {full_clock_expanded end} count {1 100} {
    with_output_to_variable text {
      report_checks -path_delay max -corner slow -to $outputs -group_path_count $count -endpoint_path_count 1 \
        -format $format -digits 3
    }
    puts $channel $text
  }
}

# BLOCK
set block_flow [setting BLOCK_FLOW flow]
if {$block_flow ne "flow"} {
  source $block_flow/setup.tcl
}
