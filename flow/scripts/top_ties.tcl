# Top tie cells and tap rules ahead of routing
source flow/scripts/load.tcl
source flow/scripts/clock.tcl
source flow/scripts/top_fences.tcl
read_clocked_stage 4_2_cts_repair -placement

# Give each tie load a tie cell of its own beside it. Synthesis maps one
# tie cell for the whole design, whose net to the four reset synchronizers
# spanned the strip and crossed blocked rows.
foreach tie [list $::env(TIE_LOW) $::env(TIE_HIGH)] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
  repair_tie_fanout -separation 1.0 $library/$cell/$port
}
fit_zones_to_fences
legalize_in_fences
connect_supplies
progress "tie cells placed by their loads"

# Route the pair taps at single width. The router otherwise spends its
# congestion rounds with their double-width rule at the slices' clock pins,
# then drops the rule one net at a time and starts its rounds again (30
# rounds in 34 minutes, then more, in run T6).
set block [ord::get_db_block]
set listing [open $out/2_4_clock_trunk.tap_nets]
set tap_names [split [string trim [read $listing]] \n]
close $listing
foreach name [lrange $tap_names 1 4] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 82 "tap net $name is missing"
  }
  $net setNonDefaultRule NULL
  puts "flow: $name routed without the trunk rule"
}

write_stage 5_0_ties
