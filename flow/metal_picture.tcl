read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(DEF)

# Used spare cells and the nets that the change made in one colour, unused spare cells in another, on the whole
# block and on the area of the change
set file [open $::env(USED)]
set used [split [string trim [read $file]] \n]
close $file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set unused {}
set x0 inf
set y0 inf
set x1 -inf
set y1 -inf
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [string match *_tie $name]} {
    continue
  }
  if {[lsearch -exact $used $name] < 0} {
    lappend unused $name
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
set margin [expr {60 * $dbu}]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
  {expr {$value / double($dbu)}}]

proc draw {} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  foreach name $::unused {
    select -type Inst -name $name -highlight 1
  }
  foreach name $::used {
    select -type Inst -name $name -highlight 3
  }
  select -type Net -name metal_* -highlight 3
  gui::fit
  save_image -width 1600 $::env(IMAGE)

  # The close view leaves the other cells out
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  save_image -area $::area -width 1600 $::env(ZOOM_IMAGE)
}

gui::show draw false
