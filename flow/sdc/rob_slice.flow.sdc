# Slice flow constraints

# Read the functional constraints, then free the scan enable so that the flow
# times and repairs the shift paths along with the capture paths
source flow/sdc/rob_slice.func.sdc
unset_case_analysis [get_ports scan_en]

# The scan enable changes only between shift and capture, with the tester's
# 5 ns shift clock, so give its tree five core cycles rather than one
set_multicycle_path -setup 5 -from [get_ports scan_en]
set_multicycle_path -hold 4 -from [get_ports scan_en]
