# PLAN
# Release 2.0-C is release 2.0's netlist in a slot of 2,500 um x 2,000 um. A row of three macros spans the
# core there, so rows N2 and S2 would close the lane regions off from the band but for their channels. PLAN
# picks one of the arrangements that were compared at placement and global route (run record "floorplan-c").
# Plan t is the design; the others stay so that the study can be run again:
#   a  four rows of three, lane regions of 200 um, a band of 796 um, 50 um channels as in release 2.0
#   b  as a, with lane regions of 130 um, a band of 936 um, and the fit engine fenced away from the band's ends
#   c  as a, 5 um from the die's west and east edges to the core, and 65 um channels in rows N2 and S2
#   d  as c, with the macros of rows N2 and S2 abutting and their gaps, 68 um each, at the core's sides
#   e  lane regions of 230 um, each lane fenced into its region, the fit fence 150 um short of the band's ends
#   f  as e, with the margins and channels of c
#   g  as a, with the logic that a lane drives left out of the fit fence
#   h  as g, with the margins and channels of c
#   i  as g, with the fit fence 250 um short of the band's west end
#   j  as i, with the margins and channels of c
#   k  as g, with each lane's registers fenced into its region
#   l  as a, with no fit fence
#   s  as g, with each lane's bank 1 coefficient macro stood on end at the band's side, 40 um from the core's
#      edge, and its two record macros in row N2 or S2, which leaves each lane a door of about 600 um
#   t  as s, with row S2 200 um east of row S1's record macros, a second door for lane 1 at the band's west end
set plan [setting PLAN t]
set plans {
  a {lane_region 200.0 fit_fence_inset 0.0 side_margin 20.0 inner_channel 50.0}
  b {lane_region 130.0 fit_fence_inset 250.0 side_margin 20.0 inner_channel 50.0}
  c {lane_region 200.0 fit_fence_inset 0.0 side_margin 5.0 inner_channel 65.0}
  d {lane_region 200.0 fit_fence_inset 0.0 side_margin 5.0 inner_channel 0.0}
  e {lane_region 230.0 fit_fence_inset 150.0 side_margin 20.0 inner_channel 50.0 lane_fences 1}
  f {lane_region 230.0 fit_fence_inset 150.0 side_margin 5.0 inner_channel 65.0 lane_fences 1}
  g {lane_region 200.0 fit_fence_inset 0.0 side_margin 20.0 inner_channel 50.0 fit_fence_free_lane_logic 1}
  h {lane_region 200.0 fit_fence_inset 0.0 side_margin 5.0 inner_channel 65.0 fit_fence_free_lane_logic 1}
  i {lane_region 200.0 fit_fence_inset {250.0 0.0} side_margin 20.0 inner_channel 50.0 fit_fence_free_lane_logic 1}
  j {lane_region 200.0 fit_fence_inset {250.0 0.0} side_margin 5.0 inner_channel 65.0 fit_fence_free_lane_logic 1}
  k {lane_region 200.0 fit_fence_inset 0.0 side_margin 20.0 inner_channel 50.0 fit_fence_free_lane_logic 1 lane_fences registers}
  l {lane_region 200.0 fit_fence_inset 0.0 side_margin 20.0 inner_channel 50.0 fit_fence 0}
  s {lane_region 200.0 fit_fence_inset 0.0 side_margin 20.0 inner_channel 50.0 fit_fence_free_lane_logic 1 standing_coef 1 side_column 40.0}
  t {lane_region 200.0 fit_fence_inset 0.0 side_margin 20.0 inner_channel 50.0 fit_fence_free_lane_logic 1 standing_coef 1 side_column 40.0 south_shift 200.0}
}
if {![dict exists $plans $plan]} {
  error "PLAN $plan is not one of [dict keys $plans]"
}
set lane_fences 0
set standing_coef 0
set side_column 0.0
set south_shift 0.0
set fit_fence 1
set fit_fence_free_lane_logic 0
dict for {name value} [dict get $plans $plan] {
  set $name $value
}

# SPARES
# No side columns: the fifty groups stand in the lane regions and the band
set spare_grid {
  "lane 1 region" {10 1}
  "middle band" {10 3}
  "lane 0 region" {10 1}
}

# PLACEMENT
# Timing-driven placement can leave a buffer on a dc_ output flip-flop's net, which the repairs may not then touch
set link_rebuffers_removed 1

# CLOCK
# The dc_ output registers are aimed at the clock stage, so the finish leaves their tap as it is
set link_tap_finish_master ""

# The SRAM clock pins lead the register mean by at least this at the slow corner (specification, SRAM clock
# window), and the dc_ output registers aim this far ahead of it, but no later than link_aim_latest, which the
# window from the clk pin sets
set sram_advance 0.9
set link_aim_ahead 0.19
set link_aim_latest 1.60

# Drives that the dc_ output tap may take to trim their arrival, strongest first
set link_tap_masters {sg13g2_buf_16}

# Copies of each lane's pipeline clock gate, each clocking one stretch of the lane's registers (1: the gate alone)
set pipeline_gate_copies 1
