source [file dirname [info script]]/cluster_settings.tcl
set eco_vt_setup 1
set eco_size_setup 1
set eco_buffer_hold 1
# repair_design stays off: on the routed database it builds buffer trees from the incremental global
# routes, and stopped with RSZ-0074 on a net whose route reached one of its two pins (run cluster-b-eco-1).
# Slew and capacitance are left to sign-off's electrical check.
set eco_repair_design 0
