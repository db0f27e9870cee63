# Floorplan and scan check of a placed partition

# Targets of the slice partition
set target_utilization 53.0
set utilization_ceiling 70.0
set top_layer M6
set supply_layer M6
set minimum_halo 2.0
set sram_orientations {MY R0 MY R0}
set scan_chains 8

set database $::env(CHECK_DATABASE)
set stat_file $::env(CHECK_STAT)
set failures 0

proc fail {text} {
  puts "check_floorplan: FAIL $text"
  incr ::failures
}

proc pass {text} {
  puts "check_floorplan: ok   $text"
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    return 99
  }
  return $number
}

if {![file exists $database] || ![file exists $stat_file]} {
  puts "check_floorplan: FAIL missing $database or $stat_file"
  exit 1
}
puts "check_floorplan: reading $database"
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Check the flow settings against the targets
if {$::env(CORE_UTILIZATION) != $target_utilization} {
  fail "CORE_UTILIZATION is $::env(CORE_UTILIZATION), target $target_utilization"
} else {
  pass "CORE_UTILIZATION is $target_utilization"
}
foreach setting {SIGNAL_LAYERS CLOCK_LAYERS} {
  set upper [lindex [split $::env($setting) -] end]
  if {[layer_number $upper] > [layer_number $top_layer]} {
    fail "$setting $::env($setting) reaches above $top_layer"
  } else {
    pass "$setting $::env($setting) stays at or below $top_layer"
  }
}
if {$::env(SUPPLY_PIN_LAYER) ne $supply_layer} {
  fail "SUPPLY_PIN_LAYER is $::env(SUPPLY_PIN_LAYER), target $supply_layer"
}
if {$::env(MACRO_HALO) < $minimum_halo} {
  fail "MACRO_HALO is $::env(MACRO_HALO) um, below $minimum_halo"
}

# Check that the outline follows from the synthesized area at the target
set stat [open $stat_file]
set synthesized ""
foreach line [split [read $stat] \n] {
  if {[regexp {Chip area for top module '\\?[^']*':\s+([0-9.eE+-]+)} $line -> area]} {
    set synthesized $area
  }
}
close $stat
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
if {$synthesized eq ""} {
  fail "no top-module area in $stat_file"
} else {
  set outline_utilization [expr {100.0 * $synthesized / $core_area}]
  if {abs($outline_utilization - $target_utilization) > 1.0} {
    fail [format "synthesized area %.1f um2 fills %.1f%% of the core, target %.1f%%" \
      $synthesized $outline_utilization $target_utilization]
  } else {
    pass [format "synthesized area %.1f um2 fills %.1f%% of the %.1f x %.1f um core" \
      $synthesized $outline_utilization [microns [$core dx]] [microns [$core dy]]]
  }
}

# Check the placed utilization: cells, taps and macros over the core
set placed_area 0.0
set unplaced {}
set srams {}
set flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend srams $inst
  }
  if {[string match SDF* [$master getName]]} {
    incr flops
  } elseif {[string match DFF* [$master getName]]} {
    lappend plain_flops [$inst getName]
  }
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
}
if {[llength $unplaced]} {
  fail "[llength $unplaced] instances are not placed, such as [lindex $unplaced 0]"
}
set utilization [expr {100.0 * $placed_area / $core_area}]
if {$utilization > $utilization_ceiling} {
  fail [format "placed utilization %.1f%% exceeds %.1f%%" $utilization $utilization_ceiling]
} else {
  pass [format "placed utilization %.1f%%" $utilization]
}

# Check the SRAMs: flush with the north edge, paired MY and R0 around a column
proc sram_index {inst} {
  regexp {\\?\[(\d+)\\?\]} [$inst getName] -> index
  return $index
}
set srams [lsort -command {apply {{a b} {expr {[sram_index $a] - [sram_index $b]}}}} $srams]
set m4_pitch [microns [[[[ord::get_db] getTech] findLayer M4] getPitch]]
if {[llength $srams] != [llength $sram_orientations]} {
  fail "[llength $srams] SRAMs, expected [llength $sram_orientations]"
} else {
  foreach sram $srams orientation $sram_orientations {
    set name [$sram getName]
    set box [$sram getBBox]
    if {[$sram getOrient] ne $orientation} {
      fail "$name is [$sram getOrient], expected $orientation"
    } elseif {[$box yMax] > [$core yMax] || [microns [expr {[$core yMax] - [$box yMax]}]] > $m4_pitch} {
      fail "$name is not flush with the north edge of the core"
    } elseif {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin]} {
      fail "$name lies outside the core"
    } elseif {[$sram getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "$name is [$sram getPlacementStatus], not fixed"
    } else {
      pass "$name $orientation, flush with the north edge"
    }
  }
  foreach {west east} $srams {
    set gap [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    if {abs($gap - $::env(SRAM_COLUMN)) > 0.1} {
      fail [format "column between %s and %s is %.2f um, expected %s" [$west getName] [$east getName] $gap $::env(SRAM_COLUMN)]
    } else {
      pass [format "pin edges of %s and %s face a %.1f um column" [$west getName] [$east getName] $gap]
    }
  }
}

# Check the keep-outs: no cell within the halo of an SRAM
set halo [expr {round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
set intruders 0
foreach sram $srams {
  set box [$sram getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] lies in the halo of [$sram getName]"
      }
    }
  }
}
if {$intruders == 0} {
  pass "no cell in the $::env(MACRO_HALO) um halos"
} elseif {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells in the halos"
}

# Check the pins: signal pins on the south edge on the vertical pin layers,
# the clock at the middle, the west group west of it and the east group east
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set misplaced 0
set clock_x ""
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set base [regsub {\[\d+\]$} $name {}]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne $supply_layer} {
          fail "supply pin $name on $layer"
          incr misplaced
        }
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {[$box yMin] != [$die yMin]} {
        fail "$name is not on the south edge"
        incr misplaced
      } elseif {$name ne $::env(PIN_CLOCK) && $layer ni $::env(PIN_VERTICAL_LAYERS)} {
        fail "$name is on $layer"
        incr misplaced
      }
      if {$name eq $::env(PIN_CLOCK)} {
        set clock_x $x
      }
      foreach pattern $::env(PIN_WEST) {
        if {[string match $pattern $base] && $x > $middle} {
          fail "$name of the west group lies east of the middle"
          incr misplaced
        }
      }
      foreach pattern $::env(PIN_EAST) {
        if {[string match $pattern $base] && $x < $middle} {
          fail "$name of the east group lies west of the middle"
          incr misplaced
        }
      }
    }
  }
}
if {$clock_x eq ""} {
  fail "no clock pin $::env(PIN_CLOCK)"
} elseif {[microns [expr {abs($clock_x - $middle)}]] > 1.0} {
  fail [format "clock pin %.1f um from the middle of the edge" [microns [expr {abs($clock_x - $middle)}]]]
} else {
  pass "clock pin at the middle of the south edge"
}
if {$misplaced == 0} {
  pass "signal pins on the south edge in their groups, supply pins on $supply_layer"
}

# Check that no wire or via lies above the top layer
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[layer_number [$layer getName]] > [layer_number $top_layer]} {
        lappend high [$net getName]
        break
      }
    }
  }
}
if {[llength $high]} {
  fail "supply wires above $top_layer on [lsort -unique $high]"
} else {
  pass "supply wires at or below $top_layer"
}

# Check the scan flops: no plain flop, a scan input for each chain
if {[llength $plain_flops]} {
  fail "[llength $plain_flops] plain flops, such as [lindex $plain_flops 0]"
} else {
  pass "$flops scan flops and no plain flop"
}
set chains 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in*} [$bterm getName]]} {
    incr chains
  }
}
if {$chains != $scan_chains} {
  fail "$chains scan inputs, expected $scan_chains"
} else {
  pass "$scan_chains scan inputs"
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all checks passed"
exit 0
