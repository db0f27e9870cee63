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
set text [string replace $text $start [expr {$end - 1}] $obstruction]

# Write each horizontal supply pin strap as abutting segments, centred on the
# slice's middle, each two pitches of the top's M7 strap pairs long. The
# segments cover the same metal, but sign-off draws a hardened block's
# current at the centre of each supply pin shape: with one shape a strap,
# the slice's whole current was drawn on its centre line, 100 um from its
# edges, where the top's M7 straps take it along the whole strap.
set segment [expr {round($::env(SUPPLY_PIN_SEGMENT_UM) * $units)}]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set lines {}
set in_supply 0
set split 0
foreach line [split $text "\n"] {
  if {[regexp {^  PIN (VDD|VSS)$} $line]} {
    set in_supply 1
  } elseif {[regexp {^  END (VDD|VSS)$} $line]} {
    set in_supply 0
  }
  if {$in_supply && [regexp {^(\s+)RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> indent x1 y1 x2 y2]} {
    set lo [expr {round($x1 * $units)}]
    set hi [expr {round($x2 * $units)}]
    if {$hi - $lo > 2 * $segment} {
      set cuts [list $lo]
      set first [expr {$middle - (($middle - $lo) / $segment) * $segment}]
      for {set x $first} {$x < $hi} {incr x $segment} {
        if {$x - $lo >= $segment / 2 && $hi - $x >= $segment / 2} {
          lappend cuts $x
        }
      }
      lappend cuts $hi
      foreach a [lrange $cuts 0 end-1] b [lrange $cuts 1 end] {
        lappend lines [format "%sRECT  %s %s %s %s ;" $indent [expr {$a / double($units)}] $y1 [expr {$b / double($units)}] $y2]
      }
      incr split
      continue
    }
  }
  lappend lines $line
}
if {!$split} {
  utl::error FLW 125 "no supply pin strap to write as segments in $raw"
}
set output [open $::env(ABSTRACT_OUTPUT) w]
puts -nonewline $output [join $lines "\n"]
close $output
file delete $raw
progress "abstract of $::env(ABSTRACT_INPUT) written, obstructed up to [$top_layer getName], $split supply pin straps in segments"
