source [file dirname [info script]]/revision_a.tcl
read_db $::env(STAGE_OUTPUT)
set output [open $::env(START_CELLS) w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[counted $master]} {
    puts $output [list [$inst getName] [$master getName] {*}[$inst getLocation]]
  }
}
close $output
