# Global placement
source flow/scripts/load.tcl
source flow/scripts/pins.tcl
read_stage 2_3_pdn

# Spread the cells without timing, then place the pins next to their cells
global_placement -skip_io -density $::env(PLACE_DENSITY)
place_partition_pins
progress "pins placed"

# Place with timing, and with routability where the settings ask for it
set routability [expr {$::env(PLACE_ROUTABILITY) ? "-routability_driven" : ""}]
global_placement -timing_driven {*}$routability -density $::env(PLACE_DENSITY)
progress "cells placed"
estimate_parasitics -placement
report_slack 3_1_global

# Fail on an unconstrained endpoint, an unclocked register or a loop
if {![check_setup -verbose]} {
  utl::error FLW 50 "check_setup found unconstrained or unclocked paths"
}

# Join the placer's buffers to the supplies and fail on an open supply pin
connect_supplies

write_stage 3_1_global
