# Fill
source flow/scripts/load.tcl
read_db $out/5_2_route.odb

# Fill every free site of the rows, since the rule deck wants whole rows
filler_placement $::env(FILL_CELLS)
check_placement -verbose
connect_supplies
write_stage 5_3_fill
