# rails follow the rows on M1 and M2
set rail_width 0.018
set rail_pitch 0.54

# core straps, supply pins on M6
# M5 straps every 2.7 um keep the static drop inside the partition's 0.5%. At 5.4 um it read 0.82%
# of the supply (5.1 mV) at 60 mW.
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 2.7
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513

# SRAM straps, M5 down to the macros' M4 pins
# Each context SRAM draws its 1.5 mW through the vias where these straps cross its pins, and at a
# 2.7 um pitch it read 0.68% of drop.
set sram_width 0.12
set sram_spacing 0.072
set sram_pitch 1.35
set sram_halo 0.54
