read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(DEF)

# New cells in one colour, spare cells in another
set added [open $::env(ADDED)]
set names [split [string trim [read $added]] \n]
close $added

proc draw {} {
  gui::fit
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  foreach name $::names {
    select -type Inst -name $name -highlight 0
  }
  select -type Inst -name spare_* -highlight 1
  save_image -width 1600 $::env(IMAGE)
}

gui::show draw false
