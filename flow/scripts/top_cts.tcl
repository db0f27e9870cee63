# Top clock tree below the trunk taps
source flow/scripts/load.tcl
source flow/scripts/clock.tcl
source flow/scripts/top_fences.tcl
read_stage $::env(TOP_CTS_INPUT)

# Estimate signal wires on M4, where the long east-west nets run
set_wire_rc -signal -layer $::env(TOP_SIGNAL_WIRE_LAYER)
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# Read the partition clock-latency budget, pin to sinks, at each corner
set latency [open $::env(SLICE_CLOCK_LATENCY)]
while {[gets $latency line] >= 0} {
  if {[regexp {^budget (\S+) (\S+)} $line -> corner value]} {
    set budget($corner) $value
  }
  if {[regexp {^(\S+)\s+all\s+\d+\s+\S+\s+(\S+)\s+(\S+)} $line -> corner low high]} {
    set slice_low($corner) $low
    set slice_high($corner) $high
  }
}
close $latency
foreach corner {slow fast} {
  if {![info exists budget($corner)] || ![info exists slice_low($corner)]} {
    utl::error FLW 160 "$::env(SLICE_CLOCK_LATENCY) gives no $corner budget"
  }
}
progress "partition clock-latency budget $budget(slow) ps slow, $budget(fast) ps fast"

# Read the trunk's tap nets, in the order the trunk wrote them
set taps {west pair0 pair1 pair2 pair3 east}
set listing [open $out/2_4_clock_trunk.tap_nets]
set names [split [string trim [read $listing]] \n]
close $listing
if {[llength $names] != 7} {
  utl::error FLW 161 "2_4_clock_trunk.tap_nets lists [llength $names] nets, not six taps and the gated net"
}
foreach name $taps net [lrange $names 0 5] {
  set tap_net($name) [$block findNet $net]
}
set gated_net [$block findNet [lindex $names 6]]
set gate [$block findInst u_clk_div.u_gate.u_icg]

# Move each tap's registers onto a branch of their own, so that the slice
# clock pins and the register clock gate stay on the tap and the registers
# can be delayed to the slices' arrival
# A tap whose loads include clock gates gets a second branch for the gates
# alone. On one branch with the registers, a gated register arrived a gate
# and a subtree later than its ungated neighbours (56 to 87 ps in the end
# regions), and the tree builder's own tree to the gates still took three or
# four buffer levels. The gate branch is built here instead: the gates in
# clusters of at most GATE_CLUSTER_SIZE, sorted along the fence, each cluster
# on a buffer at its centre, and those buffers on one root at theirs. The
# root is fed from the net ahead of the tap buffer, one trunk buffer earlier
# than the registers. Both branches are then delayed to the same target.
set root_master [$db findMaster $::env(CTS_ROOT_BUFFER)]
set gate_root_master [$db findMaster $::env(GATE_BRANCH_BUFFER)]
set branch_nets {}
set branches {}
set gate_groups {}
proc place_at_centre {inst iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
  $inst setPlacementStatus PLACED
}
proc add_driver {master name input loads} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return $inst
}
foreach name $taps {
  set tap $tap_net($name)
  set loads {}
  set gate_loads {}
  foreach iterm [$tap getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || $inst eq $gate} continue
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gate_loads $iterm
    } else {
      lappend loads $iterm
    }
  }
  set root($name) [add_driver $root_master clock_registers_$name $tap $loads]
  lassign [$driver getLocation] x y
  $root($name) setLocation $x [expr {$y + [[$driver getMaster] getHeight]}]
  $root($name) setPlacementStatus PLACED
  lappend branch_nets [[[$root($name) findITerm Y] getNet] getName]
  lappend branches $name
  set message "flow: tap $name keeps [expr {[llength [$tap getITerms]] - 2}] pins, branch takes [llength $loads] registers"
  if {[llength $gate_loads]} {
    set group ${name}_gates
    set feed [[$driver findITerm A] getNet]
    set sorted [lsort -integer -index 1 [lmap iterm $gate_loads {
      list $iterm [lindex [[$iterm getInst] getLocation] 1]
    }]]
    set size $::env(GATE_CLUSTER_SIZE)
    set clusters [expr {int(ceil([llength $sorted] / double($size)))}]
    set root($group) [add_driver $gate_root_master clock_registers_$group $feed {}]
    set cluster_buffers($group) {}
    lappend gate_groups $group
    set cluster_pins {}
    for {set k 0} {$k < $clusters} {incr k} {
      set members [lmap pair [lrange $sorted [expr {$k * $size}] [expr {($k + 1) * $size - 1}]] {lindex $pair 0}]
      if {$clusters == 1} {
        foreach iterm $members {
          $iterm disconnect
          $iterm connect [[$root($group) findITerm Y] getNet]
        }
        set cluster_pins $members
        break
      }
      set buffer [add_driver $gate_root_master clock_gates_${name}_$k [[$root($group) findITerm Y] getNet] $members]
      place_at_centre $buffer $members
      lappend cluster_buffers($group) $buffer
      lappend cluster_pins [$buffer findITerm A]
    }
    place_at_centre $root($group) $cluster_pins
    lappend branches $group
    append message ", gate branch [llength $gate_loads] clock gates in $clusters clusters"
  }
  puts $message
}
connect_supplies

# Build the trees below the branches and every clock gate. The trunk keeps
# its own buffers and rule, so the builder only sees the listed nets, and a
# gate's output gets a tree only when it is listed.
# The builder finds no net whose name holds brackets (CTS-0056), so the
# gated nets of the queue entries are renamed first.
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  if {[regexp {[][]} [$output getName]]} {
    $output rename clock_gated_[llength $gated_nets]
  }
  lappend gated_nets [$output getName]
}
progress "[llength $gated_nets] clock gates"
set_clock_wires
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -clk_nets [concat $branch_nets $gated_nets] \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -apply_ndr none -dont_use_dummy_load
progress "trees built"

# The tree builder moves each clock gate to the centre of its registers, so
# the gate branches' buffers stood where the gates had been (T10's east gate
# root 35 um from its seven gates). Place each cluster buffer again at the
# centre of the gates that it drives, then each root at the centre of what
# it drives, ahead of legalization.
proc driven_pins {inst} {
  set output [$inst findITerm Y]
  lmap iterm [[$output getNet] getITerms] {
    if {$iterm eq $output} continue
    set iterm
  }
}
proc distance_um {location inst} {
  lassign $location x0 y0
  lassign [$inst getLocation] x1 y1
  expr {hypot($x1 - $x0, $y1 - $y0) / [$::block getDbUnitsPerMicron]}
}
foreach group $gate_groups {
  set moves {}
  foreach buffer [concat $cluster_buffers($group) [list $root($group)]] {
    set location [$buffer getLocation]
    place_at_centre $buffer [driven_pins $buffer]
    lappend moves [format %.1f [distance_um $location $buffer]]
  }
  puts "flow: gate branch $group placed again at its loads, moves in um: $moves"
}
fit_zones_to_fences
legalize_in_fences
connect_supplies

# Find the branch of a register clock pin by walking up its buffers
proc branch_of {iterm} {
  for {set level 0} {$level < 30} {incr level} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {$inst eq $::gate} {
      return gated
    }
    if {[regexp {^clock_registers_(\S+)$} [$inst getName] -> name]} {
      return $name
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm CLK]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}
set groups [concat $branches gated]
foreach group $groups {
  set sinks($group) {}
}
foreach pin [sta::all_registers -clock_pins] {
  set name [get_full_name $pin]
  set iterm [lindex [sta::sta_to_db_pin $pin] 0]
  if {$iterm eq "" || $iterm eq "NULL"} {
    utl::error FLW 163 "register clock pin $name is not in the database"
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || $inst eq $gate} continue
  set group [branch_of $iterm]
  if {$group eq ""} {
    utl::error FLW 162 "register clock pin $name is on no branch"
  }
  lappend sinks($group) $pin
}
set slice_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SLICE_MASTER)} {
    lappend slice_pins [sta::find_pin "[$inst getName]/$::env(SLICE_CLOCK_PIN)"]
  }
}

# Measure each branch's mean register arrival and the slices' pin arrival
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
proc measure {} {
  global groups sinks slice_pins arrival slice_arrival
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  foreach corner {slow fast} {
    foreach group $groups {
      set arrival($group,$corner) [lmap pin $sinks($group) {pin_arrival $pin $corner}]
    }
    set slice_arrival($corner) [lmap pin $slice_pins {pin_arrival $pin $corner}]
  }
}

# Delay each branch with buffers in front of its root until its registers
# arrive with the slices' registers, the slice pin arrival plus the budget
set pad_master [$db findMaster $::env(CLOCK_PAD_BUFFER)]
set pad_count 0
foreach group $groups {
  set pads($group) {}
  set step($group) 20.0
}
set entry(gated) [$gate findITerm CLK]
foreach name $branches {
  set entry($name) [$root($name) findITerm A]
}
proc add_pad {group} {
  global block pad_master pad_count entry pads
  set input [$entry($group) getNet]
  set pad [odb::dbInst_create $block $pad_master clock_pad_${group}_$pad_count]
  set net [odb::dbNet_create $block clock_pad_${group}_${pad_count}_net]
  $net setSigType CLOCK
  incr pad_count
  $entry($group) disconnect
  $entry($group) connect $net
  [$pad findITerm A] connect $input
  [$pad findITerm Y] connect $net
  lassign [[$entry($group) getInst] getLocation] x y
  $pad setLocation [expr {$x - [[$pad getMaster] getWidth] * ([llength $pads($group)] + 1)}] $y
  $pad setPlacementStatus PLACED
  lappend pads($group) $pad
}
proc remove_pad {group} {
  global block entry pads
  set pad [lindex $pads($group) end]
  set pads($group) [lrange $pads($group) 0 end-1]
  set input [[$pad findITerm A] getNet]
  set net [[$pad findITerm Y] getNet]
  $entry($group) disconnect
  $entry($group) connect $input
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $net
}

set_propagated_clock [all_clocks]
for {set round 1} {$round <= 4} {incr round} {
  measure
  set target [expr {[mean $slice_arrival(slow)] + $budget(slow)}]
  set changed 0
  foreach group $groups {
    set now [mean $arrival($group,slow)]
    if {[info exists before($group)] && $added($group) != 0} {
      set step($group) [expr {max(5.0, ($now - $before($group)) / $added($group))}]
    }
    set count [expr {int(round(($target - $now) / $step($group)))}]
    set count [expr {max($count, -[llength $pads($group)])}]
    puts [format "flow: round %d %-11s %5d registers at %6.1f ps, target %6.1f ps, %d pads, step %.1f ps, change %+d" \
      $round $group [llength $sinks($group)] $now $target [llength $pads($group)] $step($group) $count]
    set before($group) $now
    set added($group) $count
    for {set i 0} {$i < $count} {incr i} {
      add_pad $group
    }
    for {set i 0} {$i > $count} {incr i -1} {
      remove_pad $group
    }
    if {$count} {
      set changed 1
    }
  }
  if {!$changed} break
}
connect_supplies
fit_zones_to_fences
legalize_in_fences
check_placement -verbose
connect_supplies

# Report the insertion delay of every register and slice clock pin. A slice's
# flat figure is its pin arrival plus the budget, its spread the slice's own.
measure
set report [open $out/4_1_cts.clock_latency.txt w]
puts $report "# Clock arrival from $::env(PIN_CLOCK) in ps, propagated, placement parasitics; slices as pin arrival plus budget"
puts $report [format "%-6s %-11s %6s %8s %8s %8s" corner sinks count mean min max]
foreach corner {slow fast} {
  set everything {}
  foreach group $groups {
    set values $arrival($group,$corner)
    lappend everything {*}$values
    puts $report [format "%-6s %-11s %6d %8.1f %8.1f %8.1f" $corner $group [llength $values] [mean $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  set flat [lmap value $slice_arrival($corner) {expr {$value + $budget($corner)}}]
  puts $report [format "%-6s %-11s %6d %8.1f %8.1f %8.1f" $corner slices [llength $flat] [mean $flat] \
    [tcl::mathfunc::min {*}$flat] [tcl::mathfunc::max {*}$flat]]
  foreach pin $slice_pins value $slice_arrival($corner) {
    puts $report [format "%-6s %-8s pin %.1f flat %.1f, %+.1f from the branch target" $corner \
      [get_full_name $pin] $value [expr {$value + $budget($corner)}] \
      [expr {$value + $budget($corner) - [mean $everything]}]]
  }
  set low [expr {min([tcl::mathfunc::min {*}$everything], [tcl::mathfunc::min {*}$slice_arrival($corner)] + $slice_low($corner))}]
  set high [expr {max([tcl::mathfunc::max {*}$everything], [tcl::mathfunc::max {*}$slice_arrival($corner)] + $slice_high($corner))}]
  puts $report [format "%-6s flat insertion %.1f to %.1f ps, skew %.1f ps" $corner $low $high [expr {$high - $low}]]
}
close $report
foreach line [split [string trim [exec cat $out/4_1_cts.clock_latency.txt]] \n] {
  puts "flow: $line"
}

report_slack 4_1_cts
write_stage 4_1_cts
