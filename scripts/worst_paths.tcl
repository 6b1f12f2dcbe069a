set platform $::env(PLATFORM_DIR)
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_views $::env(SRAM_DIR)
set corner $::env(CORNER)

# LIBRARIES AND LAYOUT
# The kit characterizes the SRAM's fast view at -55 C, beside the cells' -40 C.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/$sram.lef
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty $sram_views/lib/${sram}_[string map {m40C m55C} $corner].lib
read_def $::env(DEF)

# CONSTRAINTS AND PARASITICS
# The SDC takes its port budgets from the mean register clock arrival, so the parasitics go in before it. They are
# read again after it, as in the sign-off session, so that no net keeps a model reduced before the SDC's port loads.
# An unrouted stage (SPEF empty) gets the placement estimate of the platform's wire RC instead.
proc read_parasitics {} {
  if {$::env(SPEF) eq ""} {
    source $::platform/setRC.tcl
    estimate_parasitics -placement
  } else {
    read_spef $::env(SPEF)
  }
}

read_parasitics
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_parasitics

# Spare cells' outputs have no net until a fix uses them, so they are the only drivers allowed to go without
# parasitics
if {$::env(SPEF) ne ""} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "cannot read the parasitic annotation of $::env(SPEF)"
  }
  set listed [regexp -all -inline {\n (\S+)/(\S+)(?=\n)} $annotation]
  if {[llength $listed] / 3 < $unannotated} {
    error "cannot read the list of unannotated drivers of $::env(SPEF)"
  }
  foreach {line cell pin} $listed {
    if {[string match spare_* $cell]} {
      incr unannotated -1
    }
  }
  if {$unannotated > 0 || $partial > 0} {
    error "$unannotated drivers have no parasitics and $partial have part of them in $::env(SPEF)"
  }
} else {
  set unannotated 0
  set partial 0
}
puts "ANNOTATION $unannotated $partial"

# BUFFERS AND INVERTERS
foreach cell [get_lib_cells *] {
  if {[$cell is_buffer]} {
    puts "BUFFER [get_name $cell]"
  } elseif {[$cell is_inverter]} {
    puts "INVERTER [get_name $cell]"
  }
}

# CLASSES
# A rule is {name start end}, with regular expressions on the start and end pin names. The first rule that matches
# both wins, and a path that none matches is named by the modules at its two ends.
set rules $::env(CLASSES)

proc module_of {name} {
  if {![regexp {^(.*)/[^/]+$} $name -> instance]} {
    return port
  }
  if {![regexp {^(.*)\.[^.]+$} $instance -> module]} {
    return albacore_iqc
  }
  regsub -all {\[\d+\]} $module {[*]} module
  return $module
}

proc class_of {start end} {
  foreach rule $::rules {
    lassign $rule name start_pattern end_pattern
    if {[regexp -- $start_pattern $start] && [regexp -- $end_pattern $end]} {
      return $name
    }
  }
  return "other: [module_of $start] to [module_of $end]"
}

proc plain_name {object} {
  string map {\\ {}} [get_full_name $object]
}

# ENDPOINTS
set side $::env(SIDE)
set ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
if {![llength $ends]} {
  error "no $side paths found"
}
set table [open $::env(ENDPOINTS) w]
puts $table "class\tslack_ns\tcheck\tstart\tend"
foreach end $ends {
  set start_pin [get_property $end startpoint]
  set start [plain_name $start_pin]
  set finish [plain_name [$end pin]]
  set class [class_of $start $finish]
  set slack [expr {[$end slack] * 1e9}]
  puts $table [format "%s\t%.4f\t%s\t%s\t%s" $class $slack [$end check_role] $start $finish]
  if {![info exists worst($class)] || $slack < [lindex $worst($class) 0]} {
    set worst($class) [list $slack $start_pin [$end pin] $end]
  }
}
close $table
puts "ENDPOINTS [llength $ends]"

# WORST PATH OF EACH CLASS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc place_of {pin} {
  if {[$pin is_top_level_port]} {
    set box [[$::block findBTerm [get_full_name $pin]] getBBox]
    set master port
  } else {
    set instance [sta::sta_to_db_inst [$pin instance]]
    set box [$instance getBBox]
    set master [[$instance getMaster] getName]
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
  list $master $x $y
}

# The length a path runs (the Manhattan steps between the centres of the cells it passes) and the box it spans
proc path_run {end} {
  set run 0.0
  set xs {}
  set ys {}
  foreach point [get_property $end points] {
    lassign [place_of [$point pin]] master x y
    if {[llength $xs]} {
      set run [expr {$run + abs($x - [lindex $xs end]) + abs($y - [lindex $ys end])}]
    }
    lappend xs $x
    lappend ys $y
  }
  format "%.1f %.1f %.1f %.1f %.1f" $run [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]
}

# A register path is asked for from its instance, whose clock pin starts it.
proc from_object {pin} {
  if {[$pin is_top_level_port]} {
    return [get_ports [get_full_name $pin]]
  }
  if {[get_property $pin direction] eq "output"} {
    return [get_cells [get_full_name [$pin instance]]]
  }
  return $pin
}

proc to_object {pin} {
  if {[$pin is_top_level_port]} {
    return [get_ports [get_full_name $pin]]
  }
  return $pin
}

# Each search frees the path ends of the one before, and reading one afterwards crashes the timer, so the runs are
# taken ahead of the reports
foreach class [array names worst] {
  set run($class) [path_run [lindex $worst($class) 3]]
}

foreach class [lsort [array names worst]] {
  lassign $worst($class) slack start_pin end_pin
  puts [format "CLASS %.4f %s" $slack $class]
  puts [format "START %s %s %.1f %.1f" [plain_name $start_pin] {*}[place_of $start_pin]]
  puts [format "END %s %s %.1f %.1f" [plain_name $end_pin] {*}[place_of $end_pin]]
  puts "RUN $run($class)"
  report_checks -path_delay $side -from [from_object $start_pin] -to [to_object $end_pin] -format full_clock_expanded \
    -fields {input_pins} -digits 4 -no_line_splits
  puts "CLASS END"
}

# REGISTER PLACEMENT
# Registers go to the module that holds them, above any generate block inside it (the register file's entries)
proc register_module {name} {
  if {![regexp {^(.*)\.[^.]+$} [lindex [split $name /] 0] -> module]} {
    return ""
  }
  regsub {\.g_.*$} $module {} module
  return $module
}

set modules {}
foreach class [array names worst] {
  foreach pin [lrange $worst($class) 1 2] {
    set module [register_module [plain_name $pin]]
    if {$module ne ""} {
      dict set modules $module {}
    }
  }
}
foreach register [all_registers -cells] {
  set instance [sta::sta_to_db_inst $register]
  set module [register_module [plain_name $register]]
  if {$module ne "" && [dict exists $modules $module] && ![[$instance getMaster] isBlock]} {
    set box [$instance getBBox]
    dict lappend modules $module [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}

proc spread {values} {
  set values [lsort -real $values]
  set count [llength $values]
  list [lindex $values [expr {$count / 10}]] [lindex $values [expr {$count * 9 / 10}]]
}

dict for {module places} $modules {
  set xs [lmap place $places {lindex $place 0}]
  set ys [lmap place $places {lindex $place 1}]
  set count [llength $places]
  if {!$count} {
    continue
  }
  puts [format "MODULE %s %d %.0f %.0f %.0f %.0f %.0f %.0f" $module $count \
    [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}] {*}[spread $xs] {*}[spread $ys]]
}
