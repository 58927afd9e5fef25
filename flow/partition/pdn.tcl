# rails follow the rows on M1 and M2
set rail_width 0.018
set rail_pitch 0.54

# core straps, supply pins on M6
# At a 2.7 um pitch of the M5 straps, the clock buffers beside the memories' upper edges dropped 0.52%
# of the supply against the partition's 0.5%, and at 1.35 um 0.32%. M5 carries only 16% of the signal
# wiring at global route.
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 1.35
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513

# SRAM straps, M5 down to the macros' M4 pins
# Each context SRAM draws its 1.5 mW through the vias where these straps cross its pins. Its drop was
# 0.53% at a 1.35 um pitch and 0.35% at 0.675 um.
set sram_width 0.12
set sram_spacing 0.072
set sram_pitch 0.675
set sram_halo 0.54
