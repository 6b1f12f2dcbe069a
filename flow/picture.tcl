read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
set stage [file rootname [file tail $::env(IMAGE)]]
set title [expr {[info exists ::env(TITLE)] ? $::env(TITLE) : "[$block getName] $stage"}]

# REGIONS
# Rows and columns come from the macros that lie flat, as the spare cells found them. A macro stood
# on end is labelled alone.
proc to_microns {box} {
  lmap value $box {expr {$value / double($::dbu)}}
}

set core [$block getCoreArea]
set west [$core xMax]
set east [$core xMin]
set rows {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R90 R270}} {
    lappend rows [list [$box yMin] [$box yMax]]
    set west [expr {min($west, [$box xMin])}]
    set east [expr {max($east, [$box xMax])}]
  }
  lappend macros [$inst getName] [to_microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}
set rows [lsort -unique -integer -index 0 $rows]
if {[llength $rows] != 4} {
  error "expected four macro rows, found [llength $rows]"
}
lassign $rows s1 s2 n2 n1
set regions [list \
  "lane 1 region" [to_microns [list $west [lindex $s1 1] $east [lindex $s2 0]]] \
  "middle band (fit engine)" [to_microns [list $west [lindex $s2 1] $east [lindex $n2 0]]] \
  "lane 0 region" [to_microns [list $west [lindex $n2 1] $east [lindex $n1 0]]]]
if {[$core xMax] - $east > 100 * $dbu} {
  lappend regions \
    "west column|link,|configuration" [to_microns [list [$core xMin] [$core yMin] $west [$core yMax]]] \
    "east column|phase|outputs" [to_microns [list $east [$core yMin] [$core xMax] [$core yMax]]]
}

# Each macro is named by its lane, record or coefficient role and bank
foreach {name box} $macros {
  if {[regexp {g_lane\\?\[(\d+)\\?\].*u_(rec\w*|coef\w*)_b(\d+)} $name -> lane role bank]} {
    set separator [expr {[lindex $box 3] - [lindex $box 1] > [lindex $box 2] - [lindex $box 0] ? "|" : " "}]
    lappend regions [join [list "lane $lane" $role "bank $bank"] $separator] $box
  } else {
    lappend regions [lindex [split $name .] end-1] $box
  }
}

# MARKED CELLS
# MARK holds pairs of a list of instance patterns and their label in the close view, MARK_LABEL one label for all
# of them on the whole block, MARK_NETS a net pattern and SHOW a list of instance patterns drawn in another colour
set marks [expr {[info exists ::env(MARK)] ? $::env(MARK) : {}}]
set marked_box {}
foreach {patterns text} $marks {
  set x0 inf
  set y0 inf
  set x1 -inf
  set y1 -inf
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
      }
    }
  }
  if {$x0 == inf} {
    error "no instance matches $patterns"
  }
  lappend marked_box [to_microns [list $x0 $y0 $x1 $y1]]
}

proc bounds {boxes} {
  set x0 inf
  set y0 inf
  set x1 -inf
  set y1 -inf
  foreach box $boxes {
    set x0 [expr {min($x0, [lindex $box 0])}]
    set y0 [expr {min($y0, [lindex $box 1])}]
    set x1 [expr {max($x1, [lindex $box 2])}]
    set y1 [expr {max($y1, [lindex $box 3])}]
  }
  list $x0 $y0 $x1 $y1
}

# The close view is AREA, or the marked cells with a margin
if {[info exists ::env(AREA)]} {
  set zoom $::env(AREA)
} elseif {[llength $marked_box]} {
  set margin [expr {[info exists ::env(MARGIN)] ? $::env(MARGIN) : 60}]
  lassign [bounds $marked_box] x0 y0 x1 y1
  set zoom [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

# LABELS
# Labels and the scale bar are drawn in screen pixels, so each view gets its own: a region label goes to the middle
# of the part of its region that the view shows (to its top in a close view, clear of the marked cells), the title
# above the view and the scale bar below it. The viewer's
# own scale bar is left on but save_image does not draw it, so a ruler of a round length stands in for it.
proc label_view {view whole} {
  gui::clear_labels
  gui::clear_rulers
  lassign $view vx0 vy0 vx1 vy1
  set pixel [expr {($vx1 - $vx0) / 1600.0}]
  foreach {text box} $::regions {
    lassign $box x0 y0 x1 y1
    set x0 [expr {max($x0, $vx0)}]
    set y0 [expr {max($y0, $vy0)}]
    set x1 [expr {min($x1, $vx1)}]
    set y1 [expr {min($y1, $vy1)}]
    if {$x0 >= $x1 || $y0 >= $y1} {
      continue
    }
    set colour [expr {[string match "lane * bank *" $text] ? "black" : "white"}]
    set lines [split $text |]
    set y [expr {($y0 + $y1) / 2 + ([llength $lines] - 1) * 11 * $pixel}]
    if {!$whole} {
      set y [expr {$y1 - 20 * $pixel}]
    }
    foreach line $lines {
      add_label -position [list [expr {($x0 + $x1) / 2}] $y] -color $colour -size 15 $line
      set y [expr {$y - 22 * $pixel}]
    }
  }

  # The whole block gets one label for all marked cells, since theirs would overlap
  if {$whole} {
    if {[llength $::marked_box] && [info exists ::env(MARK_LABEL)]} {
      lassign [bounds $::marked_box] x0 y0 x1 y1
      add_label -position [list $x0 [expr {$y1 + 4 * $pixel}]] -anchor "bottom left" -color white -size 15 \
        $::env(MARK_LABEL)
    }
  } else {
    foreach {patterns text} $::marks box $::marked_box {
      lassign $box x0 y0 x1 y1
      set y [expr {$y1 + 12 * $pixel}]
      if {$x0 + $x1 < $vx0 + $vx1} {
        add_label -position [list $x0 $y] -anchor "bottom left" -color magenta -size 15 $text
      } else {
        add_label -position [list $x1 $y] -anchor "bottom right" -color magenta -size 15 $text
      }
    }
  }

  add_label -position [list $vx0 [expr {$vy1 + 12 * $pixel}]] -anchor "bottom left" -color white -size 18 $::title

  set length [expr {($vx1 - $vx0) / 4}]
  set step [expr {10 ** floor(log10($length))}]
  foreach factor {5 2 1} {
    if {$factor * $step <= $length} {
      set length [expr {$factor * $step}]
      break
    }
  }
  # Whole microns, so the ruler reads its own length exactly
  set x [expr {ceil($vx0)}]
  set y [expr {round($vy0 - 40 * $pixel)}]
  gui::add_ruler $x $y [expr {$x + $length}] $y "" scale 0
  add_label -position [list [expr {$x + $length + 10 * $pixel}] $y] -anchor "left center" -color white -size 15 \
    "[format %g $length] um"
}

proc expand {view} {
  lassign $view x0 y0 x1 y1
  set pixel [expr {($x1 - $x0) / 1600.0}]
  list [expr {$x0 - 12 * $pixel}] [expr {$y0 - 70 * $pixel}] [expr {$x1 + 12 * $pixel}] [expr {$y1 + 50 * $pixel}]
}

# PICTURES
# Display controls act only once the viewer runs, so the drawing goes through gui::show
proc draw {} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  if {[llength $::marks]} {
    gui::set_display_controls "Nets/*" visible false
  }
  if {[info exists ::env(SHOW)]} {
    foreach pattern $::env(SHOW) {
      select -type Inst -name $pattern -highlight 1
    }
  }
  foreach pattern [concat {*}[dict keys $::marks]] {
    select -type Inst -name $pattern -highlight 3
  }
  if {[info exists ::env(MARK_NETS)]} {
    select -type Net -name $::env(MARK_NETS) -highlight 3
  }

  label_view $::die_box 1
  gui::fit
  save_image -area [expand $::die_box] -width 1600 $::env(IMAGE)

  # The close view leaves the standard cells out, so the marked cells and nets stand clear
  if {[info exists ::env(ZOOM_IMAGE)]} {
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    set ::title "$::title, close view"
    label_view $::zoom 0
    gui::zoom_to {*}$::zoom
    save_image -area [expand $::zoom] -width 1600 $::env(ZOOM_IMAGE)
  }
}

gui::show draw false
