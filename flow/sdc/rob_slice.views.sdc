# Slice constraints for the timing views

# Core clock, through the built tree
create_clock -name core_clk -period 888.9 [get_ports clk]
set_propagated_clock [get_clocks core_clk]

# The views carry no driving cell, no uncertainty and no derate: the top
# applies its own to every arc, and a driving cell on the clock port would be
# counted into every arc of the model. The scan enable stays free, so that
# both the capture and the shift arcs are in the views.
