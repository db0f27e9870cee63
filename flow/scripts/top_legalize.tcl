# Top legalization inside the fences
source flow/scripts/load.tcl
source flow/scripts/top_fences.tcl
read_stage 3_2_stitch

# Estimate signal wires on M4, where the long east-west nets run
set_wire_rc -signal -layer $::env(TOP_SIGNAL_WIRE_LAYER)
set block [ord::get_db_block]

# Keep only the units' own cells in the fences. Logic that the floorplan gave
# a zone from its neighbours alone often serves two units, and fenced with
# one of them it pulls the other's paths across the strip.
set released 0
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    if {![regexp {[./]} [$inst getName]]} {
      $group removeInst $inst
      incr released
    }
  }
}
progress "$released cells without a unit released from the fences"

# Bring the units into their fences, then place the free logic again
# around them with the fenced cells held. Free cells that end up inside a
# fence join it when they are legalized. The placer stops at 20% overflow,
# since with the fences held it settles near 17% while the wire length grows.
fit_zones_to_fences 0
set held {}
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
}

# Find the free logic and its share of the movable area
set free {}
set free_area 0.0
set held_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$inst getPlacementStatus] eq "FIRM" && [$inst getGroup] ne "NULL"} {
    set held_area [expr {$held_area + $area}]
  } elseif {[$inst getPlacementStatus] eq "PLACED" && [$inst getGroup] eq "NULL" && ![$master isBlock]} {
    lappend free $inst
    set free_area [expr {$free_area + $area}]
  }
}
set free_share [expr {$free_area / max(1.0, $free_area + $held_area)}]
progress [format "%d free cells, %.1f%% of the movable area" [llength $free] [expr {100 * $free_share}]]

# Move each free cell to the centre of the pins that it drives or reads,
# twice so that chains of free cells settle too. Where the units are named
# the free logic is a few percent of the area, and the global placer, with
# every other cell held, crawled from 430% overflow and had not reached 120%
# after 1,100 iterations, so it is used only when the free share is large.
proc centre_free_cells {free} {
  foreach round {1 2} {
    foreach inst $free {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set others [$net getITerms]
        if {[llength $others] > 32} continue
        foreach other $others {
          if {[$other getInst] eq $inst} continue
          lassign [$other getAvgXY] found x y
          if {!$found} continue
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          set sum_x [expr {$sum_x + [$box xCenter]}]
          set sum_y [expr {$sum_y + [$box yCenter]}]
          incr count
        }
      }
      if {!$count} continue
      set master [$inst getMaster]
      $inst setLocation [expr {round($sum_x / $count - [$master getWidth] / 2)}] \
        [expr {round($sum_y / $count - [$master getHeight] / 2)}]
    }
  }
}
if {$free_share < 0.1} {
  centre_free_cells $free
} else {
  set fences [lift_fences]
  global_placement -skip_initial_place -density $::env(TOP_PLACE_DENSITY) -overflow 0.2
  restore_fences $fences
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
progress "zones fitted and free logic placed around them"

# Legalize
legalize_in_fences
check_placement -verbose
progress "cells legalized"

# Report setup and hold of the top's own paths
estimate_parasitics -placement
report_slack 3_3_legal
set setup_clean [check_setup -verbose]
puts "flow: check_setup [expr {$setup_clean ? {clean} : {found unconstrained or unclocked paths}}]"

# Check the grid now that every cell is joined
connect_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/3_3_legal.$net.rpt
}

write_stage 3_3_legal
