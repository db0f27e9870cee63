# Top floorplan with two faults

# Run from the repository's root, outside CI, with BAD_INPUT naming a top
# floorplan database and BAD_OUTPUT the copy to write. The floorplan check
# must then fail on the turned slice and on the moved pin.
read_db $::env(BAD_INPUT)
set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]

# Turn a slice of the north row to the south row's orientation
set slice [$block findInst u_slice_3]
$slice setPlacementStatus PLACED
$slice setOrient R0
$slice setPlacementStatus FIRM
puts "bad_floorplan: [$slice getName] turned to [$slice getOrient]"

# Move an AXI4 read master pin to the north edge
set pin {m_axi_araddr[0]}
set x [expr {[$die xMax] / 2.0 / $units}]
set y [expr {[$die yMax] / double($units)}]
place_pin -pin_name $pin -layer M5 -location [list $x $y] -pin_size {0.064 0.240} -force_to_die_boundary
puts "bad_floorplan: $pin moved to the north edge"

write_db $::env(BAD_OUTPUT)
puts "bad_floorplan: written $::env(BAD_OUTPUT)"
