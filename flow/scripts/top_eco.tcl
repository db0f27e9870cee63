# Routed top ECO
set ::clock_tree_built 1
source flow/scripts/load.tcl
source flow/scripts/clock.tcl
source flow/scripts/top_fences.tcl
set step $::env(ECO_STEP)
set input_parasitics $out/5_4_eco.input.spef
set record $out/5_4_eco.input.record

# Pins of a net, in a form that compares
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

# Extract the routed input in a session of its own, since extraction drops
# the router's patches, and record every instance and the pins of every
# signal net, which the routing step compares with its own
if {$step eq "extract"} {
  read_db $out/5_3_fill.odb
  read_libraries
  source $::env(PLATFORM_DIR)/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $input_parasitics
  file delete $design.totCap
  progress "input parasitics extracted"

  set stream [open $record w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    puts $stream [list instance [$inst getName] [[$inst getMaster] getName] [$inst getPlacementStatus] [$inst getLocation]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    puts $stream [list net [$net getName] [net_pins $net]]
  }
  close $stream
  progress "input recorded"
  exit
}

# Read the slow, fast and typical views
proc read_three_corners {} {
  suppress_message STA 1212
  suppress_message STA 1111
  define_corners slow fast typical
  foreach {corner libs} [list slow $::env(SLOW_LIBS) fast $::env(FAST_LIBS) typical $::env(TYPICAL_LIBS)] {
    set kind [string toupper $corner]
    foreach lib [concat $libs $::env(MACRO_LIBS) [block_libraries $kind]] {
      read_liberty -corner $corner $lib
    }
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
}

# Annotate every corner with the extracted parasitics. They are read before
# the constraints, which measure the clock arrivals, and again after, since
# port loads set after the parasitics are not seen.
proc read_parasitics {file} {
  foreach corner {slow fast typical} {
    read_spef -corner $corner $file
  }
}

# Pins over a slew limit at one corner, as {pin {limit slew}}
proc slew_violators {corner} {
  set file $::env(OUT_DIR)/5_4_eco.slew.rpt
  report_check_types -max_slew -violators -scenes $corner -digits 1 > $file
  set stream [open $file]
  set pins {}
  foreach line [split [read $stream] \n] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)} $line -> pin limit slew]} {
      if {[dict exists $pins $pin]} continue
      dict set pins $pin [list $limit $slew]
    }
  }
  close $stream
  return $pins
}

# Print the pins over each slew limit at every corner
proc report_slews {name} {
  foreach corner {slow fast typical} {
    set counts {}
    set worst {}
    dict for {pin values} [slew_violators $corner] {
      lassign $values limit slew
      dict incr counts $limit
      if {![dict exists $worst $limit] || $slew > [lindex [dict get $worst $limit] 1]} {
        dict set worst $limit [list $pin $slew]
      }
    }
    if {![dict size $counts]} {
      puts "flow: $name $corner no pin over its slew limit"
    }
    dict for {limit count} $counts {
      lassign [dict get $worst $limit] pin slew
      puts [format "flow: %s %s %d pins over %s ps, worst %s ps at %s" $name $corner $count $limit $slew $pin]
    }
  }
}

# Greatest slew at each clock sink at one corner, as {pin slew}
proc clock_pin_slews {corner} {
  set scene [sta::find_scene $corner]
  set slews {}
  dict for {group pins} [clock_sinks] {
    foreach pin $pins {
      set vertex [lindex [$pin vertices] 0]
      set slew 0.0
      foreach transition {rise fall} {
        set slew [expr {max($slew, [sta::Vertex_slew_scenes_string $vertex $transition $scene max 0 2])}]
      }
      dict set slews [get_full_name $pin] $slew
    }
  }
  return $slews
}

# Print the clock sinks over the slew target at TT
proc report_clock_slews {name} {
  set over 0
  set worst 0.0
  set worst_pin none
  dict for {pin slew} [clock_pin_slews typical] {
    if {$slew > $::env(ECO_CLOCK_SLEW_PS)} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $pin
    }
  }
  puts [format "flow: %s typical %d clock pins over %s ps, worst %.1f ps at %s" \
    $name $over $::env(ECO_CLOCK_SLEW_PS) $worst $worst_pin]
}

# Set the register clock's hold checks aside, since at the fast and typical
# corners of this session its latency up to the divider's gate is the slow
# corner's. The sessions of one corner each time and repair them.
proc set_register_hold_aside {} {
  set_false_path -hold -from [get_clocks reg_clk]
  set_false_path -hold -to [get_clocks reg_clk]
}

# Repair on the extracted input: slew, clock-pin slew, setup and hold
if {$step eq "repair"} {
  read_db $out/5_3_fill.odb
  read_three_corners
  set_clock_wires
  read_parasitics $input_parasitics
  read_constraints
  read_parasitics $input_parasitics
  set_register_hold_aside
  progress "parasitics read"

  # Hold every pin to a margin under the library's slew limit, so that the
  # reports and the repair see each pin to mend
  set_max_transition $::env(ECO_DATA_SLEW_PS) [current_design]
  report_slack 5_4_eco_before
  report_slews 5_4_eco_before
  report_clock_slews 5_4_eco_before
  remove_fillers

  # Resize the driver of each clock pin over the slew target at TT to the
  # ECO's clock buffer in its own threshold voltage. The nets keep their
  # extracted wires, so repair sees the new arrivals.
  set resizes {}
  dict for {pin slew} [clock_pin_slews typical] {
    if {$slew <= $::env(ECO_CLOCK_SLEW_PS)} continue
    set driver [[[sta::sta_to_db_pin [sta::find_pin $pin]] getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      dict set resizes [[$driver getInst] getName] [$driver getInst]
    }
  }

  # Add the leaf driver of each register clocked after the arrival target at
  # SS, since those registers set the core insertion
  foreach {name arrival} [dict get [clock_arrivals] flop slow] {
    if {$arrival <= $::env(ECO_CLOCK_ARRIVAL_PS)} continue
    set driver [[[sta::sta_to_db_pin [sta::find_pin $name]] getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      dict set resizes [[$driver getInst] getName] [$driver getInst]
    }
  }
  regexp {^BUFx(\d+)} $::env(ECO_CLOCK_BUFFER) -> target
  dict for {name inst} $resizes {
    set master [[$inst getMaster] getName]
    if {![regexp {^BUFx(\d+)f?(_\S+)$} $master -> drive suffix]} {
      puts "flow: $name is a $master, left alone"
      continue
    }
    if {$drive >= $target} {
      puts "flow: $name is already a $master"
      continue
    }

    # Leave a buffer at its fence's edge alone: on T8 two resized buffers at
    # the west fence's edge found no room inside it (FLW-0171)
    set group [$inst getGroup]
    if {$group ne "NULL"} {
      set fence [lindex [[$group getRegion] getBoundaries] 0]
      set box [$inst getBBox]
      set room [expr {min([$box xMin] - [$fence xMin], [$fence xMax] - [$box xMax])}]
      if {$room < 3 * [[ord::get_db_block] getDbUnitsPerMicron]} {
        puts "flow: $name is a $master within 3 um of the edge of [$group getName], left alone"
        continue
      }
    }
    replace_cell $name $::env(ECO_CLOCK_BUFFER)$suffix
    puts "flow: clock buffer $name resized from $master to $::env(ECO_CLOCK_BUFFER)$suffix"
  }
  progress "clock buffers resized"

  # Repair slew and capacitance on the data nets
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
  progress "design repaired"

  # Split each data net still over the limit, which repair leaves alone where
  # the driver is already the largest and the net's Steiner estimate misses
  # the router's detour: a buffer driven from the net takes the half of the
  # loads on the far side of the median along the longer side of the net's
  # box
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set splits {}
  foreach corner {slow fast typical} {
    dict for {pin values} [slew_violators $corner] {
      set iterm [sta::sta_to_db_pin [sta::find_pin $pin]]
      if {$iterm eq "NULL"} continue
      set net [$iterm getNet]
      if {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} continue
      dict set splits [$net getName] $net
    }
  }
  puts "flow: [dict size $splits] data nets over the limit after repair: [dict keys $splits]"
  set split_master [[ord::get_db] findMaster $::env(ECO_SPLIT_BUFFER)]
  if {$split_master eq "NULL"} {
    utl::error FLW 87 "no buffer $::env(ECO_SPLIT_BUFFER)"
  }
  set split_count 0
  dict for {name net} $splits {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      puts "flow: $name is driven by a port, left alone"
      continue
    }
    set cell [$driver getInst]
    set outputs 0
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal]} {
        incr outputs
      }
    }
    if {$outputs != 1 || [[$cell getMaster] isBlock]} {
      puts "flow: $name is driven by a [[$cell getMaster] getName], left alone"
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sinks [lsort -integer -index $axis $sinks]
    lassign [$cell getLocation] cell_x cell_y
    set half [expr {[llength $sinks] / 2}]
    set low [lrange $sinks 0 [expr {$half - 1}]]
    set high [lrange $sinks $half end]
    set middle [lindex [lindex $high 0] $axis]
    set moved [expr {[lindex [list {} $cell_x $cell_y] $axis] < $middle ? $high : $low}]
    if {[llength $sinks] == 1} {
      # A single load far from its driver gets a chain of repeaters, evenly
      # spaced at most the settings' spacing apart. One repeater halfway left
      # 135 um of wire on a BUFx2 of T8 (stage_ring[6], 350 ps at SS).
      lassign [lindex $sinks 0] iterm load_x load_y
      set distance [expr {(abs($load_x - $cell_x) + abs($load_y - $cell_y)) / double($units)}]
      set count [expr {max(1, int(ceil($distance / $::env(ECO_REPEATER_SPACING_UM))) - 1)}]
      set from $net
      for {set index 1} {$index <= $count} {incr index} {
        incr split_count
        set repeater [odb::dbInst_create $block $split_master eco_split_$split_count]
        set repeater_net [odb::dbNet_create $block eco_split_${split_count}_net]
        [$repeater findITerm A] connect $from
        [$repeater findITerm Y] connect $repeater_net
        $repeater setLocation [expr {round($cell_x + ($load_x - $cell_x) * $index / double($count + 1))}] \
          [expr {round($cell_y + ($load_y - $cell_y) * $index / double($count + 1))}]
        $repeater setPlacementStatus PLACED
        set from $repeater_net
      }
      $iterm disconnect
      $iterm connect $from
      puts [format "flow: %s split, its load %.1f um away behind %d repeaters" $name $distance $count]
      continue
    }

    # A buffer at the middle of the far half, driven from the net, takes
    # that half. A copy of the driver on its own input nets (S5) loaded that
    # input with the long wire as well: a register's output reached 504 ps
    # and setup fell from -23.1 to -128.9 ps.
    incr split_count
    set split [odb::dbInst_create $block $split_master eco_split_$split_count]
    set split_net [odb::dbNet_create $block eco_split_${split_count}_net]
    [$split findITerm A] connect $net
    [$split findITerm Y] connect $split_net
    set x 0
    set y 0
    foreach sink $moved {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $split_net
      incr x [lindex $sink 1]
      incr y [lindex $sink 2]
    }
    $split setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
    $split setPlacementStatus PLACED
    # A split joins its driver's fence; repeaters join none
    if {[$cell getGroup] ne "NULL"} {
      [$cell getGroup] addInst $split
    }
    puts "flow: $name split, [llength $moved] of [llength $sinks] loads on [$split getName]"
  }
  progress "data nets split"

  # Repair setup, then hold on the core clock's paths, at the ECO's margins
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -setup_margin $::env(ECO_SETUP_MARGIN_PS) \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
  report_slack 5_4_eco_repaired
  puts "flow: 5_4_eco_repaired hold leaves out the register clock, which its own sessions report"
  report_slews 5_4_eco_repaired
  report_clock_slews 5_4_eco_repaired
  write_db $out/5_4_eco_edit.odb
  progress "timing repaired"
  exit
}

# Legalize and route what the repair and hold sessions changed
read_db $out/5_4_eco_edit.odb
read_three_corners
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set before {}
set connections {}
set stream [open $record]
while {[gets $stream line] >= 0} {
  if {[lindex $line 0] eq "instance"} {
    dict set before [lindex $line 1] [lrange $line 2 end]
  } else {
    dict set connections [lindex $line 1] [lindex $line 2]
  }
}
close $stream
global_route -start_incremental

# Find the new, resized and moved instances
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
    continue
  }
  lassign [dict get $before $name] master status location
  if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} {
    lappend changed $inst
  }
}
puts "flow: [llength $changed] instances new, resized or moved"

# Legalize only the changed instances inside their fences, every other one
# held in place
set movable {}
foreach inst $changed {
  dict set movable [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
legalize_in_fences
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 1]
  }
}
check_placement -verbose
progress "placed"

# Destroy the wires of every net whose pins changed, and of every net on a
# changed instance, and hand each to the incremental route, since the
# repair sessions changed them before this session began
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}

# Add the nets of the instances whose pins lost their access points: those
# of the settings, and those that an earlier run of this step named
set reroute $::env(ECO_REROUTE_INSTANCES)
if {[file exists $out/5_4_eco.reroute]} {
  set stream [open $out/5_4_eco.reroute]
  lappend reroute {*}[split [string trim [read $stream]] \n]
  close $stream
}
foreach name $reroute {
  set inst "NULL"
  foreach form [list $name [string map {\\ {}} $name] [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]] {
    if {$inst eq "NULL"} {
      set inst [$block findInst $form]
    }
  }
  if {$inst eq "NULL"} {
    utl::error FLW 86 "no instance $name to route again"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
  puts "flow: the nets of [$inst getName] route again, since one of its pins lost its access"
}
# Destroy the wires of every touched net and make each net anew in this
# session, with its pins, type, rule and dont-touch kept. The repair and hold
# sessions made or changed these nets before this session's incremental route
# began, so that route does not know them: in T9's first run it gave them no
# guides, and 538 nets that the repair had made kept no wire at all, although
# each had been handed to grt::add_net_to_route. A net with a port keeps the
# net and has its cells' pins connected again instead.
set remade 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set iterms [$net getITerms]
  set dont_touch [$net isDoNotTouch]
  $net setDoNotTouch 0
  if {[llength [$net getBTerms]]} {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    $net setDoNotTouch $dont_touch
    grt::add_net_to_route $net
    continue
  }
  set type [$net getSigType]
  set rule [$net getNonDefaultRule]
  odb::dbNet_destroy $net
  set net [odb::dbNet_create $block $name]
  $net setSigType $type
  if {$rule ne "NULL"} {
    $net setNonDefaultRule $rule
  }
  foreach iterm $iterms {
    $iterm connect $net
  }
  $net setDoNotTouch $dont_touch
  incr remade
}
puts "flow: [dict size $touched] nets to route again, $remade of them made anew"

# Route the touched nets, and stop if one of them has no guide
global_route -end_incremental -congestion_report_file $out/5_4_eco.congestion.rpt
set unguided {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getGuides]] == 0} {
    lappend unguided $name
  }
}
if {[llength $unguided]} {
  utl::error FLW 88 "[llength $unguided] touched nets have no global route: [lrange $unguided 0 9]"
}
progress "globally routed"

# Route them in detail. The router can stop on pins of untouched nets that
# have lost their access points beside the changed cells (DRT-1231), and
# names several at once. The step then names each such pin's instance in a
# file and stops, and make runs it again with the nets of every named
# instance routed again too.
set drc_report $out/5_4_eco.drc.rpt
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1} message]
set text [utl::teeStringEnd]
if {$failed} {
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {[llength $pins]} {
    set stream [open $out/5_4_eco.reroute a]
    foreach {match pin} $pins {
      puts $stream [string range $pin 0 [expr {[string last / $pin] - 1}]]
    }
    close $stream
    utl::error FLW 85 "[expr {[llength $pins] / 2}] pins have no access point; their instances are named in $out/5_4_eco.reroute for the next run"
  }
  utl::error FLW 84 "detailed route stopped: $message"
}
progress "routed"

# Count the violations that the router left
set violations 0
if {[file exists $drc_report]} {
  set stream [open $drc_report]
  foreach line [split [read $stream] \n] {
    if {[string match {violation type:*} [string trim $line]]} {
      incr violations
    }
  }
  close $stream
}
puts "flow: $violations routing violations"

# Count the signal nets with pins on two or more cells or ports that have no
# wire; T9's first run left 538
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  lappend unrouted [$net getName]
}
puts "flow: [llength $unrouted] signal nets without a wire"

# Fill again and write the database
filler_placement $::env(FILL_CELLS)
check_placement -verbose
connect_supplies
write_stage 5_4_eco

# Report the result on its own extracted parasitics. The database is
# already written, so the patches that extraction drops are kept.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/5_4_eco.spef
file delete $design.totCap
set_clock_wires
read_parasitics $out/5_4_eco.spef
read_constraints
read_parasitics $out/5_4_eco.spef
set_register_hold_aside
set_max_transition $::env(ECO_DATA_SLEW_PS) [current_design]
progress "parasitics extracted"
report_slack 5_4_eco
puts "flow: 5_4_eco hold leaves out the register clock, which its own sessions report"
report_slews 5_4_eco
report_clock_slews 5_4_eco
report_hold_buffers
progress "5_4_eco reported"

# Fail on routing violations, keeping a copy of the database, since make
# deletes the stage's database when the stage fails
if {$violations || [llength $unrouted]} {
  file copy -force $out/5_4_eco.odb $out/5_4_eco.failed.odb
  utl::error FLW 82 "$violations routing violations and [llength $unrouted] nets without a wire: [lrange $unrouted 0 9]"
}
