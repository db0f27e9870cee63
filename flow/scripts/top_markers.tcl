# Sign-off's routing markers, routed again on the hold round's database
#
# ROUTE_MARKERS lists, for each marker, the net to route again, the marker's
# layer and its place in um: "net layer x y ...". Each net's wire is destroyed,
# and the net is routed again with the layer's global routing capacity taken
# away within ROUTE_MARKER_KEEPOUT_UM of the marker, so that its new guides,
# and the detailed route that follows them, leave that layer there. The other
# nets keep their wires. T12's sign-off failed on a hop of a trunk tap net
# that a round drew on M6 0.032 um from the clock input's trunk wire, a pair
# that the router's own check does not see (runs/top_t12.rst).
source flow/scripts/load.tcl
set input $::env(MARKERS_INPUT)
set stage $::env(MARKERS_STAGE)
set keepout $::env(ROUTE_MARKER_KEEPOUT_UM)
read_db $out/$input.odb
read_libraries
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Read the list, stopping on a name or layer that matches nothing
set markers $::env(ROUTE_MARKERS)
if {[llength $markers] == 0 || [llength $markers] % 4} {
  utl::error FLW 201 "ROUTE_MARKERS holds [llength $markers] words, not four for each marker"
}
set nets {}
foreach {name layer x y} $markers {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 202 "no net $name to route again"
  }
  if {[$tech findLayer $layer] eq "NULL"} {
    utl::error FLW 203 "no layer $layer"
  }
  if {![string is double -strict $x] || ![string is double -strict $y]} {
    utl::error FLW 204 "marker of $name at ($x, $y) is not a place in um"
  }
  set_global_routing_region_adjustment [list [expr {$x - $keepout}] [expr {$y - $keepout}] \
    [expr {$x + $keepout}] [expr {$y + $keepout}]] -layer $layer -adjustment 1.0
  puts [format "flow: %s routes again, off %s within %.1f um of (%.3f, %.3f) um" $name $layer $keepout $x $y]
  dict set nets $name $net
}

# Route the named nets again, every other wire kept
global_route -start_incremental
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  grt::add_net_to_route $net
}
global_route -end_incremental -congestion_report_file $out/$stage.congestion.rpt
dict for {name net} $nets {
  if {[llength [$net getGuides]] == 0} {
    utl::error FLW 205 "$name has no global route"
  }
  set layers [lsort -unique [lmap guide [$net getGuides] {[$guide getLayer] getName}]]
  puts "flow: $name guides on $layers"
}
progress "globally routed"

set drc_report $out/$stage.drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
progress "routed"

# Count the violations and the signal nets without a wire, and stop on any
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
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  lappend unrouted [$net getName]
}
puts "flow: [llength $unrouted] signal nets without a wire"

# Report each named net's wire on the marker's layer near the marker
proc wire_points {net layer} {
  set points {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT
        || $op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION} {
      if {[[$decoder getLayer] getName] eq $layer} {
        lappend points [$decoder getPoint]
      }
    }
  }
  return $points
}
set units [$block getDbUnitsPerMicron]
foreach {name layer x y} $markers {
  set near 0
  foreach point [wire_points [dict get $nets $name] $layer] {
    lassign $point px py
    if {abs($px / double($units) - $x) <= $keepout && abs($py / double($units) - $y) <= $keepout} {
      incr near
    }
  }
  puts "flow: $name has $near points on $layer within $keepout um of the marker"
}
connect_supplies
write_stage $stage
if {$violations || [llength $unrouted]} {
  file copy -force $out/$stage.odb $out/$stage.failed.odb
  utl::error FLW 206 "$violations routing violations and [llength $unrouted] nets without a wire: [lrange $unrouted 0 9]"
}

# Extract the result for the report sessions that follow
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/$stage.spef
file delete $design.totCap
progress "parasitics extracted"
