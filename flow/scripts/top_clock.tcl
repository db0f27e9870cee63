# Top clock trunk
source flow/scripts/load.tcl
read_stage 2_3_pdn
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::units)}]
}
proc dbu {value} {
  return [expr {round($value * $::units)}]
}

# Find the clock port, its net and the geometry of the strip
set port [$block findBTerm $::env(PIN_CLOCK)]
set root_net [$port getNet]
set port_box [$port getBBox]
set root_x [$port_box xMax]
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SLICE_MASTER)} {
    regexp {(\d+)$} [$inst getName] -> index
    set slice($index) $inst
  }
}
set spine_y [expr {([[$slice(0) getBBox] yMax] + [[$slice(1) getBBox] yMin]) / 2}]
proc fence_centre {name} {
  set box [lindex [[$::block findRegion fence_$name] getBoundaries] 0]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Put each pair tap between its two slices' clock pins
foreach pair {0 1 2 3} {
  set south [$slice([expr {2 * $pair}]) findITerm clk]
  set north [$slice([expr {2 * $pair + 1}]) findITerm clk]
  set tap_x(pair$pair) [expr {([[$south getBBox] xMin] + [[$north getBBox] xMax]) / 2}]
}
set tap_x(west) [fence_centre west]
set tap_x(east) [fence_centre east]
set half_x(west) [expr {($tap_x(pair0) + $tap_x(pair1)) / 2}]
set half_x(east) [expr {($tap_x(pair2) + $tap_x(pair3)) / 2}]

# Split the trunk midway between the two half points, not at the die's
# centre. The pairs sit west of the centre, and a split there gave the west
# leg one buffer more than the east leg (about 20 ps on the west side).
set centre_x [expr {($half_x(west) + $half_x(east)) / 2}]

# Place a buffer on a free run of sites in the row at y, searching outwards
# from x, so that it overlaps no tap, end cap or earlier buffer
set rows {}
foreach row [$block getRows] {
  lappend rows $row
}
proc place_free {inst x y} {
  set width [[$inst getMaster] getWidth]
  foreach row $::rows {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax]} continue
    if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
    set site [$row getSpacing]
    set origin [$box xMin]
    set start [expr {$origin + (($x - $origin) / $site) * $site}]
    for {set step 0} {$step < 200} {incr step} {
      foreach sign {1 -1} {
        set left [expr {$start + $sign * $step * $site}]
        if {$left < [$box xMin] || $left + $width > [$box xMax]} continue
        set clear 1
        foreach other [$::block getInsts] {
          if {[$other getPlacementStatus] eq "NONE" || [$other getPlacementStatus] eq "UNPLACED"} continue
          set taken [$other getBBox]
          if {[$taken yMin] < [$box yMax] && [$taken yMax] > [$box yMin] && \
              [$taken xMin] < $left + $width && [$taken xMax] > $left} {
            set clear 0
            break
          }
        }
        if {$clear} {
          $inst setOrient [$row getOrient]
          $inst setLocation $left [$box yMin]
          $inst setPlacementStatus FIRM
          return
        }
      }
    }
  }
  utl::error FLW 130 "no free site for [$inst getName] near ([um $x] [um $y])"
}

# Insert one buffer driven from the given net and return its output net
set buffer_master [[ord::get_db] findMaster $::env(TRUNK_BUFFER)]
set trunk_nets [list [$root_net getName]]
set trunk_buffers {}
proc add_buffer {name input x} {
  set inst [odb::dbInst_create $::block $::buffer_master $name]
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  place_free $inst $x $::spine_y
  lappend ::trunk_buffers $inst
  lappend ::trunk_nets [$output getName]
  return $output
}

# Run a branch from x0 to x1 with repeaters no further apart than the
# spacing, the last of them at x1, and return the last net
proc add_branch {prefix input x0 x1} {
  set spacing [dbu $::env(TRUNK_SPACING)]
  set count [expr {max(1, int(ceil(abs($x1 - $x0) / double($spacing))))}]
  set net $input
  for {set i 1} {$i <= $count} {incr i} {
    set x [expr {$x0 + ($x1 - $x0) * $i / $count}]
    set net [add_buffer ${prefix}_$i $net $x]
  }
  lappend ::branch_levels($prefix) $count
  return $net
}

# Move the sinks off the root net first, so that the trunk drives only
# buffers, then build the trunk east to the centre and the H-tree below it
set sinks [$root_net getITerms]
set centre_net [add_branch clock_trunk $root_net $root_x $centre_x]
foreach half {west east} {
  set half_net($half) [add_branch clock_${half}_half $centre_net $centre_x $half_x($half)]
}
foreach pair {0 1} {
  set tap_net(pair$pair) [add_branch clock_tap_pair$pair $half_net(west) $half_x(west) $tap_x(pair$pair)]
}
foreach pair {2 3} {
  set tap_net(pair$pair) [add_branch clock_tap_pair$pair $half_net(east) $half_x(east) $tap_x(pair$pair)]
}
set tap_net(west) [add_branch clock_tap_west $half_net(west) $half_x(west) $tap_x(west)]
set tap_net(east) [add_branch clock_tap_east $half_net(east) $half_x(east) $tap_x(east)]

# Hang every sink on the tap of its zone: slices and stations on their
# pair's, the mid-strip registers on the nearer centre pair's
if {abs($tap_x(pair1) - $centre_x) <= abs($tap_x(pair2) - $centre_x)} {
  set tap_of(centre) pair1
} else {
  set tap_of(centre) pair2
}
foreach name {west east pair0 pair1 pair2 pair3} {
  set tap_of($name) $name
  set hung($name) 0
}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $::env(SLICE_MASTER)} {
    regexp {(\d+)$} [$inst getName] -> index
    set name pair[expr {$index / 2}]
  } elseif {[$inst getGroup] ne "NULL"} {
    set name [string map {fence_ {}} [[$inst getGroup] getName]]
  } else {
    utl::error FLW 131 "clock sink [$inst getName] lies in no zone"
  }
  $iterm disconnect
  $iterm connect $tap_net($tap_of($name))
  incr hung($tap_of($name))
}

# Keep the register clock gate at the east end, beside the east tap
set gate [$block findInst u_clk_div.u_gate.u_icg]
if {$gate eq "NULL"} {
  utl::error FLW 132 "the register clock gate is missing"
}
place_free $gate [expr {$tap_x(east) + [dbu 2.0]}] $spine_y
set gated_net [[$gate findITerm GCLK] getNet]

# Give the trunk five times the minimum width and double spacing, and join
# the buffers' supplies. Double width is not drawable: the kit's width table
# on M6 and M7 holds 1, 5, 9, 13 and 17 times the minimum, and the deck flags
# every even multiple (M6.W.3, M7.W.3) wherever a piece is short.
set width_factor 5
set widened {}
foreach layer $::env(TRUNK_NDR_LAYERS) {
  set wire [[[ord::get_db] getTech] findLayer $layer]
  lappend widened $layer [expr {$width_factor * [um [$wire getWidth]]}]
}
set spaced {}
foreach layer $::env(TRUNK_NDR_LAYERS) {
  set wire [[[ord::get_db] getTech] findLayer $layer]
  lappend spaced $layer [expr {2 * [um [$wire getSpacing]]}]
}
create_ndr -name clock_trunk -width $widened -spacing $spaced
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
connect_supplies

# Report the trunk
foreach prefix [lsort [array names branch_levels]] {
  puts "flow: $prefix $branch_levels($prefix) buffers"
}
foreach name {west pair0 pair1 pair2 pair3 east} {
  puts [format "flow: tap %-5s at x = %7.2f um, %4d sinks on %s" $name [um $tap_x($name)] $hung($name) \
    [$tap_net($name) getName]]
}
set listing [open $out/2_4_clock_trunk.tap_nets w]
foreach name {west pair0 pair1 pair2 pair3 east} {
  puts $listing [$tap_net($name) getName]
}
puts $listing [$gated_net getName]
close $listing

# Estimate the trunk's delay to each tap buffer's input, the latest over
# both corners, with the tap nets not yet buffered. The platform's clock wire
# of 51 ohm per um is the lower layers'; the trunk runs on M6.
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M6
estimate_parasitics -placement
foreach name {west pair0 pair1 pair2 pair3 east} {
  set driver [$tap_net($name) getFirstOutput]
  set input [get_pins [[$driver getInst] getName]/A]
  set output [get_pins [[$driver getInst] getName]/Y]
  puts [format "flow: tap %-5s buffer input arrival %.1f ps" $name [get_property $input arrival_max_rise]]
}

write_stage 2_4_clock_trunk
