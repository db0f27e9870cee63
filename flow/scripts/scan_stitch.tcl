# Scan chain stitching
source flow/scripts/load.tcl
read_db $out/3_1_global.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc is_buffer {inst} {
  return [string match {BUF*} [[$inst getMaster] getName]]
}

proc is_tie {inst} {
  return [string match {TIE*} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Trace a clock pin back through buffers to the port or pin that roots its
# tree. Enable gates are passed through, so that gated flops share their
# clock's chains, unless the gate's output is itself a root of the settings.
proc clock_root {iterm roots} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set pin [$inst getName]/[[$driver getMTerm] getName]
    if {[is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match {ICG*} [[$inst getMaster] getName]] && $pin ni $roots} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return $pin
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sort the scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match {SDF*} [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK] [dict keys $::env(SCAN_CHAINS)]]
  if {$root eq ""} {
    utl::error FLW 60 "[$inst getName] has no clock"
  }
  dict lappend domains $root $inst
}

# Give each domain its chains, numbered in the order of the settings from
# the level's first own chain
set first $::env(SCAN_FIRST_CHAIN)
set plan {}
foreach {root count} $::env(SCAN_CHAINS) {
  if {![dict exists $domains $root]} {
    utl::error FLW 61 "no scan flop is clocked from $root"
  }
  dict set plan $root [list $first $count]
  incr first $count
}
dict for {root flops} $domains {
  if {![dict exists $plan $root]} {
    utl::error FLW 62 "[llength $flops] scan flops on $root, which has no chain"
  }
}

# Order one domain's flops by location. The core is cut into one column a
# chain, each holding the same number of flops to within one, and each column
# is walked in vertical bands, down and up in turn, from the pin edge. With
# an even number of bands a chain starts and ends near the pins.
proc order_domain {flops count band} {
  set located {}
  foreach inst $flops {
    lassign [centre $inst] x y
    lappend located [list $x $y $inst]
  }
  set located [lsort -integer -index 0 $located]
  set total [llength $located]
  set chains {}
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set size [expr {$total / $count + ($chain < $total % $count ? 1 : 0)}]
    set column [lrange $located $start [expr {$start + $size - 1}]]
    incr start $size
    set left [lindex $column 0 0]
    set right [lindex $column end 0]
    set bands [expr {max(2, 2 * round(($right - $left) / (2.0 * $band)))}]
    set width [expr {max(1.0, ($right - $left + 1) / double($bands))}]
    set keyed {}
    foreach entry $column {
      lassign $entry x y inst
      set index [expr {min($bands - 1, int(($x - $left) / $width))}]
      set key [expr {$index % 2 ? $y : -$y}]
      lappend keyed [list $index $key $inst]
    }
    # Sort by position along the band, then by band; lsort keeps the order of equal keys
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    lappend chains [lmap entry $keyed {lindex $entry 2}]
  }
  return $chains
}

# Move a synchronizer's first stage away from the end of its chain, because
# the chain's last capture would otherwise cross into the synchronizer
proc keep_off_end {chain patterns} {
  set last [expr {[llength $chain] - 1}]
  while {$last > 0} {
    set name [[lindex $chain $last] getName]
    set first_stage 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set first_stage 1
      }
    }
    if {!$first_stage} break
    set chain [lreplace $chain [expr {$last - 1}] $last [lindex $chain $last] [lindex $chain [expr {$last - 1}]]]
    incr last -1
  }
  if {$last == 0} {
    utl::error FLW 63 "every flop of a chain is a synchronizer's first stage"
  }
  return $chain
}

# Take the scan output off its tie: reuse a tie-fed port buffer if there is
# one, else join the port to the chain's last flop, and drop idle ties
proc drive_scan_output {bterm net} {
  set block [ord::get_db_block]
  set port_net [$bterm getNet]
  set ties {}
  set reused 0
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_tie $inst]} {
      $iterm disconnect
      lappend ties $inst
    } elseif {[is_buffer $inst] && !$reused} {
      set input [$inst findITerm A]
      set tie_driver [driver_of [$input getNet]]
      if {$tie_driver eq "NULL" || ![is_tie [$tie_driver getInst]]} {
        utl::error FLW 64 "[$bterm getName] is driven by [$inst getName], which no tie feeds"
      }
      lappend ties [$tie_driver getInst]
      $input disconnect
      $input connect $net
      set reused 1
    } else {
      utl::error FLW 65 "[$bterm getName] is driven by [$inst getName], not by a tie"
    }
  }
  if {!$reused} {
    $bterm disconnect
    $bterm connect $net
    if {[$port_net getITermCount] == 0 && [$port_net getBTermCount] == 0} {
      odb::dbNet_destroy $port_net
    }
  }
  foreach tie [lsort -unique $ties] {
    set tie_net NULL
    foreach iterm [$tie getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        set tie_net [$iterm getNet]
      }
    }
    if {$tie_net eq "NULL"} {
      odb::dbInst_destroy $tie
    } elseif {[$tie_net getITermCount] == 1 && [$tie_net getBTermCount] == 0} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
}

# Stitch each chain from its scan input through SI and QN to its scan output
set band $::env(SCAN_BAND)
set band_dbu [expr {round($band * $units)}]
set summary [open $out/3_2_stitch.chains.tsv w]
puts $summary "chain\tposition\tinstance\tx_um\ty_um"
set lengths {}
dict for {root flops} $domains {
  lassign [dict get $plan $root] first count
  set chains [order_domain $flops $count $band_dbu]
  for {set index 0} {$index < $count} {incr index} {
    set chain_index [expr {$first + $index}]
    set chain [lindex $chains $index]
    set scan_in [$block findBTerm "$::env(SCAN_IN)\[$chain_index\]"]
    set scan_out [$block findBTerm "$::env(SCAN_OUT)\[$chain_index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      utl::error FLW 66 "no scan port for chain $chain_index"
    }

    # Walk the column towards the scan output, so that the chain ends near
    # it, because the output is timed in the functional mode as well
    set out_x [lindex [centre $scan_out] 0]
    if {abs([lindex [centre [lindex $chain 0]] 0] - $out_x) < abs([lindex [centre [lindex $chain end]] 0] - $out_x)} {
      set chain [lreverse $chain]
    }
    set chain [keep_off_end $chain $::env(SCAN_SYNC_FIRST)]
    set net [$scan_in getNet]
    set wire 0
    set previous [centre $scan_in]
    set position 0
    foreach inst $chain {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      set qn [$inst findITerm QN]
      set net [$qn getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain_${chain_index}_$position"]
        $qn connect $net
      }
      lassign [centre $inst] x y
      set wire [expr {$wire + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
      set previous [list $x $y]
      puts $summary [format "%d\t%d\t%s\t%.3f\t%.3f" $chain_index $position [$inst getName] \
        [expr {$x / double($units)}] [expr {$y / double($units)}]]
      incr position
    }
    drive_scan_output $scan_out $net
    lassign [centre $scan_out] x y
    set wire [expr {$wire + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    lappend lengths [llength $chain]
    puts [format "flow: chain %d on %s, %d flops, about %.0f um of wire" $chain_index $root \
      [llength $chain] [expr {$wire / double($units)}]]
  }
}
close $summary
puts "flow: [llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"

write_stage 3_2_stitch
