source flow/setup.tcl
source flow/scan.tcl

load_netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc on_grid {value origin step} {
  format %.3f [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# DIE AND CORE
# The die is the chip's slot. The margins sit on the site and track grids, so that rows, tracks
# and pins line up from the die's corner.
set die_width 2500.0
set die_height 2000.0
set site_width 0.48
set row_height 3.78
set core_x0 [on_grid $side_margin 0 $site_width]
set core_y0 [on_grid 20.0 0 $row_height]
set core_x1 [format %.3f [expr {$core_x0 + floor(($die_width - 2 * $core_x0) / $site_width) * $site_width}]]
set core_y1 [format %.3f [expr {$core_y0 + floor(($die_height - 2 * $core_y0) / $row_height) * $row_height}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACRO ROWS
# Lane 0 owns rows N1 and N2, and lane 1 rows S2 and S1. Each row faces its pins to its
# lane's region. A row of three macros spans the core, so the lane regions reach the band only
# through the gaps of rows N2 and S2, between their macros and at their ends. The outer rows keep
# channels of 50 um, the inner rows' channels come from the plan, and every row is centred.
set channel 50.0
set sram_master [[ord::get_db] findMaster $sram]
set macro_width [expr {[$sram_master getWidth] / double($dbu)}]
set macro_height [expr {[$sram_master getHeight] / double($dbu)}]

set row_of {0,0 N1 0,1 N2 1,1 S2 1,0 S1}
set orient_of {N1 R0 N2 MX S2 R0 S1 MX}
set column_of {coef 0 reclo 1 rechi 2}

set row_y(S1) $core_y0
set row_y(S2) [on_grid [expr {$core_y0 + $macro_height + $lane_region}] $core_y0 $row_height]
set row_y(N1) [format %.3f [expr {$core_y1 - $macro_height}]]
set row_y(N2) [on_grid [expr {$row_y(N1) - $lane_region - $macro_height}] $core_y0 $row_height]

foreach row {N1 N2 S2 S1} {
  set gap [expr {$row in {N2 S2} ? $inner_channel : $channel}]
  set row_x0 [expr {$core_x0 + ($core_x1 - $core_x0 - 3 * $macro_width - 2 * $gap) / 2}]
  set column_x($row,0) [on_grid $row_x0 $core_x0 $site_width]
  for {set column 1} {$column < 3} {incr column} {
    set next [expr {$column_x($row,[expr {$column - 1}]) + $macro_width + $gap}]
    set column_x($row,$column) [format %.3f [expr {$core_x0 + ceil(($next - $core_x0) / $site_width - 1e-6) * $site_width}]]
  }
}

# STANDING COEFFICIENT MACROS
# In the standing plan each inner row keeps its lane's two record macros, and the lane's bank 1
# coefficient macro stands on end at the band's side, its pins facing the door that this leaves
# between it and the row. Row N2 is in line with row N1's record macros; row S2 stands south_shift
# east of row S1's, which opens a second door for lane 1 at the west end of the band. Lane 0's stands at the west end, under its region, facing east. Lane 1's
# row S1 runs rechi, reclo, coef from west to east, so that both of its coefficient macros are at
# the east end, where its bank 1 coefficient macro stands, facing west.
set site_of {}
if {$standing_coef} {
  set row_x1 [expr {$core_x1 - $side_column}]
  set row_x0 [expr {$core_x0 + $side_column}]
  foreach column {1 2} {
    set column_x(N2,$column) $column_x(N1,$column)
  }
  foreach column {0 1} {
    set column_x(S2,$column) [on_grid [expr {$column_x(S1,$column) + $south_shift}] $core_x0 $site_width]
  }
  set stand_west [on_grid $row_x0 $core_x0 $site_width]
  set stand_east [format %.3f [expr {$core_x0 + floor(($row_x1 - $macro_height - $core_x0) / $site_width) * $site_width}]]
  set stand_low [on_grid [expr {$row_y(N2) + $macro_height - $macro_width}] $core_y0 $row_height]
  set site_of [dict create \
    0,coef,0 [list $column_x(N1,0) $row_y(N1) R0] 0,reclo,0 [list $column_x(N1,1) $row_y(N1) R0] \
    0,rechi,0 [list $column_x(N1,2) $row_y(N1) R0] \
    0,coef,1 [list $stand_west $stand_low R90] 0,reclo,1 [list $column_x(N2,1) $row_y(N2) MX] \
    0,rechi,1 [list $column_x(N2,2) $row_y(N2) MX] \
    1,rechi,0 [list $column_x(S1,0) $row_y(S1) MX] 1,reclo,0 [list $column_x(S1,1) $row_y(S1) MX] \
    1,coef,0 [list $column_x(S1,2) $row_y(S1) MX] \
    1,rechi,1 [list $column_x(S2,0) $row_y(S2) R0] 1,reclo,1 [list $column_x(S2,1) $row_y(S2) R0] \
    1,coef,1 [list $stand_east $row_y(S2) R270]]
}

set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} {
    continue
  }
  set name [$inst getName]
  if {![regexp {g_lane\\?\[(\d)\\?\][./]u_lane[./]u_(coef|reclo|rechi)_b(\d)[./]u_macro$} $name -> lane role bank]} {
    error "macro $name is not a lane's coef, reclo or rechi memory"
  }
  set row [dict get $row_of $lane,$bank]
  if {[dict exists $site_of $lane,$role,$bank]} {
    lassign [dict get $site_of $lane,$role,$bank] x y orient
  } else {
    lassign [list $column_x($row,[dict get $column_of $role]) $row_y($row) [dict get $orient_of $row]] x y orient
  }
  place_macro -macro_name $name -orientation $orient -exact -location [list $x $y]
  $inst setPlacementStatus LOCKED
  incr placed
}
if {$placed != 12} {
  error "placed $placed macros, the plan has 12"
}

# HALOS, CHANNELS AND DOORS
# Rows are cut round every macro, and a halo of half a channel (halo_x) leaves no rows in the
# channels either. The channels, and the inner rows' gaps at the core's sides (doors), are also
# closed by blockages, and a soft blockage at each mouth keeps global placement from crowding the
# wires that turn there.
set halo_x 25.0
set halo_y 20.0
set mouth 40.0
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

foreach row {N1 N2 S2 S1} {
  set bottom [expr {max($core_y0, $row_y($row) - $halo_y)}]
  set top [expr {min($core_y1, $row_y($row) + $macro_height + $halo_y)}]
  set spans {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq $sram && [$inst getOrient] ni {R90 R270}
        && abs([$box yMin] / double($dbu) - $row_y($row)) < 0.01} {
      lappend spans [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
  }
  set spans [lsort -real -index 0 $spans]
  set gaps {}
  foreach west [lrange $spans 0 end-1] east [lrange $spans 1 end] {
    set left [lindex $west 1]
    set right [lindex $east 0]
    lappend channel_x($row) [list $left $right]
    if {$right - $left > 1.0} {
      lappend gaps [list $left $right]
    }
  }
  if {$row in {N2 S2} && !$standing_coef} {
    set west_door [list $core_x0 [lindex $spans 0 0]]
    set east_door [list [lindex $spans end 1] $core_x1]
    foreach door [list $west_door $east_door] {
      if {[lindex $door 1] - [lindex $door 0] > 10.0} {
        lappend gaps $door
      }
    }
  }
  foreach gap $gaps {
    lassign $gap left right
    create_blockage -region [list $left $bottom $right $top]
    if {$bottom - $mouth >= $core_y0} {
      create_blockage -soft -region [list $left [expr {$bottom - $mouth}] $right $bottom]
    }
    if {$top + $mouth <= $core_y1} {
      create_blockage -soft -region [list $left $top $right [expr {$top + $mouth}]]
    }
  }
}

# PINS
# Each lane's link bits enter beside its own region and its phase leaves beside it. The
# controls and responses sit at the middle band. Clock, reset and test pins share the row S1
# channel nearest the die centre, so the clock trunk runs north through it.
proc spread_pins {ports layer edge low high} {
  set pitch [expr {$edge in {left right} ? 0.42 : 0.48}]
  set step [expr {($high - $low) / [llength $ports]}]
  set index 0
  foreach port $ports {
    set along [on_grid [expr {$low + ($index + 0.5) * $step}] 0 $pitch]
    set location [dict get [list \
      left [list 0 $along] right [list $::die_width $along] bottom [list $along 0]] $edge]
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

set ports [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]]
set lane_link {{} {}}
foreach port [lsearch -all -inline -glob $ports {dc_data\[*}] {
  regexp {\[(\d+)\]} $port -> bit
  lset lane_link [expr {$bit / 24}] end+1 $port
}
set link_control [lsearch -all -inline -regexp $ports {^dc_(valid|sop|cfg|ready|rsp_.*)$}]
set lane_phase [list \
  [lsearch -all -inline -regexp $ports {^ph_(phase|amp)0}] \
  [lsearch -all -inline -regexp $ports {^ph_(phase|amp)1}]]

set lane0_span [list [expr {$row_y(N2) + $macro_height}] $row_y(N1)]
set middle_span [list [expr {$row_y(S2) + $macro_height}] $row_y(N2)]
set west_span $middle_span
set east_span $middle_span
if {$standing_coef} {
  # The controls enter below lane 0's standing macro, and ph_valid leaves above lane 1's
  set west_span [list [lindex $middle_span 0] [expr {$stand_low - $halo_y}]]
  set east_span [list [expr {$row_y(S2) + $macro_width + $halo_y}] [lindex $middle_span 1]]
}
set lane1_span [list [expr {$row_y(S1) + $macro_height}] $row_y(S2)]

spread_pins [lindex $lane_link 0] Metal3 left {*}$lane0_span
spread_pins $link_control Metal3 left {*}$west_span
spread_pins [lindex $lane_link 1] Metal3 left {*}$lane1_span
spread_pins [lindex $lane_phase 0] Metal3 right {*}$lane0_span
spread_pins ph_valid Metal3 right {*}$east_span
spread_pins [lindex $lane_phase 1] Metal3 right {*}$lane1_span

set south_channel [lindex [lsort -real -index 0 [lmap span $channel_x(S1) {
  lassign $span left right
  list [expr {abs(($left + $right) / 2 - $die_width / 2)}] $left $right
}]] 0]
set south_ports [concat \
  [lsearch -all -inline -glob $ports {scan_in*}] scan_en clk rst_n test_mode \
  [lsearch -all -inline -glob $ports {scan_out*}]]
spread_pins $south_ports Metal2 bottom {*}[lrange $south_channel 1 2]

foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no place on the plan"
  }
}

# SCAN
# The swap comes before the grid, so that global_connect joins the new cells' supply pins.
scan_swap

# POWER GRID
source $block_flow/grid.tcl

# REPORTS
with_output_to_variable area {report_design_area}
set report [open $reports/1_floorplan.rpt w]
puts $report $area
close $report
puts $area

write_stage 1_floorplan
