# Top flow constraints

# Read the functional constraints, then free the test inputs so that the flow
# times and repairs the shift paths and the register-clock flops in both modes
source flow/sdc/rob_top.func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]

# Both test inputs change only between shift and capture, with the tester's
# 5 ns shift clock, so give their trees five core cycles rather than one
set_multicycle_path -setup 5 -from [get_ports {scan_en test_mode}]
set_multicycle_path -hold 4 -from [get_ports {scan_en test_mode}]
