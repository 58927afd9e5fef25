source [file dirname [info script]]/common.tcl

load_cluster 1
set block [ord::get_db_block]
set reports [file rootname $::env(STAGE_OUTPUT)]

# detailed route
# Global routing named M8 as its top layer without capacity. The detailed router takes its layers from
# the design, so they end on M7 here.
set_routing_layers -signal M2-M7 -clock M5-M7
detailed_route \
  -output_drc $reports.drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "router violations: $violations"

# nets left with violations
# The router's last iterations can leave a short against a partition's edge on a net that it could have
# taken another way. A short against a partition can also stay where the named net no longer runs: in
# the first route with the transition limit, two shorts on M6 at partition 2's and partition 4's east
# edge stayed in place, between two of the partition's M6 pins, after their named nets had been rerouted
# on M2 and M3. The named nets and the nets of the partition's pins within 1 um of such a short lose
# their wires, and their cells beside a partition move 2 um clear of it. On that route's failed database
# one such round moved 24 egress port buffers 2 um east, rerouted 26 nets and left no violation.
# The nets are routed in sessions of their own, as after an ECO. Rounds of the whole block in this
# session left cluster-route-9's one short in place twice, at 15 minutes each. Where the sessions do not
# clear them, the stage fails with the database as the router left it, for the reroute rounds of the
# make rule.
if {$violations > 0} {
  write_db $reports-unrepaired.odb
  set_routing_layers -signal M2-M8 -clock M5-M7
  set_global_routing_layer_adjustment M2-M7 0.15
  set_global_routing_layer_adjustment M8 1.0
  global_route -start_incremental
  set nets {}
  foreach net [concat [violating_nets $reports.drc.rpt] [partition_nets_near_violations $reports.drc.rpt]] {
    dict set nets [$net getName] $net
  }
  set placed [eco_snapshot]
  foreach net [move_clear_of_partitions [dict values $nets] 2.0] {
    dict set nets [$net getName] $net
  }
  set changed {}
  dict for {name entry} $placed {
    if {[lindex $entry 0] ne [[$block findInst $name] getLocation]} {
      lappend changed $name
    }
  }
  puts "reroute: [dict size $nets] nets lose their wires"
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  set_routing_layers -signal M2-M7 -clock M5-M7
  if {[catch {route_eco_nets $nets $changed $reports} message]} {
    puts "reroute: $message"
    file rename -force $reports-unrepaired.odb $reports-failed.odb
    utl::error FLW 1601 "routing is not clean, see $reports-failed.odb"
  }
  file delete $reports-unrepaired.odb
  set violations 0
}

# antennas
# ASAP7's technology LEF states no antenna rules, so a violation here means that the rules have changed.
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
  utl::error FLW 1601 "routing is not clean, see $reports-failed.odb"
}
write_db $::env(STAGE_OUTPUT)
