# Free sites

# Collect the rows and the spans that fixed cells hold
# Rows whose names match the skipped pattern are left out.
proc free_sites_init {{skipped ""}} {
  set block [ord::get_db_block]
  set ::free_rows {}
  foreach row [$block getRows] {
    if {$skipped ne "" && [string match $skipped [$row getName]]} continue
    set box [$row getBBox]
    lappend ::free_rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$box yMax]]
  }
  set ::free_taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend ::free_taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc free_span {y left right} {
  if {![dict exists $::free_taken $y]} { return 1 }
  foreach span [dict get $::free_taken $y] {
    lassign $span low high
    if {$left < $high && $low < $right} { return 0 }
  }
  return 1
}

# Place cells side by side, fixed, on the free sites nearest a point
# Returns the distance from the point to the group's centre in database
# units, or an empty string when no row within reach has room.
proc place_beside {insts target_x target_y reach_x reach_y} {
  set block [ord::get_db_block]
  set site [expr {round(0.48 * [$block getDbUnitsPerMicron])}]
  set width 0
  foreach inst $insts { incr width [[$inst getMaster] getWidth] }
  set best {}
  foreach row $::free_rows {
    lassign $row row_y row_left row_right orient row_top
    set dy [expr {abs(($row_y + $row_top) / 2 - $target_y)}]
    if {$dy > $reach_y || $row_right - $row_left < $width} continue
    set start [expr {$row_left + (($target_x - $width / 2 - $row_left) / $site) * $site}]
    set start [expr {min(max($start, $row_left), $row_right - $width)}]
    for {set step 0} {$step * $site <= $reach_x} {incr step} {
      set found ""
      foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$x < $row_left || $x + $width > $row_right} continue
        if {[free_span $row_y $x [expr {$x + $width}]]} { set found $x ; break }
      }
      if {$found eq ""} continue

      # A start clamped to the row's end can lie beyond the reach
      if {abs($found + $width / 2 - $target_x) <= $reach_x} {
        set cost [expr {abs($found + $width / 2 - $target_x) + $dy}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $found $row_y $orient] }
      }
      break
    }
  }
  if {$best eq ""} { return "" }
  lassign $best cost x y orient
  foreach inst $insts {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set right [expr {$x + [[$inst getMaster] getWidth]}]
    dict lappend ::free_taken $y [list $x $right]
    set x $right
  }
  return $cost
}
