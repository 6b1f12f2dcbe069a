# PLAN
# Release 2.0-C is release 2.0's netlist in a slot of 2,500 um x 2,000 um. Its macro rows span the core, so the
# band and the lane regions hold what stood in release 2.0's side columns, and the lane regions reach the band
# only through the gaps of the inner rows. PLAN picks one of the arrangements that were compared at placement
# and global route (run record "floorplan-c"):
#   a  lane regions of 200 um and a band of 796 um, inner rows with 50 um channels as in release 2.0
#   b  lane regions of 130 um and a band of 936 um, the fit engine fenced away from the band's ends, which take
#      the configuration, the link and the lanes' overflow as release 2.0's side columns did
#   c  as a, with 5 um from the die's west and east edges to the core, so that the inner rows' channels are
#      65 um
#   d  as c, with the inner rows' macros abutting and their gaps, 68 um each, at the core's sides
set plan [setting PLAN a]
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
}
if {![dict exists $plans $plan]} {
  error "PLAN $plan is not one of [dict keys $plans]"
}
set lane_fences 0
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
