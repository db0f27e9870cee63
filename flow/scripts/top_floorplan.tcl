# Top floorplan
source flow/scripts/load.tcl

# Read the kit, the slice's abstract and the netlist. The floorplan needs no
# timing view, so it can run from the slice's grid stage alone.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(SLICE_LEF)] {
  read_lef $lef
}
read_verilog $out/1_synth.v
link_design $design

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::units)}]
}
proc dbu {value} {
  return [expr {round($value * $::units)}]
}
proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

# Find the slices, indexed by name, and their master
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SLICE_MASTER)} continue
  if {![regexp {(\d+)$} [$inst getName] -> index]} {
    utl::error FLW 100 "slice [$inst getName] has no index"
  }
  set slice($index) $inst
  lappend slices $index
}
set slices [lsort -integer $slices]
if {$slices ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 101 "expected slices 0 to 7, found $slices"
}
set master [$slice(0) getMaster]
set slice_width [$master getWidth]
set slice_height [$master getHeight]
progress [format "slice %s is %.3f x %.3f um" [$master getName] [um $slice_width] [um $slice_height]]

# Find the slice's pin edge and its pin layers from the view
set pin_edges {}
set pin_layers {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $pin_layers} {
        lappend pin_layers $layer
      }
      set edge ""
      if {[$box yMin] == 0} {
        set edge south
      } elseif {[$box yMax] == $slice_height} {
        set edge north
      } elseif {[$box xMin] == 0} {
        set edge west
      } elseif {[$box xMax] == $slice_width} {
        set edge east
      }
      if {$edge eq ""} {
        utl::error FLW 102 "slice pin [$mterm getName] touches no edge"
      }
      if {$edge ni $pin_edges} {
        lappend pin_edges $edge
      }
    }
  }
}
if {[llength $pin_edges] != 1 || $pin_edges ni {south north}} {
  utl::error FLW 103 "slice signal pins lie on the edges $pin_edges, not on one long edge"
}
progress "slice pins on its $pin_edges edge, layers $pin_layers"

# Orient each slice so that its pins face the spine
if {$pin_edges eq "south"} {
  set orient(south) MX
  set orient(north) R0
} else {
  set orient(south) R0
  set orient(north) MX
}

# Label each cell with its unit's zone, then give unnamed logic the zone of
# its neighbours. Nets of more than 32 pins (clock, reset, selects) carry no
# label, and a cell that sees two zones stays unassigned.
set zone_names {west east centre pair0 pair1 pair2 pair3}
foreach prefix $::env(TOP_WEST_UNITS) {
  set zone_of($prefix) west
}
foreach prefix $::env(TOP_EAST_UNITS) {
  set zone_of($prefix) east
}
foreach prefix $::env(TOP_CENTRE_UNITS) {
  set zone_of($prefix) centre
}
foreach pattern $::env(TOP_PAIR_UNITS) {
  foreach pair {0 1 2 3} {
    set prefix [string map [list % $pair] $pattern]
    set zone_of($prefix) pair$pair
    set setting($prefix) $pattern
  }
}
foreach index $slices {
  set zone_of([$slice($index) getName]) pair[expr {$index / 2}]
}
foreach prefix [array names zone_of] {
  if {![info exists setting($prefix)]} {
    set setting($prefix) $prefix
  }
}
set unknown {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^([^./]+)[./]} $name -> prefix]} {
    set prefix $name
    if {[string match {_*_} $name]} continue
  }
  if {[info exists zone_of($prefix)]} {
    set zone($inst) $zone_of($prefix)
    set used($setting($prefix)) 1
  } elseif {$prefix ni $unknown} {
    lappend unknown $prefix
  }
}
if {[llength $unknown]} {
  utl::error FLW 104 "units in no zone: $unknown"
}
# Warn of a unit that synthesis removed or merged into another, such as a
# reset synchronizer merged with its twin at the other end
foreach prefix [lsort [array names zone_of]] {
  if {![info exists used($setting($prefix))] && ![info exists warned($setting($prefix))]} {
    utl::warn FLW 105 "unit $setting($prefix) of the settings matches no instance"
    set warned($setting($prefix)) 1
  }
}

set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] > 32} continue
  set members {}
  foreach iterm $iterms {
    lappend members [$iterm getInst]
  }
  foreach member $members {
    lappend neighbours($member) [llength $nets]
  }
  lappend nets $members
}
for {set round 0} {$round < 40} {incr round} {
  array unset found
  foreach inst [array names neighbours] {
    if {[info exists zone($inst)]} continue
    set seen {}
    foreach index $neighbours($inst) {
      foreach other [lindex $nets $index] {
        if {[info exists zone($other)] && $zone($other) ni $seen} {
          lappend seen $zone($other)
        }
      }
    }
    if {[llength $seen] == 1} {
      set found($inst) [lindex $seen 0]
    }
  }
  if {![array size found]} break
  array set zone [array get found]
}

# Sum the cell area of each zone
foreach name [concat $zone_names free] {
  set area($name) 0.0
  set count($name) 0
}
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {[$cell isBlock]} continue
  set name [expr {[info exists zone($inst)] ? $zone($inst) : "free"}]
  set area($name) [expr {$area($name) + [um [$cell getWidth]] * [um [$cell getHeight]]}]
  incr count($name)
}
foreach name [concat $zone_names free] {
  puts [format "flow: zone %-6s %6d cells %8.1f um2" $name $count($name) $area($name)]
}

# Align slices with the sites and with the tracks of every pin layer across
# the edge, so that the mirrored copies land on track too
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(SITE)]
  if {$site ne "NULL"} break
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set grid $site_width
foreach name $pin_layers {
  set layer [$tech findLayer $name]
  if {[$layer getDirection] ne "VERTICAL"} {
    utl::error FLW 106 "slice pin layer $name runs along the pin edge"
  }
  set pitch [$layer getPitch]
  set grid [expr {$grid / [gcd $grid $pitch] * $pitch}]
}
proc snap_up {value step} {
  return [expr {int(ceil(double($value) / $step)) * $step}]
}
proc snap_down {value step} {
  return [expr {int(floor(double($value) / $step)) * $step}]
}
set pair_pitch [snap_down [expr {$slice_width + [dbu $::env(TOP_CHANNEL_MAX)]}] $grid]
set channel [expr {$pair_pitch - $slice_width}]

# Find the number of signals that cross a north-south line through the band,
# at 2.5 um steps. Slice pins count at their own x, other cells at their
# zone's centre, ports at their edge, and unassigned cells not at all.
proc busiest_crossing {west_width east_width die_width} {
  global block slice_width pair_pitch zone
  set centre(west) [expr {$west_width / 2.0}]
  set centre(east) [expr {$die_width - $east_width / 2.0}]
  set centre(centre) [expr {$die_width / 2.0}]
  foreach pair {0 1 2 3} {
    set centre(pair$pair) [expr {$west_width + $pair * $pair_pitch + $slice_width / 2.0}]
  }
  set lines {}
  for {set x 2500} {$x < $die_width} {incr x 2500} {
    lappend lines $x
    set crossing($x) 0
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set xs {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        regexp {(\d+)$} [$inst getName] -> index
        set box [[lindex [[$iterm getMTerm] getMPins] 0] getBBox]
        lappend xs [expr {$west_width + ($index / 2) * $pair_pitch + ([$box xMin] + [$box xMax]) / 2}]
      } elseif {[info exists zone($inst)]} {
        lappend xs $centre($zone($inst))
      }
    }
    foreach bterm [$net getBTerms] {
      lappend xs [expr {[bterm_side [$bterm getName]] eq "west" ? 0 : $die_width}]
    }
    if {[llength $xs] < 2} continue
    set low [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    foreach x $lines {
      if {$x > $low && $x < $high} {
        incr crossing($x)
      }
    }
  }
  set most 0
  set where 0
  foreach x $lines {
    if {$crossing($x) > $most} {
      set most $crossing($x)
      set where $x
    }
  }
  return [list $most $where]
}

# Put the scan ports of chains that lie in the east half on the east edge,
# so that their outputs, which are timed in the functional mode too, stay short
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

# Sort a port onto its edge
proc bterm_side {name} {
  set base [regsub {\[\d+\]$} $name {}]
  if {$base eq $::env(PIN_CLOCK)} {
    return west
  }
  if {[scan_side $name] ne ""} {
    return [scan_side $name]
  }
  foreach side {west east} {
    foreach pattern $::env(TOP_PIN_[string toupper $side]) {
      if {[string match $pattern $base]} {
        return $side
      }
    }
  }
  utl::error FLW 107 "port $name belongs to no edge"
}

# Size the strip. The end regions span its full height, so their widths
# depend on the band, and the band on where the ends put their cells. Three
# rounds settle both to the grid. The aspect is fixed by the SoC, so the band
# is the one that gives it, and it must hold the band's wiring: a band that
# needs more is paid for with a lower, wider slice, never with the aspect.
set tracks_per_um 0.0
foreach {name share} $::env(TOP_SPINE_TRACK_USE) {
  set tracks_per_um [expr {$tracks_per_um + $share / [um [[$tech findLayer $name] getPitch]]}]
}
set utilization [expr {$::env(TOP_END_UTILIZATION) / 100.0}]
set core_x [snap_up [dbu $::env(TOP_CORE_MARGIN)] $grid]
set core_y [snap_up [dbu $::env(TOP_CORE_MARGIN)] $row_height]
set band [expr {2 * $row_height * 80}]
for {set round 0} {$round < 3} {incr round} {
  set height [expr {2 * $slice_height + $band}]
  set west_width [snap_up [dbu [expr {$area(west) / ([um $height] * $utilization)}]] $grid]
  set east_width [snap_up [dbu [expr {$area(east) / ([um $height] * $utilization)}]] $site_width]
  set width [expr {$west_width + 4 * $slice_width + 3 * $channel + $east_width}]
  lassign [busiest_crossing $west_width $east_width $width] signals line
  set wiring_band [snap_up [dbu [expr {$signals / $tracks_per_um}]] [expr {2 * $row_height}]]
  set aspect_band [expr {($width + 2 * $core_x) / $::env(TOP_ASPECT_RATIO) - 2 * ($slice_height + $core_y)}]
  set aspect_band [snap_up $aspect_band [expr {2 * $row_height}]]
  set band $aspect_band
}
if {$wiring_band > $aspect_band} {
  utl::error FLW 108 [format "the spine band needs %.3f um for its wiring, but %.1f:1 leaves %.3f um: make the slice lower and wider" \
    [um $wiring_band] $::env(TOP_ASPECT_RATIO) [um $aspect_band]]
}
set height [expr {2 * $slice_height + $band}]
set die_width [expr {$width + 2 * $core_x}]
set die_height [expr {$height + 2 * $core_y}]
puts [format "flow: west region %.3f um for %.1f um2 at %d%%, east region %.3f um for %.1f um2" \
  [um $west_width] $area(west) $::env(TOP_END_UTILIZATION) [um $east_width] $area(east)]
puts [format "flow: %d signals cross the band at x = %.1f um, on %.2f usable tracks per um: %.3f um" \
  $signals [um $line] $tracks_per_um [um $wiring_band]]
puts [format "flow: band %.3f um for %.1f:1, of which the wiring needs %.3f um, channels %.3f um" \
  [um $band] $::env(TOP_ASPECT_RATIO) [um $wiring_band] [um $channel]]
puts [format "flow: core %.3f x %.3f um = %.3f + 4 x %.3f + 3 x %.3f + %.3f by 2 x %.3f + %.3f" \
  [um $width] [um $height] [um $west_width] [um $slice_width] [um $channel] [um $east_width] \
  [um $slice_height] [um $band]]
set aspect [expr {double($die_width) / $die_height}]
puts [format "flow: die %.3f x %.3f um with margins of %.3f and %.3f um, %.3f:1" \
  [um $die_width] [um $die_height] [um $core_x] [um $core_y] $aspect]
if {abs($aspect - $::env(TOP_ASPECT_RATIO)) > $::env(TOP_ASPECT_TOLERANCE)} {
  utl::error FLW 109 [format "the die is %.3f:1, not %.1f:1 within %.2f" $aspect $::env(TOP_ASPECT_RATIO) $::env(TOP_ASPECT_TOLERANCE)]
}

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 [um $die_width] [um $die_height]] \
  -core_area [list [um $core_x] [um $core_y] [um [expr {$core_x + $width}]] [um [expr {$core_y + $height}]]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Place the slices, south row at the core's south edge and north row at its
# north edge, pair k at the k-th pitch from the west region
foreach index $slices {
  set pair [expr {$index / 2}]
  set side [expr {$index % 2 ? "north" : "south"}]
  set x [expr {$core_x + $west_width + $pair * $pair_pitch}]
  set y [expr {$core_y + ($side eq "south" ? 0 : $height - $slice_height)}]
  place_macro -macro_name [$slice($index) getName] -orientation $orient($side) -location [list [um $x] [um $y]]
  $slice($index) setPlacementStatus FIRM
  set box [$slice($index) getBBox]
  puts [format "flow: %s pair %d %s %s at (%.3f %.3f) to (%.3f %.3f)" [$slice($index) getName] $pair $side \
    [$slice($index) getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Check that each slice sits on the grid, inside the core and with every
# signal pin on a track of its layer and on the spine-facing edge
foreach name $pin_layers {
  set tracks($name) [lsort -integer -unique [[$block findTrackGrid [$tech findLayer $name]] getGridX]]
}
set core [$block getCoreArea]
foreach index $slices {
  set inst $slice($index)
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $row_height} {
    utl::error FLW 110 "[$inst getName] is off the grid at ($x $y)"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 111 "[$inst getName] lies outside the core"
  }
  set spine_y [expr {$index % 2 ? [$box yMin] : [$box yMax]}]
  set off_track 0
  set off_edge 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [[$shape getTechLayer] getName]
        break
      }
      break
    }
    set pin [$iterm getBBox]
    set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {[lsearch -sorted -integer -exact $tracks($layer) $centre] < 0} {
      incr off_track
    }
    if {[$pin yMin] != $spine_y && [$pin yMax] != $spine_y} {
      incr off_edge
    }
  }
  if {$off_track || $off_edge} {
    utl::error FLW 112 "[$inst getName]: $off_track pins off track, $off_edge pins away from the spine"
  }
}
progress "slices on the grid, pins on track and facing the spine"

# Keep cells out of a halo around each slice
set halo [dbu $::env(MACRO_HALO)]
foreach index $slices {
  set box [$slice($index) getBBox]
  odb::dbBlockage_create $block [expr {max(0, [$box xMin] - $halo)}] [expr {max(0, [$box yMin] - $halo)}] \
    [expr {min($die_width, [$box xMax] + $halo)}] [expr {min($die_height, [$box yMax] + $halo)}]
}

# Cut the rows at the halos and add end caps and taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Fence each zone. The end regions keep a channel at their inner edge and the
# pair fences leave part of each pair's length free, so that unassigned logic,
# repeaters and clock buffers have room in the band. The centre fence is
# sized by its area at the fence utilization and cut out of the pair fence
# that it overlaps.
set band_low [expr {$core_y + $slice_height + $halo}]
set band_high [expr {$core_y + $height - $slice_height - $halo}]
set fence(west) [list $core_x $core_y [expr {$core_x + $west_width - $halo}] [expr {$core_y + $height}]]
set fence(east) [list [expr {$core_x + $width - $east_width + $halo}] $core_y [expr {$core_x + $width}] [expr {$core_y + $height}]]
set fence_utilization [expr {$::env(TOP_FENCE_UTILIZATION) / 100.0}]
set centre_width [snap_up [dbu [expr {$area(centre) / ($fence_utilization * [um [expr {$band_high - $band_low}]])}]] $site_width]
set centre_width [expr {max($centre_width, $channel)}]
set centre_x [snap_down [expr {$die_width / 2 - $centre_width / 2}] $site_width]
set fence(centre) [list $centre_x $band_low [expr {$centre_x + $centre_width}] $band_high]
set margin [snap_up [expr {$::env(TOP_FENCE_END_MARGIN) * $slice_width}] $site_width]
foreach pair {0 1 2 3} {
  set left [expr {$core_x + $west_width + $pair * $pair_pitch + $margin}]
  set right [expr {$core_x + $west_width + $pair * $pair_pitch + $slice_width - $margin}]
  set middle [expr {($left + $right) / 2}]
  lassign $fence(centre) centre_left - centre_right -
  if {$centre_left < $right && $centre_right > $left} {
    if {$middle > $centre_right} {
      set left [expr {$centre_right + $halo}]
    } else {
      set right [expr {$centre_left - $halo}]
    }
  }
  set fence(pair$pair) [list $left $band_low $right $band_high]
}
foreach name $zone_names {
  lassign $fence($name) x1 y1 x2 y2
  set fence_area [expr {[um [expr {$x2 - $x1}]] * [um [expr {$y2 - $y1}]]}]
  if {$area($name) > $fence_utilization * $fence_area} {
    utl::error FLW 113 [format "zone %s needs %.1f um2 at most %d%% of its %.1f um2 fence" \
      $name $area($name) $::env(TOP_FENCE_UTILIZATION) $fence_area]
  }
  set region [odb::dbRegion_create $block fence_$name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group($name) [odb::dbGroup_create $region fence_$name]
  puts [format "flow: fence %-6s (%.3f %.3f) to (%.3f %.3f), %.0f%% full" $name \
    [um $x1] [um $y1] [um $x2] [um $y2] [expr {100.0 * $area($name) / $fence_area}]]
}
foreach inst [array names zone] {
  if {[[$inst getMaster] isBlock]} continue
  $group($zone($inst)) addInst $inst
}

# Place the clock pin at the middle of the west edge and the other signal
# pins on the short edges only
set pin_names(west) {}
set pin_names(east) {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] eq $::env(PIN_CLOCK)} continue
  lappend pin_names([bterm_side [$bterm getName]]) [$bterm getName]
}
set_io_pin_constraint -pin_names $pin_names(west) -region left:*
set_io_pin_constraint -pin_names $pin_names(east) -region right:*
# The clock pin takes the trunk's width, five times the minimum: the kit's
# width table holds only odd multiples on M6, and a short pin of twice the
# minimum broke M6.W.3 in T6
place_pin -pin_name $::env(PIN_CLOCK) -layer $::env(PIN_CLOCK_LAYER) -location [list 0 [um [expr {$die_height / 2}]]] \
  -pin_size {0.240 0.160} -force_to_die_boundary
set vertical {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "VERTICAL" && [$layer getRoutingLevel] <= 7} {
    lappend vertical [$layer getName]
  }
}
place_pins -hor_layers $::env(TOP_PIN_LAYERS) -ver_layers [lindex $vertical end] \
  -exclude top:* -exclude bottom:* -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# Count the pins on each edge and layer, and fail on a pin off its edge
foreach side {west east north south} {
  set on_edge($side) 0
}
set wrong {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set layer ""
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
    }
  }
  if {[$box xMin] == 0} {
    set side west
  } elseif {[$box xMax] == $die_width} {
    set side east
  } elseif {[$box yMin] == 0} {
    set side south
  } else {
    set side north
  }
  incr on_edge($side)
  incr on_layer($side,$layer)
  if {$side ne [bterm_side [$bterm getName]] || $layer ni $::env(TOP_PIN_LAYERS)} {
    lappend wrong "[$bterm getName] ($side $layer)"
  }
}
foreach side {west east north south} {
  set split {}
  foreach layer $::env(TOP_PIN_LAYERS) {
    lappend split "$layer [expr {[info exists on_layer($side,$layer)] ? $on_layer($side,$layer) : 0}]"
  }
  puts "flow: $on_edge($side) pins on the $side edge ([join $split {, }])"
}
if {[llength $wrong]} {
  utl::error FLW 114 "[llength $wrong] pins off their edge or layer, such as [lrange $wrong 0 4]"
}

write_stage 2_1_floorplan
