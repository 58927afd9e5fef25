source [file dirname [info script]]/common.tcl

# the router's check of a block after an ECO, box by box
# The block comes as DEF, which holds no global routes: in the stage's own session every check read all of
# its 327,000 guides again, and the check's memory came on top of the stage's.
read_physical_views
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)
set_routing_layers {*}$::env(ECO_LAYERS)

set file [open $::env(ECO_BOXES)]
set boxes [split [string trim [read $file]] "\n"]
close $file
set report [open $::env(ECO_CHECK) w]
foreach box $boxes {
  drt::check_drc -box $box -output_file $::env(ECO_CHECK).box
  set file [open $::env(ECO_CHECK).box]
  puts -nonewline $report [read $file]
  close $file
}
close $report
file delete $::env(ECO_CHECK).box
puts "eco check: [llength $boxes] boxes checked"
