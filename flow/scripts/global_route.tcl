source [file dirname [info script]]/common.tcl

load_clocked_input
set block [ord::get_db_block]

# The scan flops are barred from synthesis only, and repair may size them.
unset_dont_use [get_lib_cells */SDFH*]

set reports [file rootname $::env(STAGE_OUTPUT)]
set tech [ord::get_db_tech]
puts [format "routing layers: signals %s to %s, clock %s to %s" \
  [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName] \
  [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName] \
  [[$tech findRoutingLayer [$block getMinLayerForClock]] getName] \
  [[$tech findRoutingLayer [$block getMaxLayerForClock]] getName]]

# global route
# Without -allow_congestion the router stops on any overflow that is left.
set_global_routing_layer_adjustment M2-M6 $layer_adjustment
pin_access
global_route \
  -congestion_iterations $congestion_iterations \
  -congestion_report_file $reports.congestion.rpt \
  -verbose
save_image -width 1500 -display_option {{Heat Maps/Routing Congestion} true} $reports.congestion.png

# timing on the routes
estimate_parasitics -global_routing
puts "before repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# repair
# Repair moves cells, so the nets that it touches are routed again incrementally.
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports.congestion_repair.rpt

# Legalisation moves hold by several ps, and hold buffers that it pushes out of the crowded ingress
# strip leave long wires behind, so slew and hold are repaired once more on the new routes.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports.congestion_hold.rpt
global_connect

# results
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports.setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports.hold.rpt
puts "after repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
source scripts/clock_report.tcl

write_db $::env(STAGE_OUTPUT)
