# Detailed route
source flow/scripts/load.tcl
read_db $out/5_1_grt.odb
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

detailed_route -output_drc $out/5_2_route.drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
progress "routed"

# Fail on any violation that the router left
set violations 0
if {[file exists $out/5_2_route.drc.rpt]} {
  set report [open $out/5_2_route.drc.rpt]
  foreach line [split [read $report] \n] {
    if {[string match {violation type:*} [string trim $line]]} {
      incr violations
    }
  }
  close $report
}
puts "flow: $violations routing violations"
write_stage 5_2_route

# Keep a copy of a route with violations, since make deletes the stage's
# database when the stage fails
if {$violations} {
  write_db $out/5_2_route.failed.odb
  utl::error FLW 81 "$violations routing violations, see $out/5_2_route.drc.rpt"
}
