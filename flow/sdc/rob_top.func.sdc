# Top functional constraints

# Core clock
create_clock -name core_clk -period 888.9 [get_ports core_clk]

# Register clock
# The clock gate of the divider at the east end passes every second core
# edge, so reg_clk is generated on the gate's output: high for the first half
# of each pair of core cycles
create_generated_clock -name reg_clk -source [get_ports core_clk] -edges {1 2 5} \
  [get_pins u_clk_div.u_gate.u_icg/GCLK]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Functional mode: hold the scan enable low so that only capture paths are timed
set_case_analysis 0 [get_ports scan_en]
# Hold the test mode low so that the register clock gate follows its enable
set_case_analysis 0 [get_ports test_mode]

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
set core [at_mean_arrival core_clk]
set register [at_mean_arrival reg_clk]

# AXI4 read master: 40% for the adjacent fabric stop
set_input_delay {*}$core -max 355.6 [get_ports -filter "direction == input" m_axi_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" m_axi_*]
set_output_delay {*}$core -max 355.6 [get_ports -filter "direction == output" m_axi_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" m_axi_*]

# Frame requests and release stream: 45%
set_input_delay {*}$core -max 400.1 [get_ports -filter "direction == input" {req_* rel_*}]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" {req_* rel_*}]
set_output_delay {*}$core -max 400.1 [get_ports -filter "direction == output" {req_* rel_*}]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" {req_* rel_*}]

# Register clock phase, a core clock output: 45%
set_output_delay {*}$core -max 400.1 [get_ports reg_clk_phase]
set_output_delay {*}$core -min 0 [get_ports reg_clk_phase]

# AXI4-Lite: 50% of the register clock period
set_input_delay {*}$register -max 888.9 [get_ports -filter "direction == input" s_axil_*]
set_input_delay {*}$register -min 0 [get_ports -filter "direction == input" s_axil_*]
set_output_delay {*}$register -max 888.9 [get_ports -filter "direction == output" s_axil_*]
set_output_delay {*}$register -min 0 [get_ports -filter "direction == output" s_axil_*]

# Test ports: 40%, as in shift
set_input_delay {*}$core -max 355.6 [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {test_mode scan_en scan_in*}]
set_output_delay {*}$core -max 355.6 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Scan ports carry no functional data. The RTL ties the outputs low and reads
# the inputs nowhere, and the chains that the flow stitches use them only for
# shift, which the shift mode times, so they are not timed in this mode. A
# scan flop's SI keeps its setup check with scan_en held low.
set_false_path -to [get_ports scan_out*]
set_false_path -from [get_ports scan_in*]

# Asynchronous resets
# Both resets assert at once and release through two-flop synchronizers in
# their own domains, so they keep a bound of one core period on the wire to
# the first stage and no hold check
set_max_delay 888.9 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
