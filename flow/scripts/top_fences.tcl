# Zones and fences

# Share the cells out over the box by recursive bisection: split them by area
# at the median of their placed position along the box's longer side, and the
# box in the same ratio. The order of the global placement is kept and the
# density comes out even, so legalization moves cells by a few sites.
proc spread_cells {cells x1 y1 x2 y2} {
  if {[llength $cells] <= 4} {
    set step [expr {($x2 - $x1) / ([llength $cells] + 1)}]
    set x [expr {$x1 + $step}]
    foreach cell $cells {
      lassign $cell inst - - - width height
      [lindex $cell 0] setLocation [expr {$x - $width / 2}] [expr {($y1 + $y2) / 2 - $height / 2}]
      set x [expr {$x + $step}]
    }
    return
  }
  set index [expr {$x2 - $x1 >= $y2 - $y1 ? 1 : 2}]
  set sorted [lsort -integer -index $index $cells]
  set total 0
  foreach cell $sorted {
    incr total [lindex $cell 3]
  }
  set sum 0
  set count 0
  foreach cell $sorted {
    if {$count && 2 * ($sum + [lindex $cell 3]) > $total} break
    incr sum [lindex $cell 3]
    incr count
  }
  set fraction [expr {double($sum) / $total}]
  set first [lrange $sorted 0 [expr {$count - 1}]]
  set second [lrange $sorted $count end]
  if {$index == 1} {
    set cut [expr {$x1 + round($fraction * ($x2 - $x1))}]
    spread_cells $first $x1 $y1 $cut $y2
    spread_cells $second $cut $y1 $x2 $y2
  } else {
    set cut [expr {$y1 + round($fraction * ($y2 - $y1))}]
    spread_cells $first $x1 $y1 $x2 $cut
    spread_cells $second $x1 $cut $x2 $y2
  }
}

# Map the cells' placed positions linearly onto the box, from the 1st to the
# 99th percentile on each axis, so that neighbours stay neighbours before the
# bisection evens out the density
proc stretch_cells {cells x1 y1 x2 y2} {
  set count [llength $cells]
  set low [expr {int(0.01 * $count)}]
  set high [expr {max($low, int(0.99 * $count) - 1)}]
  foreach index {1 2} from [list $x1 $y1] to [list $x2 $y2] {
    set sorted [lsort -integer [lmap cell $cells {lindex $cell $index}]]
    set start($index) [lindex $sorted $low]
    set span [expr {max(1, [lindex $sorted $high] - $start($index))}]
    set scale($index) [expr {double($to - $from) / $span}]
    set origin($index) $from
    set limit($index) $to
  }
  set stretched {}
  foreach cell $cells {
    foreach index {1 2} {
      set value [expr {round($origin($index) + ([lindex $cell $index] - $start($index)) * $scale($index))}]
      lset cell $index [expr {min(max($value, $origin($index)), $limit($index))}]
    }
    lappend stretched $cell
  }
  return $stretched
}

# Bring every fenced cell inside its fence and let each fence take the
# unassigned cells that lie in it. A zone that the global placement left
# mostly outside its fence is spread over the whole fence; in the others the
# few cells outside are moved to the nearest point inside.
proc fit_zones_to_fences {{join 1}} {
  set block [ord::get_db_block]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set boxes {}
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set group [lindex [$region getGroups] 0]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    set cells($group) {}
    set outside($group) 0
  }

  # Sort the movable cells by fence
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set width [$master getWidth]
    set height [$master getHeight]
    lassign [$inst getLocation] x y
    set cx [expr {$x + $width / 2}]
    set cy [expr {$y + $height / 2}]
    set group [$inst getGroup]
    if {$group eq "NULL" && !$join} continue
    if {$group eq "NULL"} {
      foreach box $boxes {
        lassign $box x1 y1 x2 y2 fence
        if {$cx > $x1 && $cx < $x2 && $cy > $y1 && $cy < $y2} {
          $fence addInst $inst
          incr joined
          set group $fence
          break
        }
      }
      if {$group eq "NULL"} continue
    }
    set box [lindex [[$group getRegion] getBoundaries] 0]
    if {$cx < [$box xMin] || $cx > [$box xMax] || $cy < [$box yMin] || $cy > [$box yMax]} {
      incr outside($group)
    }
    lappend cells($group) [list $inst $cx $cy [expr {$width * $height / $site_width}] $width $height]
  }

  foreach box $boxes {
    lassign $box x1 y1 x2 y2 group
    set count [llength $cells($group)]
    if {!$count} continue
    set low_x [expr {$x1 + 2 * $site_width}]
    set high_x [expr {$x2 - 2 * $site_width}]
    set low_y [expr {$y1 + $row_height}]
    set high_y [expr {$y2 - $row_height}]

    # Spread an end region's units over a box at the middle of its fence, on
    # the band's rows where their buses leave, sized for the end density,
    # rather than over the strip's full height. Over the full height the
    # read queue and the DRR grew from 49,820 and 34,316 um of half-perimeter
    # wire to 116,854 and 82,206 um, and held 31 setup misses (T6).
    if {[$group getName] in {fence_west fence_east}} {
      set area 0.0
      foreach cell $cells($group) {
        set area [expr {$area + double([lindex $cell 4]) * [lindex $cell 5]}]
      }
      set height [expr {min($high_y - $low_y, $area / (($high_x - $low_x) * $::env(TOP_END_DENSITY)))}]
      set middle [expr {($low_y + $high_y) / 2}]
      set low_y [expr {round($middle - $height / 2)}]
      set high_y [expr {round($middle + $height / 2)}]
    }
    if {$outside($group) > 0.2 * $count} {
      spread_cells [stretch_cells $cells($group) $low_x $low_y $high_x $high_y] $low_x $low_y $high_x $high_y
      set how spread
    } else {
      foreach cell $cells($group) {
        lassign $cell inst cx cy - width height
        set x [expr {min(max($cx, $low_x + $width / 2), $high_x - $width / 2) - $width / 2}]
        set y [expr {min(max($cy, $low_y + $height / 2), $high_y - $height / 2) - $height / 2}]
        $inst setLocation $x $y
      }
      set how clamped
    }
    puts "flow: [$group getName] $count cells, $outside($group) outside, $how"
  }
  puts "flow: $joined unassigned cells joined a fence"
}

# Count the fenced cells outside their fence, after joining each unassigned
# cell that lies in a fence to it, and move the outliers back inside, deeper
# in each round, since the legalizer put them on the nearest free site
proc fence_outliers {depth} {
  set block [ord::get_db_block]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set outliers 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set group [$inst getGroup]
    if {$group eq "NULL"} {
      foreach region [$block getRegions] {
        set fence [lindex [$region getBoundaries] 0]
        if {[$box xMax] <= [$fence xMin] || [$box xMin] >= [$fence xMax] || \
            [$box yMax] <= [$fence yMin] || [$box yMin] >= [$fence yMax]} continue
        set group [lindex [$region getGroups] 0]
        $group addInst $inst
        break
      }
      if {$group eq "NULL"} continue
    }
    set fence [lindex [[$group getRegion] getBoundaries] 0]
    if {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax] && \
        [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]} continue
    set width [$master getWidth]
    set height [$master getHeight]
    set x [expr {min(max([$box xMin], [$fence xMin] + 4 * $depth * $site_width), [$fence xMax] - 4 * $depth * $site_width - $width)}]
    set y [expr {min(max([$box yMin], [$fence yMin] + $depth * $row_height), [$fence yMax] - $depth * $row_height - $height)}]
    if {$outliers < 5} {
      puts [format "flow: %s at (%.3f %.3f) crosses the edge of %s" [$inst getName] \
        [expr {[$box xMin] / double([$block getDbUnitsPerMicron])}] [expr {[$box yMin] / double([$block getDbUnitsPerMicron])}] [$group getName]]
    }
    $inst setLocation $x $y
    incr outliers
  }
  return $outliers
}

# Legalize with the fences lifted and check that every cell stayed in its
# fence. The cells are already inside their fences, and the legalizer's own
# region handling searched for over eight minutes and then failed (DPL-0017).
# Repair buffers on nets that cross a slice can land over its middle, more
# than the default 100 rows from a free row (DPL-0036), so they may move further.
proc legalize_in_fences {} {
  for {set round 1} {$round <= 8} {incr round} {
    set fences [lift_fences]
    detailed_placement -max_displacement {1000 300}
    restore_fences $fences
    set outliers [fence_outliers $round]
    puts "flow: legalization round $round left $outliers cells across a fence edge"
    if {!$outliers} {
      return
    }
  }
  utl::error FLW 171 "$outliers cells still cross a fence edge after legalization"
}

# Take the fences off the database, returning what restores them
proc lift_fences {} {
  set block [ord::get_db_block]
  set fences {}
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set group [lindex [$region getGroups] 0]
    lappend fences [list [$region getName] [$region getRegionType] \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$group getInsts]]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
  return $fences
}

proc restore_fences {fences} {
  set block [ord::get_db_block]
  foreach fence $fences {
    lassign $fence name type box members
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
      $group addInst $inst
    }
  }
}
