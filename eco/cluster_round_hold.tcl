source [file dirname [info script]]/cluster_settings.tcl

# Hold only, on the first round's own extraction. Without a miss the round keeps every wire.
set eco_setup_margin 0
set eco_buffer_hold 1
