# Final database, netlist and parasitics
set ::clock_tree_built 1
source flow/scripts/load.tcl
source flow/scripts/clock.tcl
read_db $out/$::env(FINAL_INPUT).odb
read_libraries
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Grow the grid's via pads onto the SRAMs' supply bars
source flow/scripts/sram_pads.tcl
grow_sram_pads

# Write the database and the DEF ahead of extraction, which drops the
# router's patches
write_db $out/6_final.odb
write_def $out/6_final.def

# Write the netlist without the physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/6_final.v
progress "database, DEF and netlist written"

# Extract, and annotate each corner with the same parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/6_final.spef
file delete $design.totCap
foreach corner {slow fast} {
  read_spef -corner $corner $out/6_final.spef
}
progress "parasitics extracted"

# Report the routed timing, tree and hold buffers. The parasitics are read
# again after the constraints, since their port loads are not seen otherwise.
read_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $out/6_final.spef
}
report_slack 6_final
report_hold_buffers
write_clock_latency $out/6_final.clock_latency.txt

# Report area and utilization: cells and taps with the macros, over the core
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match FILLER* [$master getName]]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($units * $units)}]
puts [format "flow: %d cells of %.1f um2 and macros of %.1f um2 in a core of %.1f um2: %.1f%% utilization" \
  $cells $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
progress "6_final reported"
