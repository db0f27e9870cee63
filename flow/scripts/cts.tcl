# Clock tree
source flow/scripts/load.tcl
source flow/scripts/clock.tcl
read_stage 3_4_placed
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set db [ord::get_db]
set clock_net [[$block findBTerm $::env(PIN_CLOCK)] getNet]

# Take the SRAM clock pins off the clock net. The tree builder would give
# them a macro tree of their own, whose arrival differs from the registers'
# and turns into hold misses on the SRAM address and data paths.
set sram_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_pins $iterm
  }
}
foreach iterm $sram_pins {
  $iterm disconnect
}
progress "[llength $sram_pins] SRAM clock pins taken off the clock net"

# Build the register tree. Dummy loads stay out, because the tree builder
# looks for them among the second flavour's cells and stops with CTS-0118.
set_clock_wires
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets -dont_use_dummy_load
progress "tree built"

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Move tree buffers off the edges of the SRAM halos. The tree builder puts a
# buffer whose loads centre over an SRAM at the nearest edge of its halo. On
# the pin side that is the strip beside the SRAM's pins and a strap pair,
# where the SRAM's own nets fill M4 and M5, and in S6 three such buffers
# beside SRAM 1, with most of their loads east of it, routed 138 to 165 um
# for pin boxes of 34 to 54 um, round the SRAM's end; the leaves below them
# held the latest sinks (222.3 ps at SS against 179 ps before routing). A
# buffer within the band of a halo edge, or over the halo, goes to the side
# of the SRAM where most of its loads lie, a band clear of the halo.
set band [expr {round($::env(CTS_SRAM_BAND) * $units)}]
set halo [expr {round($::env(MACRO_HALO) * $units)}]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  lassign [centre $box] x y
  foreach sram $srams {
    set sram_box [$sram getBBox]
    if {$y < [$sram_box yMin] - $halo || $y > [$sram_box yMax] + $halo} continue
    set west_edge [expr {[$sram_box xMin] - $halo}]
    set east_edge [expr {[$sram_box xMax] + $halo}]
    if {$x < $west_edge - $band || $x > $east_edge + $band} continue
    set side [expr {2 * $x < [$sram_box xMin] + [$sram_box xMax] ? "west" : "east"}]
    set west 0
    set east 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [centre [[$iterm getInst] getBBox]] load_x load_y
      if {$load_x > [$sram_box xMax]} {
        incr east
      } elseif {$load_x < [$sram_box xMin]} {
        incr west
      } elseif {$side eq "west"} {
        incr west
      } else {
        incr east
      }
    }
    set to [expr {$east > $west ? "east" : "west"}]
    if {$to eq "east"} {
      set new_x [expr {$east_edge + $band}]
    } else {
      set new_x [expr {$west_edge - $band - $width}]
    }
    $inst setLocation $new_x [$box yMin]
    $inst setPlacementStatus PLACED
    incr moved
    puts [format "flow: %s moved from the %s edge of %s's halo to its %s side, %d loads west and %d east" \
      [$inst getName] $side [$sram getName] $to $west $east]
    break
  }
}
progress "$moved tree buffers moved off the SRAM halo edges"

# Find the leaf buffers of the tree, which drive the register clock pins
set leaves {}
foreach inst [$block getInsts] {
  if {![string match {SDF*} [[$inst getMaster] getName]]} continue
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set leaves [[$iterm getInst] getName] [$iterm getInst]
    }
  }
}
progress "[dict size $leaves] leaf buffers"

proc driver_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] findITerm A] getNet]
    }
  }
  return NULL
}

# Hang each SRAM's clock pins on a buffer of their own, placed beside the
# pins in the logic column. It is fed from the net that feeds the nearest
# leaf buffer, or from the net one level above, whichever brings the pins
# closer to the registers' arrival.
set by_sram {}
foreach iterm $sram_pins {
  dict lappend by_sram [$iterm getInst] $iterm
}
set sram_buffers {}
set index 0
dict for {sram pins} $by_sram {
  lassign [centre [[lindex $pins 0] getBBox]] x y
  set best ""
  set distance ""
  dict for {name leaf} $leaves {
    lassign [centre [$leaf getBBox]] leaf_x leaf_y
    set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance eq "" || $d < $distance} {
      set distance $d
      set best $leaf
    }
  }
  set feed(1,$index) [[$best findITerm A] getNet]
  set feed(2,$index) [driver_input $feed(1,$index)]
  set buffer [odb::dbInst_create $block [$db findMaster [lindex $::env(SRAM_CLOCK_BUFFERS) 0]] sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed(1,$index)
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  set sram_box [$sram getBBox]
  set halo [expr {round(($::env(MACRO_HALO) + 0.5) * $units)}]
  set side [expr {$x < ([$sram_box xMin] + [$sram_box xMax]) / 2 ? [$sram_box xMin] - $halo - [[$buffer getMaster] getWidth] : [$sram_box xMax] + $halo}]
  $buffer setLocation $side $y
  $buffer setPlacementStatus PLACED
  lappend sram_buffers $buffer
  puts [format "flow: %s clock pins on %s, beside leaf %s %.1f um away" \
    [$sram getName] [$buffer getName] [$best getName] [expr {$distance / double($units)}]]
  incr index
}
connect_supplies

# Choose each SRAM clock buffer's feed and size so that the SRAM pins' arrival
# at the slow corner comes closest to the registers' mean
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_mean [dict get [arrival_statistics [dict get [clock_arrivals] flop]] slow mean]
puts [format "flow: register clock arrival %.1f ps at the slow corner" $register_mean]
proc sram_offsets {buffers mean} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set offsets {}
  foreach buffer $buffers {
    set worst 0.0
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock]} continue
      set arrival [pin_arrival [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"] slow]
      if {abs($arrival - $mean) > abs($worst)} {
        set worst [expr {$arrival - $mean}]
      }
    }
    lappend offsets $worst
  }
  return $offsets
}
set trials {}
foreach level {1 2} {
  for {set index 0} {$index < [llength $sram_buffers]} {incr index} {
    set input [[lindex $sram_buffers $index] findITerm A]
    $input disconnect
    $input connect $feed($level,$index)
  }
  foreach master $::env(SRAM_CLOCK_BUFFERS) {
    foreach buffer $sram_buffers {
      $buffer swapMaster [$db findMaster $master]
    }
    set offsets [sram_offsets $sram_buffers $register_mean]
    dict set trials [list $level $master] $offsets
    puts "flow: SRAM clock buffers of $master fed $level level up: [lmap offset $offsets {format %.1f $offset}] ps from the register mean"
  }
}
for {set index 0} {$index < [llength $sram_buffers]} {incr index} {
  set buffer [lindex $sram_buffers $index]
  set chosen ""
  dict for {trial offsets} $trials {
    set offset [lindex $offsets $index]
    if {$chosen eq "" || abs($offset) < abs($best_offset)} {
      set chosen $trial
      set best_offset $offset
    }
  }
  lassign $chosen level master
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $feed($level,$index)
  $buffer swapMaster [$db findMaster $master]
  puts [format "flow: %s is %s fed %d level up, %.1f ps from the register mean" [$buffer getName] $master $level $best_offset]
}
unset_propagated_clock [all_clocks]

# Legalize the tree buffers
detailed_placement
check_placement -verbose
connect_supplies

# Report the tree with propagated clocks
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_slack 4_1_cts
write_clock_latency $out/4_1_cts.clock_latency.txt
write_stage 4_1_cts
