source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/../scripts/finish.tcl

# Fill changes no wire, so the hold round's extraction serves until the final one.
load_cluster 1 [file rootname $::env(STAGE_INPUT)].spef
set output [file rootname $::env(STAGE_OUTPUT)]

fill_and_check 1701 1702

# The router's patches are lost once parasitics are extracted, so both are written first.
write_db $::env(STAGE_OUTPUT)
write_def $output.def
write_verilog $output.v

# timing on extracted parasitics
extract_final $output
report_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_balance

report_cell_counts partitions
