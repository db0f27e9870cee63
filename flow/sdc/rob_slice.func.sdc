# Slice functional constraints

# Core clock
create_clock -name core_clk -period 888.9 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Functional mode: hold the scan enable low so that only capture paths are timed
set_case_analysis 0 [get_ports scan_en]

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
set outside [at_mean_arrival core_clk]

# Spine inputs
# Every input lands on a port register. The spine station launches it over an
# unregistered hop of up to 400 um (about 300 ps with repeaters at SS) plus its
# clock-to-output (about 60 ps), so 533 ps (60%) is left outside and the 356 ps
# inside cover the port buffer, the wire to the register and its setup.
# The minimum is the earliest station launch: a clock-to-output of 27 ps at FF,
# less 41 ps by which a station may be clocked ahead of the slice registers
# (15 ps latency tolerance, about 20 ps station skew and 6 ps for flat timing).
set_input_delay {*}$outside -max 533 [all_inputs -no_clocks]
set_input_delay {*}$outside -min -15 [all_inputs -no_clocks]

# Spine outputs
# Every output comes from a register. The station at the far end of the hop
# needs the same 300 ps of wire plus its setup and clock skew, so 578 ps (65%)
# are left outside and the 311 ps inside cover clock-to-output and the buffer.
# The minimum makes the slice hold the data 40 ps past the edge, for a station
# clocked up to 41 ps after the slice registers, less the shortest hop.
set_output_delay {*}$outside -max 578 [all_outputs]
set_output_delay {*}$outside -min -40 [all_outputs]
