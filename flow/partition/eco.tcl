source [file dirname [info script]]/route.tcl

# clock sinks moved at the eco, against the registers' mean and the slew at the slow corner, in ps
# Sign-off allows port registers 49 ps from the mean and clock pins 60 ps of slew at the typical corner.
set eco_port_clock_limit 30
set eco_clock_slew_limit 60
