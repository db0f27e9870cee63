# Top repair against the built tree
source flow/scripts/load.tcl
source flow/scripts/clock.tcl
source flow/scripts/top_fences.tcl
read_clocked_stage 4_1_cts -placement

# Estimate signal wires on M4, where the long east-west nets run
set_wire_rc -signal -layer $::env(TOP_SIGNAL_WIRE_LAYER)
estimate_parasitics -placement
report_slack 4_2_cts_before

# Repair slew and capacitance, then setup, then hold at both corners. The
# hold margin covers the difference between flat timing and the top alone.
repair_design -slew_margin $::env(SLEW_MARGIN_PERCENT) -cap_margin $::env(SLEW_MARGIN_PERCENT)
progress "design repaired"
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)
progress "setup repaired"
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin $::env(SETUP_MARGIN_PS) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
progress "hold repaired"

# Legalize the new buffers, each inside the fence where it was put
fit_zones_to_fences
legalize_in_fences
check_placement -verbose
connect_supplies

estimate_parasitics -placement
report_slack 4_2_cts_repair
report_hold_buffers
write_stage 4_2_cts_repair
