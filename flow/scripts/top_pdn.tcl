# Top power grid
source flow/scripts/load.tcl
read_db $out/$::env(TOP_PDN_INPUT).odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Join every supply pin, the slices' too, to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the top grid: M1 and M2 rails on the top's rows, M5 and M6 straps
# where no slice lies, M7 to join them to the wide M8 and M9 straps. The vias
# of the M6 to M7 and M8 to M9 connections take the cut pitches that the
# kit's spacing rules need (45 nm between V6 cuts).
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch $::env(TOP_M7_PITCH) -offset 1.0
set wide $::env(TOP_M89_WIDTH)
set pitch $::env(TOP_M89_PITCH)
add_pdn_stripe -grid top -layer M8 -width $wide -spacing [expr {$pitch / 2.0 - $wide}] -pitch $pitch -offset 1.0
add_pdn_stripe -grid top -layer M9 -width $wide -spacing [expr {$pitch / 2.0 - $wide}] -pitch $pitch -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Keep the grid's halo above and below the slices one row short of the
# rows' own, so that the M5 straps reach past the ground rail of the first
# row beside each slice. With the full halo they ended on that rail's centre
# line, pdngen dropped its vias, and the rail fed its row from the channels
# alone, 190 um away.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo $::env(MACRO_HALO)
set halo_y [expr {max(0.0, $halo - $row_height / double($units))}]

# Join the slices' M6 supply pins with M7 straps of both nets in turn, 1.088 um
# apart, placed so that the pins' centre line falls midway between a VDD and
# a VSS strap. Sign-off draws a hardened block's current from the centre of
# each of its supply pins, so a pin centre 3.6 um from the nearest strap gave
# 4.5% of drop on one M6 pin.
set slice {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SLICE_MASTER)} {
    lappend slice $inst
  }
}
set first [lindex $slice 0]
set pins [[$first findITerm VDD] getBBox]
set pin_centre [expr {(([$pins xMin] + [$pins xMax]) / 2.0 - [[$first getBBox] xMin]) / $units}]
set strap_step 1.088
set strap_offset [expr {fmod($pin_centre - $strap_step / 2, $strap_step)}]
define_pdn_grid -name slice -voltage_domains CORE -macro -cells $::env(SLICE_MASTER) \
  -halo [list $halo $halo_y $halo $halo_y]
add_pdn_stripe -grid slice -layer M7 -width 0.544 -spacing [expr {$strap_step - 0.544}] \
  -pitch [expr {2 * $strap_step}] -offset $strap_offset
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid slice -layers {M7 M8}

pdngen

# Check that every supply pin is on a net and that each net's grid is whole
connect_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $out/2_3_pdn.$net.rpt
}

# Count the M6 to M7 vias over each slice and fail on a slice supply left out
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SLICE_MASTER)} continue
  set box [$inst getBBox]
  foreach name {VDD VSS} {
    set vias 0
    foreach swire [[$block findNet $name] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} continue
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
        if {[[$via getBottomLayer] getName] ne "M6"} continue
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
          incr vias
        }
      }
    }
    if {!$vias} {
      utl::error FLW 120 "[$inst getName] $name has no via to the top grid"
    }
    lappend joined "[$inst getName] $name $vias"
  }
}
puts "flow: M6 to M7 vias over the slices: [join $joined {, }]"

# Fail where a slice's pin centre line is not midway between a VDD and a VSS
# strap, as the offset above intends
foreach inst $slice {
  set pins [[$inst findITerm VDD] getBBox]
  set centre [expr {([$pins xMin] + [$pins xMax]) / 2}]
  set box [$inst getBBox]
  foreach name {VDD VSS} {
    set nearest {}
    foreach swire [[$block findNet $name] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M7"} continue
        if {[$shape yMax] < [$box yMin] || [$shape yMin] > [$box yMax]} continue
        lappend nearest [expr {abs(([$shape xMin] + [$shape xMax]) / 2 - $centre)}]
      }
    }
    set nearest [lindex [lsort -integer $nearest] 0]
    if {$nearest eq "" || $nearest > round(0.6 * $strap_step * $units)} {
      utl::error FLW 121 "[$inst getName] has no $name M7 strap within [format %.3f [expr {0.6 * $strap_step}]] um of its pin centre line"
    }
    lappend centred [format "%s %s %.3f" [$inst getName] $name [expr {$nearest / double($units)}]]
  }
}
puts "flow: nearest M7 strap to each slice's pin centre line, um: [join $centred {, }]"

write_stage 2_3_pdn
