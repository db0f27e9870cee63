# Abstract view
source flow/scripts/load.tcl
read_db $out/$::env(ABSTRACT_INPUT).odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
file mkdir [file dirname $::env(ABSTRACT_OUTPUT)]
set raw $::env(ABSTRACT_OUTPUT).raw
write_abstract_lef -bloat_occupied_layers $raw

# Obstruct the whole outline on every implant layer and on every routing
# layer up to the slice's top layer. The writer's own box follows the
# outermost shape, so a wire moved by routing or an ECO would change the view
# that the top is built from. With the whole outline the view depends only on
# the outline, the pins and the supply pins, which are fixed once the slice
# is placed, and the top can start from it before the slice is routed.
set tech [ord::get_db_tech]
set top_layer [$tech findLayer [lindex [split $::env(SIGNAL_LAYERS) -] end]]
set outline [format "RECT  0 0 %s %s ;" [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]
set obstruction "  OBS\n"
foreach layer [$tech getLayers] {
  set type [$layer getType]
  if {$type eq "IMPLANT" || ($type eq "ROUTING" && [$layer getRoutingLevel] <= [$top_layer getRoutingLevel])} {
    append obstruction "    LAYER [$layer getName] ;\n     $outline\n"
  }
}

# Put it in place of the writer's obstruction
set input [open $raw]
set text [read $input]
close $input
set start [string first "  OBS\n" $text]
set end [string first "  END\n" $text $start]
if {$start < 0 || $end < 0} {
  utl::error FLW 120 "no obstruction in $raw"
}
set output [open $::env(ABSTRACT_OUTPUT) w]
puts -nonewline $output [string replace $text $start [expr {$end - 1}] $obstruction]
close $output
file delete $raw
progress "abstract of $::env(ABSTRACT_INPUT) written, obstructed up to [$top_layer getName]"
