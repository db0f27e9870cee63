# Floorplan
source flow/scripts/load.tcl
source flow/scripts/pins.tcl

# Read the kit and the netlist
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_libraries
read_verilog $out/1_synth.v
link_design $design
read_constraints

# Sum the synthesized cell and macro areas
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core for the target utilization at the set number of rows, which
# must be even so that both rails end alike, in whole sites across
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($units)}]
set row_height [expr {[$site getHeight] / double($units)}]
if {$::env(CORE_ROWS) % 2} {
  utl::error FLW 24 "CORE_ROWS must be even, not $::env(CORE_ROWS)"
}
set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set height [expr {$::env(CORE_ROWS) * $row_height}]
set width [expr {ceil($core_area / $height / $site_width) * $site_width}]
set margin $::env(CORE_MARGIN)
puts [format "flow: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%.1f%% utilization)" \
  $cell_area $macro_area $width $height [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Order the SRAMs by the bytes that they hold
proc sram_index {inst} {
  if {![regexp {\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    utl::error FLW 20 "SRAM [$inst getName] has no index in its name"
  }
  return $index
}
set srams [lsort -command {apply {{a b} {expr {[sram_index $a] - [sram_index $b]}}}} $macros]
if {[llength $srams] != 4} {
  utl::error FLW 21 "expected 4 SRAMs, found [llength $srams]"
}

# Place the SRAMs flush with the south edge of the core, which is the outer
# edge of a south instance, so that the datapath lies between them and the
# spine-facing north edge. They go in two pairs, each with its west macro
# mirrored (MY) so that both pin edges face the logic column between them.
# The pairs are centred at a quarter and at three quarters of the width,
# SRAMs 0 and 1 to the west. Their lower edge lies on the M4 pitch so that the
# pins meet the tracks.
set sram_width [expr {[[[lindex $srams 0] getMaster] getWidth] / double($units)}]
set column $::env(SRAM_COLUMN)
set pitch [expr {[[[[ord::get_db] getTech] findLayer M4] getPitch] / double($units)}]
set bottom [expr {ceil($margin / $pitch) * $pitch}]
foreach {pair west east} [list 0 {*}[lrange $srams 0 1] 1 {*}[lrange $srams 2 3]] {
  set centre [expr {$margin + $width * (2 * $pair + 1) / 4.0}]
  place_macro -macro_name [$west getName] -orientation MY \
    -location [list [expr {$centre - $column / 2.0 - $sram_width}] $bottom]
  place_macro -macro_name [$east getName] -orientation R0 \
    -location [list [expr {$centre + $column / 2.0}] $bottom]
}
foreach sram $srams {
  $sram setPlacementStatus FIRM
  set box [$sram getBBox]
  puts [format "flow: %s %s at (%.3f %.3f) to (%.3f %.3f)" [$sram getName] [$sram getOrient] \
    [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
    [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
}

# Keep cells out of a halo around each SRAM
set halo [expr {round($::env(MACRO_HALO) * $units)}]
foreach sram $srams {
  set box [$sram getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Cut the rows at the halos and add end caps and taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Place the partition pins
place_partition_pins

# Check the SRAM placement
set core [$block getCoreArea]
foreach sram $srams {
  set box [$sram getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 22 "[$sram getName] lies outside the core"
  }
  foreach other $srams {
    if {$other eq $sram} continue
    set next [$other getBBox]
    if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      utl::error FLW 23 "[$sram getName] overlaps [$other getName]"
    }
  }
}

write_stage 2_1_floorplan
