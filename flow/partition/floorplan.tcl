# core size
set utilization 0.52
set aspect_ratio 1.5
# Placement adds port buffers, ties, taps and repair buffers, 3% of the synthesized cell area on the
# full RTL, so the core is sized for that much more.
set placement_growth 1.03
set die_margin 1.08

# strips along the data flow, in um
# Rows beside a macro are kept over 14 um long, because shorter rows can be left without a tap.
# The rows in the pin channels are the exception and get a tap at each end.
set ingress_strip 16.2
set egress_strip 16.2
set table_clearance 15.2
set pin_channel 10.0
set macro_halo 0.54
set hold_room 2.16

# taps
set tap_distance 25

# pins
set edge_pin_layers {M4 M6}
set north_pin_layer M5
set pin_length 0.24

# routing
set signal_layers M2-M6
# The tree is built for M5's resistance, and clock wires on M4 doubled its skew at global route.
set clock_layers M5-M6
