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
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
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
set core_left [expr {[[$block getCoreArea] xMin] / double($units)}]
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

# Build the core grid: M1 and M2 rails on the rows, M5 and M6 straps, pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(STRAP_M6_PITCH) -offset 0.513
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
