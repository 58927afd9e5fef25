source [file dirname [info script]]/route.tcl

# The first round repairs hold on the route stage's parasitics, on which the clock pins that it moved
# still have their old wires. This round repairs on the first round's own extraction and moves no clock pin.
set eco_port_clock_limit 1e6
set eco_clock_slew_limit 1e6
set eco_setup_margin 0
set eco_hold_margin 8
