# TYPICAL CORNER
# The layout stages load the slow and fast corners. The typical views join their list as setup.tcl sets it,
# because setup.tcl belongs to every layout stage's stamp and an edit there would rebuild the layout.
trace add variable ::corner_libraries write {apply {{args} {
  dict set ::corner_libraries typ [list $::platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $::sram_views/lib/${::sram}_typ_1p20V_25C.lib]
}}}
source flow/setup.tcl

set views [setting VIEWS_DIR build/views]
set part [setting VIEW_PART ""]
file mkdir $views $views/reports

# Constraints as sign-off reads them, with scan_en and test_mode held by case analysis. The layout is read
# without the stages' own design limits, which the views must not carry.
unset ::env(SCAN_FREE)
set ::clock_tree_built 1
dict set corner_capacitance typ 1.0
set layout $results/5_final.odb

# Copy of an extraction with the corner's capacitance factor in *C_UNIT and the notes after *DESIGN_FLOW
proc write_corner_spef {source target factor notes} {
  set input [open $source]
  set output [open $target w]
  while {[gets $input line] >= 0} {
    if {[regexp {^\*DESIGN_FLOW\s} $line]} {
      puts $output $line
      foreach note $notes {
        puts $output "// $note"
      }
      continue
    }
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      if {$factor != 1.0} {
        set line "*C_UNIT [expr {$value * $factor}] $unit"
      }
      puts $output $line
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

# Slack, arrival and start time of the worst path of a port at the session's corner
proc port_end {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {![llength $ends]} {
    error "no $side path $args"
  }
  set end [lindex $ends 0]
  set points [get_property $end points]
  set start [get_property [lindex $points 0] arrival]
  return [list [get_property $end slack] [get_property [lindex $points end] arrival] $start]
}

# Times after the clk pin's edge, in ns. An input gets the latest arrival that meets setup and the earliest that
# meets hold, an output the latest and earliest time at which its register changes it. Where rst_n is timed from
# the pin, each output also gets the latest and earliest delay from rst_n (row PORT@rst_n).
proc report_port_timing {channel} {
  puts $channel "port\tdirection\tlate_ns\tearly_ns"
  foreach port [get_ports -filter "direction == input" dc_*] {
    lassign [port_end max -from $port] late_slack late_arrival late_start
    lassign [port_end min -from $port] early_slack early_arrival early_start
    puts $channel [format "%s\tinput\t%.4f\t%.4f" [get_full_name $port] \
      [expr {$late_start + $late_slack}] [expr {$early_start - $early_slack}]]
  }
  set registers [all_registers -clock_pins]
  set reset_timed [expr {[info exists ::env(RESET_REFERENCE)] && $::env(RESET_REFERENCE) eq "pin"}]
  foreach port [get_ports -filter "direction == output" {dc_* ph_*}] {
    lassign [port_end max -from $registers -to $port] late_slack late_arrival late_start
    lassign [port_end min -from $registers -to $port] early_slack early_arrival early_start
    puts $channel [format "%s\toutput\t%.4f\t%.4f" [get_full_name $port] $late_arrival $early_arrival]
    if {$reset_timed} {
      lassign [port_end max -from [get_ports rst_n] -to $port] late_slack late_arrival late_start
      lassign [port_end min -from [get_ports rst_n] -to $port] early_slack early_arrival early_start
      puts $channel [format "%s@rst_n\treset\t%.4f\t%.4f" [get_full_name $port] \
        [expr {$late_arrival - $late_start}] [expr {$early_arrival - $early_start}]]
    }
  }
}

switch $part {
  parasitics {
    # PARASITICS
    # One corner a session, extracted as sign-off extracts it: the final DEF, the technology LEF's cut resistances
    # and the kit's nominal rules, with the corner's capacitance factor in *C_UNIT (sign-off's max and min RC).
    # The kit's min, nom and max rule sets gave 2.7 to 3.4 times the capacitance of the nominal rules on route-3,
    # and sign-off does not use them either.
    set corner [lindex $corners 0]
    set factor [dict get $corner_capacitance $corner]
    set rc [dict get {slow max typ nominal fast min} $corner]
    set spef $views/${design}_$corner.spef
    read_def $results/final.def
    restore_cut_resistance
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $spef.raw

    write_corner_spef $spef.raw $spef $factor [list \
      "Rules $extraction_rules, model 0, with the technology LEF's cut resistances" \
      "Corner $corner, capacitance factor $factor in *C_UNIT, as sign-off takes the rules for $rc RC"]
    file delete $spef.raw
  }

  timing {
    # TIMING MODEL
    # One corner a session, because with several loaded the fast model takes the slow clock-to-output. The input
    # drivers stay out of the arcs, since the chip's timing adds its own.
    set corner [lindex $corners 0]
    set ::env(NO_DRIVING_CELLS) 1
    read_db $layout
    read_spef -corner $corner $views/${design}_$corner.spef

    # The port budgets count from the mean clock arrival, so the wires come first
    read_sdc $sdc
    write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

    set report [open $views/reports/ports_$corner.tsv w]
    report_port_timing $report
    close $report

    set report [open $views/reports/timing_$corner.rpt w]
    report_clock_tree $report
    report_slacks $report
    close $report
  }

  constraints {
    # CONSTRAINTS
    # The constraints as sign-off reads them, drivers included. The port budgets hang on the register nearest the
    # mean clock arrival at every corner, so all three are loaded with their wires.
    set mode [setting VIEW_MODE func]
    set sdc constraints/${design}_$mode.sdc
    read_db $layout
    foreach corner $corners {
      read_spef -corner $corner $views/${design}_$corner.spef
    }
    read_sdc $sdc
    write_sdc -digits 4 $views/${design}_$mode.written.sdc

    # The writer ties the input drivers to the slow library, which would stop a session of another corner
    set input [open $views/${design}_$mode.written.sdc]
    set output [open $views/${design}_$mode.sdc w]
    while {[gets $input line] >= 0} {
      if {[string match "set_driving_cell *" $line]} {
        regsub { -library \S+} $line "" line
      }
      puts $output $line
    }
    close $input
    close $output
    file delete $views/${design}_$mode.written.sdc
  }

  abstract {
    # ABSTRACT
    # Metal1 to Metal5 are closed over the whole block. TopMetal1 is closed only at the straps and TopMetal2 only by
    # the supply pins, so that the chip's grid can run in the gaps between them. The block may be mirrored, never
    # turned, since a quarter turn would turn every gate and cross the supply pins with the chip's TopMetal2.
    read_db $layout
    write_abstract_lef -bloat_occupied_layers $views/$design.closed.lef

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set straps {}
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
            lappend straps [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($edge) / $dbu}}]
          }
        }
      }
    }
    if {![llength $straps]} {
      error "no TopMetal1 strap in the layout"
    }

    set input [open $views/$design.closed.lef]
    set output [open $views/$design.lef w]
    set section ""
    set layer ""
    while {[gets $input line] >= 0} {
      if {[regexp {^\s*SIZE\s} $line]} {
        puts $output $line
        puts $output "  SYMMETRY X Y ;"
        continue
      }
      if {[regexp {^\s*SYMMETRY\s} $line]} {
        continue
      }
      if {[regexp {^\s*OBS\s*$} $line]} {
        set section obs
      } elseif {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
        puts $output "    LAYER TopMetal1 ;"
        foreach strap $straps {
          puts $output [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$strap]
        }
        set section ""
        set layer ""
      }
      if {$section eq "obs" && $layer in {TopMetal1 TopMetal2}} {
        continue
      }
      puts $output $line
    }
    close $input
    close $output
    file delete $views/$design.closed.lef

    # NETLIST
    write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $views/$design.v
  }

  default {
    error "VIEW_PART is '$part', not parasitics, timing, constraints or abstract"
  }
}
