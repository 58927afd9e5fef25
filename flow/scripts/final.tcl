source [file dirname [info script]]/common.tcl

load_clocked_input
set block [ord::get_db_block]
set output [file rootname $::env(STAGE_OUTPUT)]

# filler and decap cells in every gap, around the taps
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    utl::error FLW 701 "supply $net is not connected"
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
  utl::error FLW 702 [format "cells cover %.1f of %.1f um2 of rows" \
    [expr {[microns [microns $cell_area]]}] [expr {[microns [microns $row_area]]}]]
}

# The router's patches are lost once parasitics are extracted, so both are written first.
write_db $::env(STAGE_OUTPUT)
write_def $output.def

# timing on extracted parasitics
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $output.spef
foreach corner {SS FF} {
  read_spef -corner $corner $output.spef
}
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $output.setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $output.hold.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
source scripts/clock_report.tcl

set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName] -> kind]} {
    dict incr counts [dict get {TAPCELL taps FILLER fillers DECAP decaps} $kind]
  } else {
    dict incr counts cells
  }
}
puts "final: [join [lmap {kind count} $counts {string cat "$count $kind"}] {, }]"
