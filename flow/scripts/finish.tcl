# The last stage of both levels, at both revisions: fill, the supply and row checks, and the cell count.
# Sourced by flow/scripts/final.tcl (partition) and flow/cluster/final.tcl (cluster).

# fill_and_check SUPPLY_ID ROWS_ID: filler and decap cells in every gap, around the taps; then each supply
# net connected and every row site covered, or the stage stops with FLW error SUPPLY_ID or ROWS_ID
proc fill_and_check {supply_id rows_id} {
  set block [ord::get_db_block]
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect
  foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
      utl::error FLW $supply_id "supply $net is not connected"
    }
  }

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
    utl::error FLW $rows_id [format "cells cover %.1f of %.1f um2 of rows" \
      [expr {[microns [microns $cell_area]]}] [expr {[microns [microns $row_area]]}]]
  }
}

# extract_final OUTPUT: parasitics of the final database into OUTPUT.spef, read at both corners, and the
# worst paths into OUTPUT.setup.rpt and OUTPUT.hold.rpt
proc extract_final {output} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $output.spef
  foreach corner {SS FF} {
    read_spef -corner $corner $output.spef
  }
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $output.setup.rpt
  report_checks -path_delay min -group_path_count 20 -digits 1 > $output.hold.rpt
}

# report_cell_counts BLOCKS: the cells by kind, hardened blocks and memories counted as BLOCKS
proc report_cell_counts {blocks} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict incr counts $blocks
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName] -> kind]} {
      dict incr counts [dict get {TAPCELL taps FILLER fillers DECAP decaps} $kind]
    } else {
      dict incr counts cells
    }
  }
  puts "final: [join [lmap {kind count} $counts {string cat "$count $kind"}] {, }]"
}
