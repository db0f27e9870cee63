# Repair after the clock tree
source flow/scripts/load.tcl
source flow/scripts/clock.tcl
read_clocked_stage 4_1_cts -placement
report_slack 4_2_cts_before

# Repair slew and capacitance, then setup, then hold at both corners. The
# hold margin covers the difference between flat timing and the partition
# alone, and the parasitics still to come from extraction. Slew and
# capacitance keep a 20% margin for the same reason.
repair_design -slew_margin 20 -cap_margin 20
progress "design repaired"
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)
progress "setup repaired"
estimate_parasitics -placement

# Repair hold on every path at the shift margin, then on the capture paths
# alone at the capture margin
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN_PS) -setup_margin $::env(SETUP_MARGIN_PS) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set scan_inputs [get_pins -hierarchical */SI]
set_false_path -hold -to $scan_inputs
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin $::env(SETUP_MARGIN_PS) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
unset_path_exceptions -hold -to $scan_inputs
progress "hold repaired"

# Legalize the new buffers
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

# Report timing, the tree's insertion delay and the hold buffers
estimate_parasitics -placement
report_slack 4_2_cts_repair
report_hold_buffers
write_clock_latency $out/clock_latency.txt
write_stage 4_2_cts_repair
