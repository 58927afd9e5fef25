source [file dirname [info script]]/cluster_settings.tcl
set eco_vt_setup 1
set eco_size_setup 1
set eco_repair_design 1
set eco_buffer_hold 1
