# Top flow constraints

# Read the functional constraints, then free the test inputs so that the flow
# times and repairs the shift paths and the register-clock flops in both modes
source flow/sdc/rob_top.func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]

# Both test inputs change only between shift and capture, with the tester's
# 5 ns shift clock, so give their trees five core cycles rather than one
set_multicycle_path -setup -end 5 -from [get_ports {scan_en test_mode}] -to [get_clocks core_clk]
set_multicycle_path -hold -end 4 -from [get_ports {scan_en test_mode}] -to [get_clocks core_clk]

# The register clock's two cycles cover the same 5 ns
set_multicycle_path -setup -end 2 -from [get_ports {scan_en test_mode}] -to [get_clocks reg_clk]
set_multicycle_path -hold -end 1 -from [get_ports {scan_en test_mode}] -to [get_clocks reg_clk]
