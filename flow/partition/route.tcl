# global route
set layer_adjustment 0.25
set congestion_iterations 50

# repair on the global routes
set slew_margin 20
set cap_margin 20
source [file dirname [info script]]/repair.tcl

# detailed route
set router_iterations 64

# eco on the routed database
set eco_slew_margin 10
set eco_cap_margin 10
set eco_setup_margin 15
set eco_hold_margin 5
