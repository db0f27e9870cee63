# Top global placement
source flow/scripts/load.tcl
read_stage 2_4_clock_trunk

# Estimate signal wires on M4, where the long east-west nets run
set_wire_rc -signal -layer $::env(TOP_SIGNAL_WIRE_LAYER)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Put the scan ports of chains that lie in the east half on the east edge
proc scan_side {name} {
  if {![regexp {^(scan_in|scan_out)\[(\d+)\]$} $name -> base index]} {
    return ""
  }
  foreach {first last} $::env(TOP_SCAN_EAST_CHAINS) {
    if {$index >= $first && $index <= $last} {
      return east
    }
  }
  return west
}

# Place the short-edge pins next to their cells, keeping each on its edge
proc place_top_pins {} {
  set west {}
  set east {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {$name eq $::env(PIN_CLOCK)} continue
    set base [regsub {\[\d+\]$} $name {}]
    set side [scan_side $name]
    foreach edge [expr {$side eq "" ? {west east} : {}}] {
      foreach pattern $::env(TOP_PIN_[string toupper $edge]) {
        if {[string match $pattern $base]} {
          set side $edge
        }
      }
    }
    if {$side eq ""} {
      utl::error FLW 140 "port $name belongs to no edge"
    }
    lappend $side $name
  }
  set_io_pin_constraint -pin_names $west -region left:*
  set_io_pin_constraint -pin_names $east -region right:*
  place_pins -hor_layers $::env(TOP_PIN_LAYERS) -ver_layers M7 -exclude top:* -exclude bottom:* \
    -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
}

# Keep the clock pin where the floorplan put it
foreach bpin [[$block findBTerm $::env(PIN_CLOCK)] getBPins] {
  $bpin setPlacementStatus FIRM
}

# Lift the fences for global placement. With the slices fixed, the placer
# counts every fixed cell of the die against each fence, finds it overfull and
# diverges (GPL-0304).
set fences {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  foreach group [$region getGroups] {
    lappend fences [list [$region getName] [$group getName] [$region getRegionType] \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$group getInsts]]
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
progress "[llength $fences] fences lifted"

# Spread the cells, place the pins next to them and place again
global_placement -skip_io -density $::env(TOP_PLACE_DENSITY)
place_top_pins
progress "pins placed"
global_placement -density $::env(TOP_PLACE_DENSITY)
progress "cells placed"

# Restore the fences
foreach fence $fences {
  lassign $fence region_name group_name type box members
  set region [odb::dbRegion_create $block $region_name]
  $region setRegionType $type
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $group_name]
  foreach inst $members {
    $group addInst $inst
  }
}

# Keep the placement with the fences restored. The zones are brought into
# their fences and legalized in the next stage.
write_stage 3_1_global
