# memories at the corner being signed off
# Sign-off loads one corner at a time, so each corner takes its own factors for the memories' typical
# views, from the ratios of ASAP7 cells to TT (Design plan, Budgets). The flow repairs SS and FF in one
# session with the one set of partition_common.sdc. Every set keeps at least 10% on the memories.
set memory_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set memory_derates {
  SS {0.90 1.57 1.66 1.66}
  TT {0.90 1.10 1.10 1.10}
  FF {0.66 1.10 1.10 1.10}
}
if {[info exists ::env(SIGNOFF_CORNER)]} {
  if {![dict exists $memory_derates $::env(SIGNOFF_CORNER)]} {
    error "no memory derates for corner $::env(SIGNOFF_CORNER)"
  }
  lassign [dict get $memory_derates $::env(SIGNOFF_CORNER)] delay_early delay_late check_early check_late
  set_timing_derate -early $delay_early -cell_delay $memory_cells
  set_timing_derate -late $delay_late -cell_delay $memory_cells
  set_timing_derate -early $check_early -cell_check $memory_cells
  set_timing_derate -late $check_late -cell_check $memory_cells
}
