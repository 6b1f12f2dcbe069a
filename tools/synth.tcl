set units [expr {"units" in $argv}]   ;# a build with the units kept apart, for the count by unit
set out [expr {[info exists env(SYNTH_DIR)] && $env(SYNTH_DIR) ne "" ? $env(SYNTH_DIR) : "build/synth"}]
file mkdir $out

# LIBRARIES
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# Scan flip-flops are swapped in after the floorplan, and clock gates come only through iqc_clock_gate
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_dont_use {sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_dlygate4sd* sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*}

# SOURCES
set includes {}
if {![file exists design.json]} {
  set files [lsort [glob rtl/*.sv]]
} else {
  set channel [open design.json]
  set text [read $channel]
  close $channel
  # Nested objects go first, because the bench has file lists of its own
  while {[regsub -all {(\{[^{}]*)\{[^{}]*\}} $text {\1} text]} {}
  if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> list]} {
    error "design.json has no top-level files list"
  }
  set files [regexp -all -inline {[^",\s]+} $list]
  if {[regexp {"inc"\s*:\s*\[([^\]]*)\]} $text -> list]} {
    set includes [regexp -all -inline {[^",\s]+} $list]
  }
}

set options {}
foreach folder $includes {
  lappend options -include $folder
}
if {[info exists env(RF_ENTRIES)] && $env(RF_ENTRIES) ne ""} {
  lappend options -parameter RF_ENTRIES=$env(RF_ENTRIES)
}
read_rtl -top albacore_iqc {*}$options $files

# SETTINGS
set_thread_count [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}]
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$units} {
  set_keep_hierarchy -all -min_size 20
}

# CONSTRAINTS
# Synthesis always times the functional mode with its case analysis and input drivers
unset -nocomplain env(SCAN_FREE) env(NO_DRIVING_CELLS)
read_sdc -read_dir /opt/signoff constraints/albacore_iqc_func.sdc
# Cells are derated by 10% here, twice the layout's figure, to leave room for placement and the clock tree
set_timing_derate -late 1.10 -cell_delay

# A gate whose enable is tied on is kept only under dont_touch
set_dont_touch [get_cells -hierarchical -filter {ref_name == sg13g2_slgcp_1} *]

# BUILD AND REPORTS
if {!$units} {
  synthesize -stages $out/stages -removed $out/removed.txt
  write_netlist $out/albacore_iqc.v
  write_reference $out/albacore_iqc.ref.v
  report_results > $out/results.txt
  report_estimate > $out/estimate.txt
  report_cell_usage > $out/cells.txt
  exit 0
}

# CELLS BY UNIT
synthesize
set counts [dict create]
foreach cell [get_cells -hierarchical *] {
  set path [split [get_full_name $cell] /]
  if {[llength $path] == 1} {
    set unit albacore_iqc
  } elseif {[lindex $path 0] eq "u_fit" && [llength $path] > 2} {
    set unit [join [lrange $path 0 1] /]
  } else {
    set unit [lindex $path 0]
  }
  dict incr counts $unit
}
set total 0
dict for {unit cells} $counts {
  incr total $cells
}

set channel [open $out/cells_by_unit.txt w]
puts $channel [format "%-28s %8s %7s" unit cells share]
foreach unit [lsort [dict keys $counts]] {
  set cells [dict get $counts $unit]
  puts $channel [format "%-28s %8d %6.1f%%" $unit $cells [expr {100.0 * $cells / $total}]]
}
puts $channel [format "%-28s %8d" total $total]
if {[file exists $out/results.txt]} {
  set report [open $out/results.txt]
  regexp -line {^cells (\d+)} [read $report] -> flat
  close $report
  puts $channel [format "%-28s %8d" "flat netlist" $flat]
}
close $channel
