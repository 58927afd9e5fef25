source [file dirname [info script]]/common.tcl

load_clocked_input
set block [ord::get_db_block]
set reports [file rootname $::env(STAGE_OUTPUT)]
unset_dont_use [get_lib_cells */SDFH*]

# timing on the route stage's extracted parasitics
# Extraction drops the router's patches from the database in memory, so it is done before the edits
# only in the stage before, and here only after the result is written.
foreach corner {SS FF} {
  read_spef -corner $corner [file rootname $::env(STAGE_INPUT)].spef
}
puts "before eco"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

# places and pins before the edits
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# repair on the routed parasitics
# Cells that were already placed stay locked, so that only new and resized cells move.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
repair_hold $eco_hold_margin
# New and resized cells keep a site free on either side, because one that abuts an old cell can
# leave a pin of that cell without an access point for the router (DRT-1231).
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $name
  } elseif {[lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    lappend changed $name
  }
}
puts "eco: [llength $changed] new or resized cells"
if {[llength $changed] > 0} {
  set_placement_padding -instances [get_cells [lmap name $changed {string map {\\ {}} $name}]] -left 1 -right 1
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# nets of new, moved and resized cells lose their wires
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
destroy_wires [dict values $touched]
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports.congestion.rpt
global_connect

# detailed route of the touched nets
# The router can find no access to a pin beside a new cell on a net that kept its wires (DRT-1231).
# That net is routed again too, and the router starts over.
for {set round 1} {1} {incr round} {
  set failed [catch {
    tee -file $reports.router.log [list detailed_route -output_drc $reports.drc.rpt \
      -droute_end_iter $router_iterations -verbose 1]
  }]
  if {!$failed} {
    break
  }
  set log [open $reports.router.log]
  set found [regexp {DRT-1231\] Pin (\S+) does not have access point} [read $log] -> pin_name]
  close $log
  if {$round == 5 || !$found} {
    utl::error FLW 802 "detailed route failed, see $reports.router.log"
  }
  set inst [$block findInst [file dirname $pin_name]]
  set net [[$inst findITerm [file tail $pin_name]] getNet]
  puts "eco: no access to $pin_name, [$net getName] routed again"
  global_route -start_incremental
  destroy_wires [list $net]
  global_route -end_incremental
}
set violations [drt::detailed_route_num_drvs]
puts "router violations: $violations"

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
if {$violations > 0 || $unrouted > 0} {
  write_db $reports-failed.odb
  utl::error FLW 801 "routing after the eco is not clean, see $reports-failed.odb"
}
write_db $::env(STAGE_OUTPUT)

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $reports.spef
foreach corner {SS FF} {
  read_spef -corner $corner $reports.spef
}
puts "after eco"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators
