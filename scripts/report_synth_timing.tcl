# Slow-corner timing of the synthesized top
source flow/scripts/load.tcl

# Read the kit, the slice view and the netlist
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set views build/flow/rob_slice/views
read_lef $views/rob_slice.lef
define_corners slow
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
read_liberty -corner slow $views/rob_slice_slow.lib
read_verilog $out/1_synth.v
link_design $design
read_constraints

# Report without wires, the slices by their routed view
puts [format "synthesis timing: setup WNS %.1f ps TNS %.1f ps at SS, no wire load" \
  [sta::worst_slack -max] [sta::total_negative_slack -max]]
report_checks -path_delay max -group_path_count 10 -fields {fanout} -digits 1 > $out/1_synth.timing.rpt
