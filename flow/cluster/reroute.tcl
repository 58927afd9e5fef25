source [file dirname [info script]]/common.tcl

# a reroute round in a session of its own, on the database that the route stage wrote on failing
# In the route stage's own session, the two M6 shorts at partition 2's and partition 4's east edges stayed
# at the same boxes through two reroute rounds, although the written routes of the named nets had no
# shape there and the partition's pin nets beside them had been routed again (route of cluster-route-5):
# the router keeps what it has read once. The same round in a new session, on cluster-route-4's failed
# database, left no violation.

load_cluster 1
set block [ord::get_db_block]
set reports [file rootname $::env(STAGE_OUTPUT)]
set report $::env(ROUTE_DRC)

set nets [violating_nets $report]
if {[llength $nets] == 0} {
  utl::error FLW 1612 "$report names no net"
}
puts "reroute: [join [lmap net $nets {$net getName}] {, }]"
set_routing_layers -signal M2-M8 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.15
set_global_routing_layer_adjustment M8 1.0
global_route -start_incremental
set nets [concat $nets [partition_nets_near_violations $report]]
set nets_by_name {}
foreach net [concat [move_clear_of_partitions $nets 2.0] $nets] {
  dict set nets_by_name [$net getName] $net
}
set nets [dict values $nets_by_name]
puts "reroute: [llength $nets] nets lose their wires"
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion
set_routing_layers -signal M2-M7 -clock M5-M7
detailed_route \
  -output_drc $reports.drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "router violations: $violations"

set antenna_violations [check_antennas -report_file $reports.antenna.rpt]
puts "antenna violations: $antenna_violations"

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "unrouted nets: $unrouted"

if {$violations > 0 || $antenna_violations > 0 || $unrouted > 0} {
  write_db $reports-failed.odb
  utl::error FLW 1613 "routing is not clean, see $reports-failed.odb"
}
write_db $::env(STAGE_OUTPUT)
