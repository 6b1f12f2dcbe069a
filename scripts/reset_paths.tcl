set platform $::env(PLATFORM_DIR)
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_views $::env(SRAM_DIR)

# LIBRARIES
set corner_libraries [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_views/lib/${sram}_slow_1p08V_125C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_views/lib/${sram}_fast_1p32V_m55C.lib]]
set corner $::env(CORNER)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/$sram.lef
foreach library [dict get $corner_libraries $corner] {
  read_liberty $library
}
read_def $::env(DEF)

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
write_sdc $::env(SDC_OUT)

# PATHS FROM RST_N
# One line for each output port and path type: the slack of the worst path from rst_n, or none where the timer
# finds no constrained path.
set reset [get_ports rst_n]
set outputs [get_ports -filter "direction == output" $::env(PORTS)]
foreach port [lsort [lmap output $outputs {get_full_name $output}]] {
  foreach type {max min} {
    set paths [find_timing_paths -from $reset -to [get_ports $port] -path_delay $type -group_path_count 1 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $paths]} {
      set path [lindex $paths 0]
      set arrival [get_property [lindex [get_property $path points] end] arrival]
      puts [format "PATH %s %s %.4f %.4f" $port $type [get_property $path slack] $arrival]
    } else {
      puts [format "PATH %s %s none" $port $type]
    }
  }
}
puts "DONE"
