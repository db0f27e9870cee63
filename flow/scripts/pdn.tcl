# Power grid
source flow/scripts/load.tcl
read_db $out/2_2_scan.odb
set block [ord::get_db_block]

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: M1 and M2 rails on the rows, M5 and M6 straps, pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(STRAP_M5_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(STRAP_M6_PITCH) -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the SRAMs' M4 supply bars to the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(MACROS) \
  -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Check that every supply pin is on a net and that each net's grid is whole
connect_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $out/2_3_pdn.$net.rpt
}

write_stage 2_3_pdn
