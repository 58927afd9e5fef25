source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/finish.tcl

load_clocked_input
set output [file rootname $::env(STAGE_OUTPUT)]

fill_and_check 701 702

# The router's patches are lost once parasitics are extracted, so both are written first.
write_db $::env(STAGE_OUTPUT)
write_def $output.def

# timing on extracted parasitics
extract_final $output
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
source scripts/clock_report.tcl

report_cell_counts macros
