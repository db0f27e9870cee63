# Abstract and netlist views
source flow/scripts/load.tcl
read_db $out/6_final.odb
file mkdir $out/views
write_abstract_lef -bloat_occupied_layers $out/views/$design.lef
file copy -force $out/6_final.v $out/views/$design.v
progress "abstract and netlist views written"
