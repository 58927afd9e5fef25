source [file dirname [info script]]/common.tcl

# The constraints are read once the global routes give the parasitics.
load_cluster_db
set block [ord::get_db_block]

# The tree's non-default rules leave the router disabling them one net at a time on the crowded counter
# clocks, which cost more time than the double spacing is worth here.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

set reports [file rootname $::env(STAGE_OUTPUT)]

# global route
# The router blocks the top routing layer over a macro that obstructs the layer below it, which would
# leave no route over the partitions. M8 is therefore named the top layer here with no capacity, so that
# M7 stays open above the partitions and no signal reaches M8.
# Outside the partitions the layers are lightly used, so the adjustment is lower than the partition's.
set_routing_layers -signal M2-M8 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.15
set_global_routing_layer_adjustment M8 1.0
set tech [ord::get_db_tech]
puts [format "routing layers: signals %s to %s, clock %s to %s" \
  [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName] \
  [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName] \
  [[$tech findRoutingLayer [$block getMinLayerForClock]] getName] \
  [[$tech findRoutingLayer [$block getMaxLayerForClock]] getName]]
pin_access
global_route \
  -congestion_iterations 20 \
  -allow_congestion \
  -congestion_report_file $reports.congestion.rpt \
  -verbose
save_image -width 1500 -display_option {{Heat Maps/Routing Congestion} true} $reports.congestion.png

# timing on the routes
estimate_parasitics -global_routing
load_cluster_constraints 1
# The scan flops are barred from synthesis only, and repair may size them.
unset_dont_use [get_lib_cells */SDFH*]
puts "before levelling"
report_slack
report_clock_balance

# clock levelling
# The router still takes the long clock nets between channels round detours of 40 to 100 um on M6, and
# more on some than on others, so the tree is levelled again on the routes.
level_clock_tree BUFx4_ASAP7_75t_L 4

# The new cells leave the nets that they touched marked as changed, which an estimate on the global
# routes does not clear and which stops the next repair with EST-0104. A placement estimate clears them.
estimate_parasitics -placement
estimate_parasitics -global_routing
puts "before repair"
report_slack
report_clock_balance

# repair
# Repair moves cells, so the nets that it touches are routed again incrementally. Legalisation moves
# hold by several ps, so slew and hold are repaired once more on the new routes. The slew margin is 40%,
# because long cfg_ and port nets came out of detailed routing at up to 372 ps at SS, above the 320 ps
# limit and far above the 256 ps that a 20% margin aims for.
global_route -start_incremental
repair_electrical repair_design -slew_margin 40 -cap_margin 20
repair_timing -setup -setup_margin 40
repair_hold 6
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $reports.congestion_repair.rpt

estimate_parasitics -global_routing
global_route -start_incremental
repair_electrical repair_design -slew_margin 40 -cap_margin 20
repair_hold 6
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $reports.congestion_hold.rpt
global_connect

# results
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports.setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports.hold.rpt
puts "after repair"
report_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_gross_slew
report_clock_balance
report_cells

write_db $::env(STAGE_OUTPUT)
