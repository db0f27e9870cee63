# Top repair before the clock tree
source flow/scripts/load.tcl
source flow/scripts/top_libraries.tcl
source flow/scripts/top_fences.tcl
read_stage 3_2_legal

# Repair slew, capacitance and long wires, then setup with ideal clocks
estimate_parasitics -placement
repair_design
progress "design repaired"
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)
progress "setup repaired"

# Legalize the new buffers, each inside the fence where it was put
fit_zones_to_fences
legalize_in_fences
check_placement -verbose
connect_supplies

estimate_parasitics -placement
report_slack 3_3_repair
write_stage 3_3_repair
