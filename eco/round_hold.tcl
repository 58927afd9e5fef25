source [file dirname [info script]]/settings.tcl
set eco_vt_hold 1
set eco_buffer_hold 1
