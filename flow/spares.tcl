# SPARE CELLS
# Groups of the cells that a metal-only change needs, spread over the floor that holds logic. Inputs go to a tie
# cell of the group, gates are dont_touch, and the flip-flop stays free for the tree builder. The flip-flops are
# made after the scan chains are stitched, so they join no chain.
set spare_kinds {
  nand sg13g2_nand2_1 nor sg13g2_nor2_1 and sg13g2_and2_1 or sg13g2_or2_1 xor sg13g2_xor2_1
  inv sg13g2_inv_1 mux sg13g2_mux2_1 buf sg13g2_buf_2 flop sg13g2_sdfrbpq_1
}

# The floor's regions from the macro rows: the lane regions lie between the rows of one lane, the middle band
# between the two lanes, and the side columns west and east of the rows
proc floor_regions {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] x0 y0 x1 y1
  set rows {}
  set west $x1
  set east $x0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getOrient] in {R90 R270}} {
      continue
    }
    set box [$inst getBBox]
    lappend rows [list [$box yMin] [$box yMax]]
    set west [expr {min($west, [$box xMin])}]
    set east [expr {max($east, [$box xMax])}]
  }
  set rows [lsort -unique -integer -index 0 $rows]
  if {[llength $rows] != 4} {
    error "expected four macro rows, found [llength $rows]"
  }
  lassign $rows s1 s2 n2 n1
  list \
    "lane 1 region" [list $west [lindex $s1 1] $east [lindex $s2 0]] \
    "middle band" [list $west [lindex $s2 1] $east [lindex $n2 0]] \
    "lane 0 region" [list $west [lindex $n2 1] $east [lindex $n1 0]] \
    "west column" [list $x0 $y0 $west $y1] \
    "east column" [list $east $y0 $x1 $y1]
}

proc place_spares {report_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tie_master [[ord::get_db] findMaster sg13g2_tielo]
  set group 0
  set cells 0
  set report [open $report_file w]
  dict for {region box} [floor_regions] {
    if {![dict exists $::spare_grid $region]} {
      continue
    }
    lassign $box rx0 ry0 rx1 ry1
    lassign [dict get $::spare_grid $region] columns rows
    set first $group
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {round($rx0 + ($column + 0.5) * ($rx1 - $rx0) / $columns)}]
        set y [expr {round($ry0 + ($row + 0.5) * ($ry1 - $ry0) / $rows)}]
        set tie [odb::dbInst_create $block $tie_master spare_${group}_tie]
        set low [odb::dbNet_create $block spare_${group}_low]
        [$tie findITerm L_LO] connect $low
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        $tie setDoNotTouch 1
        set offset 0
        foreach {kind master} $::spare_kinds {
          set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] spare_${group}_$kind]
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect $low
            }
          }
          incr offset [expr {round(2.5 * $dbu)}]
          $inst setLocation [expr {$x + $offset}] $y
          $inst setPlacementStatus PLACED
          if {$kind ne "flop"} {
            $inst setDoNotTouch 1
          }
          incr cells
        }
        # The repairs run after the spares are made, and would otherwise buffer the tie net
        $low setDoNotTouch 1
        incr group
      }
    }
    puts $report "spare groups in the $region [expr {$group - $first}]"
  }
  puts $report "spare groups $group"
  puts $report "spare cells $cells"
  close $report
  global_connect
  puts "spares: $group groups, $cells cells"
}
