source [file dirname [info script]]/common.tcl

# clock tree levelled on the routed cluster's extraction
load_cluster 1 [file rootname $::env(STAGE_INPUT)].spef
set reports [file rootname $::env(STAGE_OUTPUT)]
puts "before levelling"
report_slack
report_clock_balance

set before [eco_snapshot]
eco_lock
set added [level_clock_tree_extracted BUFx4_ASAP7_75t_L 4]
eco_legalize $before
eco_route $before $reports
eco_extract $reports
puts "after levelling"
report_slack
report_clock_balance
