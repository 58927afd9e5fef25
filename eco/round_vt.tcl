source [file dirname [info script]]/settings.tcl
set eco_vt_setup 1
