# tree
set clock_wire_layer M5
set clock_buffer BUFx12_ASAP7_75t_L

# late memories, against the registers' mean at the slow corner, in ps
set memory_clock_tolerance 10

# late port registers, against the same mean
set port_clock_tolerance 30

# repair
source [file dirname [info script]]/repair.tcl
