# Floorplan check of the top level

# Targets of the top that the limits file does not hold
set channel_limit 12.0
set row_orientation(south) R0
set row_orientation(north) MX
set slice_count 8
set slice_chains 8
set top_chains(core_clk) 4
set top_chains(reg_clk) 1

set failures 0

proc fail {text} {
  puts "check_top_floorplan: FAIL $text"
  incr ::failures
}

proc pass {text} {
  puts "check_top_floorplan: ok   $text"
}

proc note {text} {
  puts "check_top_floorplan: note $text"
}

proc finish {} {
  if {$::failures} {
    puts "check_top_floorplan: $::failures failures"
    exit 1
  }
  puts "check_top_floorplan: all checks passed"
  exit 0
}

# Read the limits file
set database $::env(CHECK_DATABASE)
set limits_file $::env(CHECK_LIMITS)
foreach file [list $database $limits_file] {
  if {![file exists $file]} {
    fail "missing $file"
    finish
  }
}
puts "check_top_floorplan: reading $limits_file"
set reader {
import sys, tomllib
with open(sys.argv[1], "rb") as handle:
    limits = tomllib.load(handle)
for key, value in limits.get("routing", {}).items():
    print(f"routing\t{key}\t{value}")
for goal in limits.get("goal", []):
    for key in ("min", "max", "value"):
        if key in goal:
            print(f"goal\t{goal['figure']}\t{key}\t{goal[key]}")
}
if {[catch {exec $::env(CHECK_PYTHON) -c $reader $limits_file} text]} {
  fail "cannot read $limits_file: $text"
  finish
}
foreach line [split $text \n] {
  if {$line eq ""} continue
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    routing {
      set routing([lindex $fields 1]) [lindex $fields 2]
    }
    goal {
      set goal([lindex $fields 1],[lindex $fields 2]) [lindex $fields 3]
    }
    default {
      fail "unparsed line from $limits_file: $line"
    }
  }
}
foreach key {top_layer top_supply_layer} {
  if {![info exists routing($key)]} {
    fail "no $key in the \[routing\] table of $limits_file"
  }
}
foreach figure {die_aspect_ratio die_area_um2} {
  if {![info exists goal($figure,min)] && ![info exists goal($figure,max)]} {
    fail "no \[\[goal\]\] $figure with a bound in $limits_file"
  }
}
if {[info exists goal(die_aspect_ratio,value)] && \
    [string map {{ } {}} $goal(die_aspect_ratio,value)] ne "die_width_um/die_height_um"} {
  fail "die_aspect_ratio is defined as $goal(die_aspect_ratio,value), not die_width_um / die_height_um"
}
if {$failures} {
  finish
}

# Test a figure against the bounds of its goal
proc within_goal {figure value} {
  set ok 1
  set bounds {}
  if {[info exists ::goal($figure,min)]} {
    set ok [expr {$ok && $value >= $::goal($figure,min)}]
    lappend bounds "at least $::goal($figure,min)"
  }
  if {[info exists ::goal($figure,max)]} {
    set ok [expr {$ok && $value <= $::goal($figure,max)}]
    lappend bounds "at most $::goal($figure,max)"
  }
  return [list $ok [join $bounds " and "]]
}

puts "check_top_floorplan: reading $database"
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc microns {value} {
  return [expr {$value / double($::units)}]
}

proc level_of {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    return ""
  }
  return [$layer getRoutingLevel]
}

# Find whether this stage comes after the power grid, from the stage number
# that begins the database's name (the grid is 2_3)
if {![regexp {^(\d+)_(?:(\d+)_)?[a-z]\w*\.odb$} [file tail $database] -> major minor]} {
  fail "cannot tell the stage of [file tail $database]"
  finish
}
if {$minor eq ""} {
  set minor 0
}
set after_grid [expr {$major > 2 || ($major == 2 && $minor >= 3)}]

# Check the outline against the goals
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set aspect [expr {$die_width / $die_height}]
lassign [within_goal die_aspect_ratio $aspect] ok bounds
set text [format "die aspect %.3f:1 (%.3f x %.3f um), goal %s" $aspect $die_width $die_height $bounds]
if {$ok} {
  pass $text
} else {
  fail $text
}
set die_area [expr {$die_width * $die_height}]
lassign [within_goal die_area_um2 $die_area] ok bounds
set text [format "die area %.1f um2, goal %s" $die_area $bounds]
if {$ok} {
  pass $text
} else {
  fail $text
}
set low [expr {$::env(TOP_ASPECT_RATIO) - $::env(TOP_ASPECT_TOLERANCE)}]
set high [expr {$::env(TOP_ASPECT_RATIO) + $::env(TOP_ASPECT_TOLERANCE)}]
lassign [within_goal die_aspect_ratio $low] low_ok bounds
lassign [within_goal die_aspect_ratio $high] high_ok bounds
set text "TOP_ASPECT_RATIO $::env(TOP_ASPECT_RATIO) within $::env(TOP_ASPECT_TOLERANCE)"
if {$low_ok && $high_ok} {
  pass "$text stays inside the goal, $bounds"
} else {
  fail "$text reaches outside the goal, $bounds"
}

# Find the slices and sort them into rows by their centre
set slices {}
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SLICE_MASTER)} continue
  lappend slices $inst
}
if {[llength $slices] != $slice_count} {
  fail "[llength $slices] instances of $::env(SLICE_MASTER), expected $slice_count"
}
set columns {}
foreach inst $slices {
  set box [$inst getBBox]
  set row [expr {([$box yMin] + [$box yMax]) / 2 < $middle_y ? "south" : "north"}]
  set name [$inst getName]
  set spine_y [expr {$row eq "south" ? [$box yMax] : [$box yMin]}]

  # Hold the slice to its row's orientation and to the core
  set problems {}
  if {[$inst getOrient] ne $row_orientation($row)} {
    lappend problems "[$inst getOrient], not $row_orientation($row)"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "[$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }

  # Count the signal pins that miss the spine-facing edge
  set pins 0
  set away {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    incr pins
    set pin [$iterm getBBox]
    if {[$pin yMin] != $spine_y && [$pin yMax] != $spine_y} {
      lappend away [[$iterm getMTerm] getName]
    }
  }
  if {$pins == 0} {
    lappend problems "no signal pins"
  } elseif {[llength $away]} {
    lappend problems "[llength $away] of $pins pins away from the spine, such as [lindex $away 0]"
  }
  set text [format "%s %s row %s at (%.3f %.3f), %d pins on the spine-facing edge" $name $row \
    [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] [expr {$pins - [llength $away]}]]
  if {[llength $problems]} {
    fail "$text: [join $problems {, }]"
  } else {
    pass $text
  }
  dict lappend columns [$box xMin] $row
  set column_end([$box xMin]) [$box xMax]
}

# Check the columns: one south and one north slice each, and narrow channels
set starts [lsort -integer [dict keys $columns]]
foreach start $starts {
  if {[lsort [dict get $columns $start]] ne {north south}} {
    fail [format "column at x = %.3f um holds rows %s, not one south and one north slice" \
      [microns $start] [dict get $columns $start]]
  }
}
if {$::env(TOP_CHANNEL_MAX) > $channel_limit} {
  fail "TOP_CHANNEL_MAX is $::env(TOP_CHANNEL_MAX) um, over $channel_limit um"
} else {
  pass "TOP_CHANNEL_MAX $::env(TOP_CHANNEL_MAX) um is at most $channel_limit um"
}
set channels {}
foreach west [lrange $starts 0 end-1] east [lrange $starts 1 end] {
  lappend channels [format %.3f [microns [expr {$east - $column_end($west)}]]]
}
if {[llength $starts] < 2} {
  fail "[llength $starts] slice columns, no channel to measure"
} else {
  set widest [tcl::mathfunc::max {*}$channels]
  set narrowest [tcl::mathfunc::min {*}$channels]
  set text "channels between [llength $starts] columns: $channels um"
  if {$widest > $::env(TOP_CHANNEL_MAX) || $widest > $channel_limit} {
    fail "$text, over [expr {min($::env(TOP_CHANNEL_MAX), $channel_limit)}] um"
  } elseif {$narrowest <= 0} {
    fail "$text, columns overlap"
  } else {
    pass $text
  }
}
note [format "core %.3f x %.3f um" [microns [$core dx]] [microns [$core dy]]]

# Check the keep-outs: a blockage over each slice's halo and no cell in it
set halo [expr {round($::env(MACRO_HALO) * $units)}]
set halo_boxes {}
foreach inst $slices {
  set box [$inst getBBox]
  set x0 [expr {max([$die xMin], [$box xMin] - $halo)}]
  set y0 [expr {max([$die yMin], [$box yMin] - $halo)}]
  set x1 [expr {min([$die xMax], [$box xMax] + $halo)}]
  set y1 [expr {min([$die yMax], [$box yMax] + $halo)}]
  lappend halo_boxes [list [$inst getName] $x0 $y0 $x1 $y1]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= $x0 && [$area yMin] <= $y0 && [$area xMax] >= $x1 && [$area yMax] >= $y1} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "no placement blockage covers [$inst getName] and its $::env(MACRO_HALO) um halo"
  }
}
set intruders 0
foreach other [$block getInsts] {
  if {[[$other getMaster] isBlock] || ![$other isPlaced]} continue
  set cell [$other getBBox]
  set cx0 [$cell xMin]
  set cy0 [$cell yMin]
  set cx1 [$cell xMax]
  set cy1 [$cell yMax]
  foreach halo_box $halo_boxes {
    lassign $halo_box name x0 y0 x1 y1
    if {$cx0 < $x1 && $cx1 > $x0 && $cy0 < $y1 && $cy1 > $y0} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$other getName] lies in the halo of $name"
      }
    }
  }
}
if {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells in the halos"
} elseif {$intruders == 0} {
  pass "no placed cell in the $::env(MACRO_HALO) um halos of the slices"
}

# Sort a port into its group of the settings
proc group_of {name} {
  set base [regsub {\[\d+\]$} $name {}]
  if {$base eq $::env(PIN_CLOCK)} {
    return west
  }
  if {[regexp "^($::env(SCAN_IN)|$::env(SCAN_OUT))\\\[(\\d+)\\\]\$" $name -> - index]} {
    foreach {first last} $::env(TOP_SCAN_EAST_CHAINS) {
      if {$index >= $first && $index <= $last} {
        return east
      }
    }
    return west
  }
  foreach side {west east} {
    foreach pattern $::env(TOP_PIN_[string toupper $side]) {
      if {[string match $pattern $base]} {
        return $side
      }
    }
  }
  return ""
}

# Check the pin layers of the settings against the top routing layer
set top_level [level_of $routing(top_layer)]
if {$top_level eq ""} {
  fail "top_layer $routing(top_layer) is no routing layer of the kit"
  finish
}
foreach setting {TOP_PIN_LAYERS PIN_CLOCK_LAYER} {
  set high {}
  foreach layer $::env($setting) {
    if {[level_of $layer] eq "" || [level_of $layer] > $top_level} {
      lappend high $layer
    }
  }
  if {[llength $high]} {
    fail "$setting $::env($setting) holds $high, above $routing(top_layer) or unknown"
  } else {
    pass "$setting $::env($setting) at or below $routing(top_layer)"
  }
}

# Check every signal pin: placed on a short edge, in its group's edge and on
# a pin layer of the settings
foreach side {west east north south inside} {
  set on_edge($side) 0
}
set misplaced 0
set clock_box ""
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set group [group_of $name]
  set layers $::env(TOP_PIN_LAYERS)
  if {$name eq $::env(PIN_CLOCK)} {
    set layers $::env(PIN_CLOCK_LAYER)
  }
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr shapes
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] == [$die xMin]} {
        set side west
      } elseif {[$box xMax] == [$die xMax]} {
        set side east
      } elseif {[$box yMin] == [$die yMin]} {
        set side south
      } elseif {[$box yMax] == [$die yMax]} {
        set side north
      } else {
        set side inside
      }
      incr on_edge($side)
      incr on_layer($side,$layer)
      set problems {}
      if {$side ni {west east}} {
        lappend problems "on the $side edge"
      } elseif {$group eq ""} {
        lappend problems "in no pin group of the settings"
      } elseif {$side ne $group} {
        lappend problems "on the $side edge, its group is $group"
      }
      if {$layer ni $layers} {
        lappend problems "on $layer, not $layers"
      }
      if {[llength $problems]} {
        incr misplaced
        if {$misplaced <= 10} {
          fail "pin $name [join $problems {, }]"
        }
      }
      if {$name eq $::env(PIN_CLOCK)} {
        set clock_box $box
        set clock_side $side
      }
    }
  }
  if {$shapes == 0} {
    incr misplaced
    fail "pin $name is not placed"
  }
}
foreach side {west east north south inside} {
  set split {}
  foreach layer [lsort [array names on_layer $side,*]] {
    lappend split "[lindex [split $layer ,] 1] $on_layer($layer)"
  }
  set text "$on_edge($side) pin shapes on the $side edge"
  if {[llength $split]} {
    append text " ([join $split {, }])"
  }
  if {$side in {west east}} {
    note $text
  } elseif {$on_edge($side)} {
    fail $text
  }
}
if {$misplaced > 10} {
  fail "[expr {$misplaced - 10}] more pins off their edge or layer"
} elseif {$misplaced == 0} {
  pass "every signal pin on the west or east edge of its group, on $::env(TOP_PIN_LAYERS)"
}

# Check the clock pin: west edge, near the middle
if {$clock_box eq ""} {
  fail "no clock pin $::env(PIN_CLOCK)"
} else {
  set offset [microns [expr {abs(([$clock_box yMin] + [$clock_box yMax]) / 2 - $middle_y)}]]
  set text [format "clock pin %s on the %s edge, %.3f um from its middle" $::env(PIN_CLOCK) $clock_side $offset]
  if {$clock_side ne "west" || $offset > 1.0} {
    fail $text
  } else {
    pass $text
  }
}

# Check the scan ports and the chains of the settings
set planned 0
foreach {root count} $::env(SCAN_CHAINS) {
  incr planned $count

  # Name the register clock's chain by its clock, since it is rooted at the gate
  set clock [expr {[string match *GCLK $root] ? "reg_clk" : $root}]
  if {![info exists top_chains($clock)] || $top_chains($clock) != $count} {
    fail "SCAN_CHAINS plans $count chains on $root"
  }
}
set chains [expr {$slice_count * $slice_chains + $planned}]
if {$::env(SCAN_FIRST_CHAIN) != $slice_count * $slice_chains} {
  fail "SCAN_FIRST_CHAIN is $::env(SCAN_FIRST_CHAIN), not [expr {$slice_count * $slice_chains}]"
}
set missing {}
foreach port [list $::env(SCAN_IN) $::env(SCAN_OUT)] {
  for {set chain 0} {$chain < $chains} {incr chain} {
    if {[$block findBTerm "$port\[$chain\]"] eq "NULL"} {
      lappend missing "$port\[$chain\]"
    }
  }
  if {[$block findBTerm "$port\[$chains\]"] ne "NULL"} {
    lappend missing "$port\[$chains\] (extra)"
  }
}
if {[llength $missing]} {
  fail "[llength $missing] scan ports wrong, such as [lindex $missing 0]"
} else {
  pass "$chains scan_in and scan_out ports: $slice_count slices of $slice_chains chains and $planned top chains"
}

# Check the routing settings against the top routing layer
foreach setting {SIGNAL_LAYERS CLOCK_LAYERS TRUNK_NDR_LAYERS TOP_SIGNAL_WIRE_LAYER} {
  set layers [split [string map {- " "} $::env($setting)] " "]
  set high {}
  foreach layer $layers {
    if {[level_of $layer] eq "" || [level_of $layer] > $top_level} {
      lappend high $layer
    }
  }
  if {[llength $high]} {
    fail "$setting $::env($setting) reaches $high, above $routing(top_layer) or unknown"
  } else {
    pass "$setting $::env($setting) at or below $routing(top_layer)"
  }
}

# Check the supply wires: none above the top supply layer, and straps on
# every layer above the signal layers once the grid is built
set supply_level [level_of $routing(top_supply_layer)]
if {$supply_level eq "" || $supply_level <= $top_level} {
  fail "top_supply_layer $routing(top_supply_layer) is no routing layer above $routing(top_layer)"
  finish
}
set strap_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level && [$layer getRoutingLevel] <= $supply_level} {
    lappend strap_layers [$layer getName]
  }
}
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
        if {[$layer getName] in $strap_layers} {
          incr straps([$net getName],[$layer getName])
        }
      }
      if {[$layer getRoutingLevel] > $supply_level} {
        lappend high "[$net getName] [$layer getName]"
      } elseif {[$layer getRoutingLevel] > $top_level && [$net getSigType] ni {POWER GROUND}} {
        lappend high "[$net getName] [$layer getName]"
      }
    }
  }
}
if {[llength $high]} {
  fail "[llength $high] special wires above their layers, such as [lindex $high 0]"
} else {
  pass "no special wire above $routing(top_supply_layer), and none but supplies above $routing(top_layer)"
}
set counts {}
set absent {}
foreach net {VDD VSS} {
  foreach layer $strap_layers {
    set count [expr {[info exists straps($net,$layer)] ? $straps($net,$layer) : 0}]
    lappend counts "$net $layer $count"
    if {$count == 0} {
      lappend absent "$net $layer"
    }
  }
}
if {!$after_grid} {
  if {[llength $absent] != [llength $counts]} {
    note "supply straps before the grid stage: [join $counts {, }]"
  }
  note "no power grid before stage 2_3, so the $strap_layers straps are checked from 2_3_pdn on"
} elseif {[llength $absent]} {
  fail "supply straps missing after the grid: [join $counts {, }]"
} else {
  pass "supply straps on $strap_layers: [join $counts {, }]"
}

finish
