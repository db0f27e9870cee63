# Slice scan shift constraints

# Shift clock
create_clock -name scan_clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Shift mode: hold the scan enable high so that only the chains are timed
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so it carries twice the cell derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Spine ports
# The top gives every port 40% of the shift period. The minimum delays are the
# functional ones, since the stations and their clock arrivals do not change.
set_input_delay {*}$outside -max 2000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min -15 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min -40 [all_outputs]
