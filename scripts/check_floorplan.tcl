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

# Check the SRAMs: flush with the south edge, paired MY and R0 around a column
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
    } elseif {[$box yMin] < [$core yMin] || [microns [expr {[$box yMin] - [$core yMin]}]] > $m4_pitch} {
      fail "$name is not flush with the south edge of the core"
    } elseif {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "$name lies outside the core"
    } elseif {[$sram getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "$name is [$sram getPlacementStatus], not fixed"
    } else {
      pass "$name $orientation, flush with the south edge"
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

# Check the pins: signal pins on the north edge on the vertical pin layers,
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
      if {[$box yMax] != [$die yMax]} {
        fail "$name is not on the north edge"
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
  pass "clock pin at the middle of the edge"
}
if {$misplaced == 0} {
  pass "signal pins on the north edge in their groups, supply pins on $supply_layer"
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

# Check the scan flops: no plain flop
if {[llength $plain_flops]} {
  fail "[llength $plain_flops] plain flops, such as [lindex $plain_flops 0]"
} else {
  pass "$flops scan flops and no plain flop"
}

proc is_buffer {inst} {
  return [string match {BUF*} [[$inst getMaster] getName]]
}

# Follow a net forward through buffers to the scan inputs and scan outputs
# that it reaches
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[string match "$::env(SCAN_OUT)\\\[*" [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $iterm]
      } elseif {[is_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

# Follow a net back through buffers to the port or pin that drives it
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [$inst getName]/[[$driver getMTerm] getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Check the chains: trace each from its scan input through SI and QN to its
# scan output. Each must reach the next flop alone, hold one clock domain,
# and not end on a synchronizer's first stage, and the chains must cover
# every scan flop with lengths that differ by one at most.
set chains $scan_chains
set planned 0
foreach {root count} $::env(SCAN_CHAINS) {
  incr planned $count
}
if {$planned != $scan_chains} {
  fail "SCAN_CHAINS plans $planned chains, target $scan_chains"
}
set visited [dict create]
set lengths {}
set broken 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in [$block findBTerm "$::env(SCAN_IN)\[$chain\]"]
  if {$scan_in eq "NULL"} {
    fail "no port $::env(SCAN_IN)\[$chain\]"
    incr broken
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set roots {}
  set last ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      fail "chain $chain reaches [llength $loads] scan pins after $length flops"
      incr broken
      break
    }
    lassign [lindex $loads 0] kind load
    if {$kind eq "port"} {
      if {[$load getName] ne "$::env(SCAN_OUT)\[$chain\]"} {
        fail "chain $chain ends on [$load getName]"
        incr broken
      }
      break
    }
    set inst [$load getInst]
    if {[dict exists $visited [$inst getName]]} {
      fail "chain $chain meets [$inst getName] a second time"
      incr broken
      break
    }
    dict set visited [$inst getName] $chain
    dict set roots [source_of [[$inst findITerm CLK] getNet]] 1
    set last [$inst getName]
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  lappend lengths $length
  if {[dict size $roots] > 1} {
    fail "chain $chain holds [dict size $roots] clock domains: [dict keys $roots]"
    incr broken
  }
  foreach pattern $::env(SCAN_SYNC_FIRST) {
    if {[string match $pattern $last]} {
      fail "chain $chain ends on the synchronizer stage $last"
      incr broken
    }
  }
}
if {[dict size $visited] != $flops} {
  fail "the chains hold [dict size $visited] of $flops scan flops"
} elseif {$broken == 0} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > 1} {
    fail "chain lengths $lengths differ by $spread"
  } else {
    pass "$chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops cover every scan flop"
  }
}

# Check that every scan enable comes from its port
set enables {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  dict set enables [source_of [[$inst findITerm SE] getNet]] 1
}
if {[dict keys $enables] ne [list $::env(SCAN_ENABLE)]} {
  fail "scan enables come from [lrange [dict keys $enables] 0 4]"
} else {
  pass "every scan enable comes from $::env(SCAN_ENABLE)"
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all checks passed"
exit 0
