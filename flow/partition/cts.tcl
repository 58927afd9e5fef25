# tree
set clock_wire_layer M5
set clock_buffer BUFx12_ASAP7_75t_L

# late memories, against the registers' mean at the slow corner, in ps
set memory_clock_tolerance 10

# late port registers, against the same mean
# Routing put up to 24 ps more on a port leaf than the tree stage estimated, and sign-off allows 49.
set port_clock_tolerance 15

# repair
source [file dirname [info script]]/repair.tcl
