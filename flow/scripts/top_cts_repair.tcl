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

# Set the register clock's hold checks aside. At the fast corner of a
# session with both corners its latency up to the divider's gate is the slow
# corner's, about 90 ps late. Its paths are repaired in a session of each
# corner alone (top_hold.tcl) after this one.
set_false_path -hold -from [get_clocks reg_clk]
set_false_path -hold -to [get_clocks reg_clk]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin $::env(SETUP_MARGIN_PS) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
progress "hold repaired on the core clock's paths"

# Legalize the new buffers, each inside the fence where it was put
fit_zones_to_fences
legalize_in_fences
check_placement -verbose
connect_supplies

estimate_parasitics -placement
report_slack 4_2_cts_repair
puts "flow: 4_2_cts_repair hold leaves out the register clock, which its own sessions report"
report_hold_buffers
write_stage 4_2_cts_repair
