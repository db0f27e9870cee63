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
# where no slice lies, M7 to join them and the slices' M6 pins to the wide M8
# and M9 straps. The straps of the M6 to M7 and M8 to M9 connections take
# the cut pitches that the kit's spacing rules need.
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
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the slices' M6 supply pins to the M7 straps that cross them
define_pdn_grid -name slice -voltage_domains CORE -macro -cells $::env(SLICE_MASTER) \
  -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.34 0.08}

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

write_stage 2_3_pdn
