# Rounds on the routed top, each a stage of its own (ROUND_STAGE) on the
# routed input (HOLD_ROUND_INPUT): this script records the input, makes the
# round's edit, and legalizes and routes the changed cells as the ECO does.
# The gate branch round (5_4_gates) moves the gate branches' buffers to their
# clock gates. The hold round (5_5_hold) repairs slew, then hold at every
# corner on the input's extracted parasitics, and the hold sessions then
# repair each mode and corner. T10's ECO route left hold at -5.7 ps at FF on
# one scan hop (u_rel_pad_3 into u_rel_fifo) that its repair had taken to
# +10 ps on the unrouted input.
set ::clock_tree_built 1
source flow/scripts/load.tcl
source flow/scripts/clock.tcl
source flow/scripts/top_fences.tcl
set step $::env(ECO_STEP)
set input $::env(HOLD_ROUND_INPUT)
set stage $::env(ROUND_STAGE)
set record $out/$stage.input.record
set reroute_file $out/$stage.reroute

# Pins of a net, in a form that compares
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

# Record every instance and the pins of every signal net of the input, which
# the routing step compares with its own
if {$step eq "record"} {
  read_db $out/$input.odb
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

# Move each gate branch's buffers to the centre of their loads, the cluster
# buffers first and then the roots, which follow the clusters. The clock tree
# stage places them at the centre of their clock gates before the tree
# builder moves each gate to the centre of its registers: T10's east gate
# branch root stayed 35 um north of its seven gates, at the gates' places
# before the tree, and 115 um from its feed, and the branch arrived about 20
# ps after the region's free registers (runs/top_t10.rst). Placed at the
# gates, it came 20 ps earlier at SS on placement parasitics. Since the clock
# tree stage places them so, a buffer moves only when it stands further than
# GATE_MOVE_MIN_UM from that centre: a smaller move gains nothing that counts
# and costs a route of its nets (runs/top_t12.rst).
if {$step eq "gates"} {
  read_db $out/$input.odb
  set block [ord::get_db_block]
  set found 0
  set moved 0
  set units [$block getDbUnitsPerMicron]
  set threshold [expr {$::env(GATE_MOVE_MIN_UM) * $units}]
  foreach pattern {clock_gates_* clock_registers_*_gates} {
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]]} continue
      set sum_x 0.0
      set sum_y 0.0
      set loads 0
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr loads
      }
      if {!$loads} {
        utl::error FLW 190 "gate branch buffer [$inst getName] drives nothing"
      }
      set master [$inst getMaster]
      set x [expr {round($sum_x / $loads - [$master getWidth] / 2.0)}]
      set y [expr {round($sum_y / $loads - [$master getHeight] / 2.0)}]
      lassign [$inst getLocation] x0 y0
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      incr found
      if {$distance <= $threshold} {
        puts [format "flow: %s with %d loads stays, %.1f um from the centre of its loads" [$inst getName] $loads \
          [expr {$distance / double($units)}]]
        continue
      }
      puts [format "flow: %s with %d loads moves %.1f um, from (%.1f, %.1f) to (%.1f, %.1f) um" [$inst getName] $loads \
        [expr {$distance / double($units)}] [expr {$x0 / double($units)}] \
        [expr {$y0 / double($units)}] [expr {$x / double($units)}] [expr {$y / double($units)}]]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  if {!$found} {
    utl::error FLW 191 "no gate branch buffer found"
  }
  write_db $out/${stage}_edit.odb
  progress "$moved of $found gate branch buffers moved"
  exit
}

# Read the slow, fast and typical views
proc read_three_corners {} {
  suppress_message STA 1212
  suppress_message STA 1111
  define_corners slow fast typical
  foreach {corner libs} [list slow $::env(SLOW_LIBS) fast $::env(FAST_LIBS) typical $::env(TYPICAL_LIBS)] {
    foreach lib [concat $libs $::env(MACRO_LIBS) [block_libraries [string toupper $corner]]] {
      read_liberty -corner $corner $lib
    }
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
}

# Print the pins over their slew limit at each corner
proc report_slew_count {name} {
  set file $::env(OUT_DIR)/$::stage.slew.rpt
  foreach corner {slow fast typical} {
    report_check_types -max_slew -violators -scenes $corner -digits 1 > $file
    set stream [open $file]
    set pins 0
    set worst ""
    foreach line [split [read $stream] \n] {
      if {[regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)} $line -> pin slew]} {
        incr pins
        if {$worst eq "" || $slew > [lindex $worst 1]} {
          set worst [list $pin $slew]
        }
      }
    }
    close $stream
    if {$pins} {
      puts "flow: $name $corner $pins pins over the slew limit, worst [lindex $worst 1] ps at [lindex $worst 0]"
    } else {
      puts "flow: $name $corner no pin over the slew limit"
    }
  }
}

# Repair slew, then hold on the core clock's paths at every corner, weighed against
# setup at SS, on the input's extracted parasitics. The hold sessions of one
# corner leave these paths to the shift session, which does not see a
# register behind a clock gate whose test enable the mode holds high, so T10's
# scan hop into the release FIFO's gated entries was left there. The register
# clock's hold checks are set aside, since in a session of several corners
# its latency up to the divider's gate is the slow corner's; the sessions of
# one corner repair them.
if {$step eq "repair"} {
  read_db $out/$input.odb
  read_three_corners
  set_clock_wires
  foreach corner {slow fast typical} {
    read_spef -corner $corner $out/$input.spef
  }
  read_constraints
  foreach corner {slow fast typical} {
    read_spef -corner $corner $out/$input.spef
  }
  set_false_path -hold -from [get_clocks reg_clk]
  set_false_path -hold -to [get_clocks reg_clk]
  progress "parasitics read"
  report_slack ${stage}_before
  remove_fillers

  # Repair slew and capacitance on the routed wires first, against the ECO's
  # limit. T10's ECO route took some nets of the cells that it had resized
  # on longer tracks: 5 pins over the 320 ps limit at SS, worst 364.2 ps at
  # wire19537/A, a BUFx2 118 um from its BUFx2 driver.
  set_max_transition $::env(ECO_DATA_SLEW_PS) [current_design]
  report_slew_count ${stage}_before
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
  report_slew_count ${stage}_repaired
  progress "design repaired"

  # Repair setup on the routed wires as well. The ECO repairs setup on the
  # extracted route before its own route, and that route can cost it again:
  # T14's ECO read +10.8 ps at SS after its repair and -22.4 ps once routed
  # (2,246 nets routed again, from rel_tready into the release FIFO).
  set cells [llength [[ord::get_db_block] getInsts]]
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)
  progress "setup repaired with [expr {[llength [[ord::get_db_block] getInsts]] - $cells}] new cells"
  report_slack ${stage}_setup

  set cells [llength [[ord::get_db_block] getInsts]]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin $::env(SETUP_MARGIN_PS) \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
  progress "hold repaired with [expr {[llength [[ord::get_db_block] getInsts]] - $cells}] new cells"
  report_slack ${stage}_repaired
  report_hold_buffers
  write_db $out/${stage}_edit.odb
  exit
}

# Read the edited database, the views and the input's record
read_db $out/${stage}_edit.odb
read_three_corners
set block [ord::get_db_block]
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

# Find the new, resized and moved instances
set changed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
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

# With no instance changed, no net whose pins changed and no instance named
# for a new route, the input's wiring stands and is written again as it is
set pins_changed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
    incr pins_changed
  }
}
set unchanged [expr {[llength $changed] == 0 && $pins_changed == 0 && ![file exists $reroute_file]}]
if {$unchanged} {
  puts "flow: nothing changed; the input's wiring stands"
} else {
remove_fillers
global_route -start_incremental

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

# The nets whose pins changed, and those on a changed instance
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

# Add the nets of the instances whose pins lost their access points in an
# earlier run of this step
set reroute {}
if {[file exists $reroute_file]} {
  set stream [open $reroute_file]
  set reroute [split [string trim [read $stream]] \n]
  close $stream
}
# The router names an instance as the database does, brackets escaped, and a
# name may also come unescaped: try both, as the ECO stage does
foreach name $reroute {
  set inst "NULL"
  foreach form [list $name [string map {\\ {}} $name] [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]] {
    if {$inst eq "NULL"} {
      set inst [$block findInst $form]
    }
  }
  if {$inst eq "NULL"} {
    utl::error FLW 186 "no instance $name to route again"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
  puts "flow: the nets of [$inst getName] route again, since one of its pins lost its access"
}

# Destroy the wires of every touched net and make each net anew in this
# session, with its pins, type, rule and dont-touch kept, since the hold
# sessions made or changed them before this session's incremental route
# began (the ECO stage's comment gives the reason). A net with a port keeps
# the net and has its cells' pins connected again instead.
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
global_route -end_incremental -congestion_report_file $out/$stage.congestion.rpt
set unguided {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getGuides]] == 0} {
    lappend unguided $name
  }
}
if {[llength $unguided]} {
  utl::error FLW 188 "[llength $unguided] touched nets have no global route: [lrange $unguided 0 9]"
}
progress "globally routed"

# Route them in detail; on pins without access (DRT-1231) name each one's
# instance for the next run, as the ECO stage does. Every such pin is named,
# since the router reports several at once: the release run's ECO stopped on
# two and its stage named only the first.
set drc_report $out/$stage.drc.rpt
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1} message]
set text [utl::teeStringEnd]
if {$failed} {
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {[llength $pins]} {
    set stream [open $reroute_file a]
    foreach {match pin} $pins {
      puts $stream [string range $pin 0 [expr {[string last / $pin] - 1}]]
    }
    close $stream
    utl::error FLW 185 "[expr {[llength $pins] / 2}] pins have no access point; their instances are named in $reroute_file for the next run"
  }
  utl::error FLW 184 "detailed route stopped: $message"
}
progress "routed"
}
# (end of the route of the changed nets)

# Count the violations and the signal nets without a wire
set violations 0
if {!$unchanged && [file exists $drc_report]} {
  set stream [open $drc_report]
  foreach line [split [read $stream] \n] {
    if {[string match {violation type:*} [string trim $line]]} {
      incr violations
    }
  }
  close $stream
}
puts "flow: $violations routing violations"
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  lappend unrouted [$net getName]
}
puts "flow: [llength $unrouted] signal nets without a wire"

# Fill again and write the database. An unchanged round's input keeps its
# fill, unless the round's repair step removed it
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    incr fillers
  }
}
if {!$unchanged || !$fillers} {
  filler_placement $::env(FILL_CELLS)
}
check_placement -verbose
connect_supplies
write_stage $stage

# Extract the result for the report sessions that follow
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/$stage.spef
file delete $design.totCap
set_clock_wires
foreach corner {slow fast typical} {
  read_spef -corner $corner $out/$stage.spef
}
read_constraints
foreach corner {slow fast typical} {
  read_spef -corner $corner $out/$stage.spef
}
set_max_transition $::env(ECO_DATA_SLEW_PS) [current_design]
progress "parasitics extracted"
report_slew_count $stage

# Fail on routing violations, keeping a copy of the database, since make
# deletes the stage's database when the stage fails
if {$violations || [llength $unrouted]} {
  file copy -force $out/$stage.odb $out/$stage.failed.odb
  utl::error FLW 182 "$violations routing violations and [llength $unrouted] nets without a wire: [lrange $unrouted 0 9]"
}
