# Partition pins

# Place the clock pin at the middle of the spine-facing edge, and the west,
# middle and east groups of the level's settings along the same edge
proc place_partition_pins {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set clock_pin $::env(PIN_CLOCK)

  # Sort every signal pin into its group
  set groups {west middle east}
  foreach group $groups {
    set members($group) {}
  }
  set unsorted {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {$name eq $clock_pin} continue
    set base [regsub {\[\d+\]$} $name {}]
    set found ""
    foreach group $groups {
      foreach pattern $::env(PIN_[string toupper $group]) {
        if {[string match $pattern $base]} {
          set found $group
          break
        }
      }
      if {$found ne ""} break
    }
    if {$found eq ""} {
      lappend unsorted $name
    } else {
      lappend members($found) $name
    }
  }
  if {[llength $unsorted]} {
    utl::error FLW 10 "pins in no group: [lrange $unsorted 0 9]"
  }

  # Centre the middle group on the clock pin, sized by its share of the pins,
  # and give the west and east groups the rest of the edge on either side
  set total 0
  foreach group $groups {
    incr total [llength $members($group)]
  }
  set edge_left [expr {[$core xMin] / double($units)}]
  set edge_right [expr {[$core xMax] / double($units)}]
  set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $units}]
  set half [expr {($edge_right - $edge_left) * [llength $members(middle)] / double($total) / 2.0}]
  set region(west) [list $edge_left [expr {$middle - $half}]]
  set region(middle) [list [expr {$middle - $half}] [expr {$middle + $half}]]
  set region(east) [list [expr {$middle + $half}] $edge_right]
  foreach group $groups {
    if {![llength $members($group)]} continue
    lassign $region($group) left right
    set_io_pin_constraint -pin_names $members($group) -region [format "top:%.3f-%.3f" $left $right]
    puts [format "flow: %d %s pins on the north edge from %.1f to %.1f um" \
      [llength $members($group)] $group $left $right]
  }

  # Put the clock pin at the middle of the edge
  set edge_top [expr {[$die yMax] / double($units)}]
  place_pin -pin_name $clock_pin -layer $::env(PIN_CLOCK_LAYER) -location [list $middle $edge_top] \
    -pin_size {0.024 0.240} -force_to_die_boundary

  place_pins -hor_layers $::env(PIN_HORIZONTAL_LAYERS) -ver_layers $::env(PIN_VERTICAL_LAYERS) \
    -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
}
