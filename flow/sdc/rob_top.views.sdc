# Top constraints for the timing views

# Core clock, through the built tree
create_clock -name core_clk -period 888.9 [get_ports core_clk]

# Register clock, on the divider's gate at the east end
create_generated_clock -name reg_clk -source [get_ports core_clk] -edges {1 2 5} \
  [get_pins u_clk_div.u_gate.u_icg/GCLK]

set_propagated_clock [all_clocks]

# The views carry no driving cell, no uncertainty and no derate: the SoC
# applies its own to every arc, and a driving cell on the clock port would be
# counted into every arc of the model. The scan enable and the test mode stay
# free, so that both the capture and the shift arcs are in the views.
