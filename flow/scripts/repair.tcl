# Repair before the clock tree
source flow/scripts/load.tcl
read_stage 3_2_stitch
estimate_parasitics -placement

# Give every switching port its own buffer
buffer_ports -inputs -outputs
progress "ports buffered"

# Split the tie cells so that each drives one pin nearby
repair_tie_fanout -separation 0.5 [lindex $::env(TIE_LOW) 0]/[lindex $::env(TIE_LOW) 1]
repair_tie_fanout -separation 0.5 [lindex $::env(TIE_HIGH) 0]/[lindex $::env(TIE_HIGH) 1]

# Repair slew, capacitance and fanout, then setup, with both corners loaded.
# Slew and capacitance keep a 20% margin, because the extracted routes read
# slews up to 9% above the estimates that repair sees. Wires longer than the
# settings' length get repeaters: in S6, SRAM 0's read data ran unbuffered
# 140 um to the aligner, routed 307 um, and its wire alone took 335 ps at SS.
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length $::env(MAX_WIRE_UM)
progress "design repaired"
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)
progress "setup repaired"

connect_supplies
estimate_parasitics -placement
report_slack 3_3_repair
write_stage 3_3_repair
