source [file dirname [info script]]/common.tcl

# Fill changes no wire, so the hold round's extraction serves until the final one.
load_cluster 1 [file rootname $::env(STAGE_INPUT)].spef
set block [ord::get_db_block]
set output [file rootname $::env(STAGE_OUTPUT)]

# filler and decap cells in every gap, around the taps
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    utl::error FLW 1701 "supply $net is not connected"
  }
}

# every row site covered
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr row_area [expr {[$box dx] * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
  }
}
if {$cell_area != $row_area} {
  utl::error FLW 1702 [format "cells cover %.1f of %.1f um2 of rows" \
    [expr {[microns [microns $cell_area]]}] [expr {[microns [microns $row_area]]}]]
}

# The router's patches are lost once parasitics are extracted, so both are written first.
write_db $::env(STAGE_OUTPUT)
write_def $output.def
write_verilog $output.v

# timing on extracted parasitics
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $output.spef
foreach corner {SS FF} {
  read_spef -corner $corner $output.spef
}
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $output.setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $output.hold.rpt
report_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_balance

set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts partitions
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName] -> kind]} {
    dict incr counts [dict get {TAPCELL taps FILLER fillers DECAP decaps} $kind]
  } else {
    dict incr counts cells
  }
}
puts "final: [join [lmap {kind count} $counts {string cat "$count $kind"}] {, }]"
