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
# taken another way. Such nets lose their wires and are routed again on fresh guides, at most twice.
proc violating_nets {report} {
  set nets {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  close $file
  return [dict values $nets]
}

for {set round 1} {$violations > 0 && $round <= 2} {incr round} {
  set nets [violating_nets $reports.drc.rpt]
  if {[llength $nets] == 0} {
    break
  }
  puts "reroute $round: [join [lmap net $nets {$net getName}] {, }]"
  set_routing_layers -signal M2-M8 -clock M5-M7
  set_global_routing_layer_adjustment M2-M7 0.15
  set_global_routing_layer_adjustment M8 1.0
  global_route -start_incremental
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
