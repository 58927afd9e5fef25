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
