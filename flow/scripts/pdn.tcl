# Power grid
source flow/scripts/load.tcl
read_db $out/2_2_scan.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the pin-side halo edge of each SRAM, east of a mirrored SRAM and west
# of an unmirrored one
set halo $::env(MACRO_HALO)
set edges_east {}
set edges_west {}
set sram_spans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend sram_spans [list [expr {[$box xMin] / double($units) - $halo}] [expr {[$box xMax] / double($units) + $halo}]]
  set sram_width [expr {[[$inst getMaster] getWidth] / double($units)}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} break
  }
  set pin [$iterm getBBox]
  if {[$pin xMin] + [$pin xMax] > [$box xMin] + [$box xMax]} {
    lappend edges_east [expr {[$box xMax] / double($units) + $halo}]
  } else {
    lappend edges_west [expr {[$box xMin] / double($units) - $halo}]
  }
}
set edges_east [lsort -real $edges_east]
if {![llength $edges_east]} {
  utl::error FLW 90 "no SRAM has its pins on its east side"
}

# Phase the M5 straps to the logic columns. The rows beside a pin-side halo
# are fed from one side only and hold the SRAM clock buffers, so a strap pair
# must run just outside each such edge. The pitch is the one nearest the
# nominal pitch that divides the distance between the columns into whole steps.
set width 0.12
set spacing 0.072
set clearance 0.24
set first [lindex $edges_east 0]
set span [expr {[lindex $edges_east end] - $first}]
set pitch $::env(STRAP_M5_PITCH)
if {$span > 0} {
  set pitch [expr {round($span / max(1, round($span / $pitch)) * $units) / double($units)}]
}
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($units)}]
set core_right [expr {[$core xMax] / double($units)}]
set offset [expr {fmod($first + $clearance + $width / 2 - $core_left, $pitch)}]
puts [format "flow: M5 straps at a pitch of %.3f um from an offset of %.3f um" $pitch $offset]

# Check the gap between each pin-side halo edge and the nearest pair outside it
set pair [expr {2 * $width + $spacing}]
foreach side {east west} {
  foreach edge [set edges_$side] {
    set steps [expr {($edge - $core_left - $offset + $width / 2) / $pitch}]
    if {$side eq "east"} {
      set start [expr {$core_left + $offset - $width / 2 + ceil($steps - 1e-6) * $pitch}]
      set gap [expr {$start - $edge}]
    } else {
      set start [expr {$core_left + $offset - $width / 2 + floor(($edge - $pair - $core_left - $offset + $width / 2) / $pitch) * $pitch}]
      set gap [expr {$edge - $start - $pair}]
    }
    puts [format "flow: strap pair %.3f um %s of the halo edge at %.3f um" $gap $side $edge]
    if {$gap < 0.2 || $gap > 1.0} {
      utl::error FLW 91 [format "the strap pair beside the halo edge at %.3f um is %.3f um away" $edge $gap]
    }
  }
}

# Keep every pair of that pitch over the SRAMs' rows and the logic columns
# between them, to a pitch beyond each halo, where the SRAM clock buffers,
# the SRAM drivers and the rows that end at a halo draw their current, and
# every second pair over the rest of the logic, so that its routes keep the
# M3 and M4 tracks that the straps' via stacks take. The first and last pairs
# stay, so that no row end lies more than a pitch from a strap. The dense
# pitch everywhere (run S4) gave 0.30% of drop and 217 slews on nets that the
# router took round the via stacks.
set dense_spans $sram_spans
foreach east $edges_east {
  foreach west [lsort -real $edges_west] {
    if {$west > $east} {
      lappend dense_spans [list $east $west]
      break
    }
  }
}
set last [expr {int(floor(($core_right - $pair - $core_left - $offset) / $pitch))}]
set straps {}
for {set index 0} {$index <= $last} {incr index} {
  set centre [expr {$core_left + $offset + $index * $pitch}]
  set dense [expr {$index == 0 || $index == $last}]
  foreach span $dense_spans {
    lassign $span low high
    if {$centre > $low - $pitch && $centre < $high + $pitch} {
      set dense 1
    }
  }
  if {$dense || $index % 2 == 0} {
    lappend straps [expr {$centre - $core_left}]
  }
}

# Drop a pair that crosses an SRAM's halo edge, since the macro grid would cut
# one of its straps there, and add a pair just outside the outer halo edge of
# each SRAM instead, unless one of the pitch lies there already. The rows
# that end at that edge hold the long nets' buffers beside the SRAMs, and with
# a crossing pair's VDD strap cut, the nearest VDD strap lay 6 um from their
# ends, which gave the placed slice its worst drop.
set kept {}
foreach strap $straps {
  set left [expr {$strap + $core_left - $width / 2}]
  set right [expr {$left + $pair}]
  set crossing 0
  foreach span $sram_spans {
    lassign $span low high
    if {($left < $low && $right > $low) || ($left < $high && $right > $high)} {
      set crossing 1
    }
  }
  if {!$crossing} {
    lappend kept $strap
  }
}
puts [format "flow: %d M5 strap pairs dropped at SRAM halo edges" [expr {[llength $straps] - [llength $kept]}]]
set straps $kept
foreach span $sram_spans {
  lassign $span low high
  foreach centre [list [expr {$low - $clearance - $pair + $width / 2}] [expr {$high + $clearance + $width / 2}]] {
    if {$centre - $width / 2 < $core_left || $centre + $pair > $core_right} continue
    set near 0
    foreach strap $straps {
      if {abs($strap + $core_left - $centre) < $pair + 0.2} {
        set near 1
      }
    }
    if {!$near} {
      lappend straps [expr {$centre - $core_left}]
    }
  }
}
set straps [lsort -real $straps]
puts [format "flow: %d M5 strap pairs, dense over %d spans" [llength $straps] [llength $dense_spans]]

# Phase the M6 straps so that the rows at both core edges lie at most half a
# pitch from a pair. With pairs from the core's edge, the pin rows at the
# spine-facing edge had 5 um of M5 between them and the last pair, and the
# worst drop of run S4.
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch $::env(STRAP_M6_PITCH)
set core_height [expr {([$core yMax] - [$core yMin]) / double($units)}]
set m6_pairs [expr {int(floor($core_height / $m6_pitch))}]
set m6_offset [expr {($core_height - $m6_pairs * $m6_pitch) / 2 + ($m6_pitch - $m6_spacing - $m6_width) / 2}]
puts [format "flow: %d M6 strap pairs at a pitch of %.3f um from an offset of %.3f um" $m6_pairs $m6_pitch $m6_offset]

# Build the core grid: M1 and M2 rails on the rows, M5 and M6 straps, pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach strap $straps {
  add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $strap -number_of_straps 1
}
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Strap each SRAM with three wide M5 pairs at 2.16 um, the middle one over
# the SRAM's centre line, joined to every M4 supply bar and to the M6 straps.
# The drop analysis draws each SRAM's current of about 15 mA from the middle
# of its bars, and a single strap across it gave 1.2% of drop. Seven narrow
# pairs gave a lower drop but took the M5 tracks that routes over the SRAMs
# need. The halo is kept on the pin sides only, since above the SRAM it cut
# the core straps short of the ground rail of the first row.
set sram_pitch 2.16
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(MACROS) \
  -halo [list $halo 0 $halo 0]
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing $spacing -pitch $sram_pitch \
  -offset [expr {$sram_width / 2 - $sram_pitch}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Check that every supply pin is on a net and that each net's grid is whole
connect_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $out/2_3_pdn.$net.rpt
}

write_stage 2_3_pdn
