source [file dirname [info script]]/settings.tcl
set eco_size_setup 1
