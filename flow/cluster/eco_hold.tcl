source [file dirname [info script]]/common.tcl

# timing on the routed cluster's extraction
load_cluster 1 [file rootname $::env(STAGE_INPUT)].spef
set block [ord::get_db_block]
set reports [file rootname $::env(STAGE_OUTPUT)]
unset_dont_use [get_lib_cells */SDFH*]
puts "before eco"
report_slack
report_clock_balance

# places and cells before the edits
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# hold repair on the routes
# Global routes gave the top's scan and ingress inputs up to 12 ps more hold than the extracted layout
# does, so hold is repaired once more here, with the same guard band on those inputs. Cells that were
# already placed stay locked, so that only new cells move.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set_routing_layers -signal M2-M8 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.15
set_global_routing_layer_adjustment M8 1.0
global_route -start_incremental
repair_hold 6

# endpoints that repair leaves
# repair_timing stops on some inputs with RSZ-0064. Those get one delay cell at the load pin a round,
# where setup at SS leaves room for it: 50 ps, against the 38.6 ps of an HB1 delay cell at SS.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7*]
for {set round 1} {$round <= 4} {incr round} {
  set pins {}
  report_checks -path_delay min -group_path_count 50 -slack_max 6 -format end > $reports.endpoints.rpt
  set file [open $reports.endpoints.rpt]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)\s.*\((VIOLATED|MET)\)\s*$} $line -> name]} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if {$pin ne "" && [get_property $pin slack_max] > 50} {
        dict set pins $name $pin
      }
    }
  }
  close $file
  if {[dict size $pins] == 0} {
    break
  }
  set index 0
  foreach {name pin} $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [list $pin] -location [list [microns $x] [microns $y]] \
      -buffer_name hold_eco_${round}_$index -net_name hold_eco_net_${round}_$index
    incr index
  }
  puts "eco: round $round, a delay cell before [dict size $pins] pins"
}
set_dont_use [get_lib_cells */HB*xp67_ASAP7*]

# slew on the extraction
# Repair on the global routes left long nets of u_cfg_chain up to 322.5 ps at SS, against the limit of
# 320 ps. The driver of each signal net over 97% of the limit is sized up one step of its own cell
# family and threshold voltage, and its nets are routed again with the rest.
# a pin named as in a report, whose instance name may hold brackets escaped in the database
proc find_iterm {name} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin ne ""} {
    return [sta::sta_to_db_pin $pin]
  }
  set inst_name [file dirname $name]
  foreach candidate [list $inst_name [string map {[ \\[ ] \\]} $inst_name]] {
    set inst [[ord::get_db_block] findInst $candidate]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm [file tail $name]]
      if {$iterm ne "NULL"} {
        return $iterm
      }
    }
  }
  return ""
}

# the flow's barred cells, but for the scan flops, which repair may size here
proc dont_use_cell {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name] && ![string match SDFH* $name]} {
      return 1
    }
  }
  return 0
}

proc next_drive {master} {
  if {![regexp {^([A-Z0-9]+?)x(\d+)(f?)(_ASAP7_75t_[A-Z]+)$} $master -> base drive fast suffix]} {
    return ""
  }
  set area [get_property [lindex [get_lib_cells */$master] 0] area]
  set best ""
  foreach cell [get_lib_cells */${base}x*$suffix] {
    set name [get_name $cell]
    if {![regexp "^${base}x\\d+f?$suffix\$" $name] || [dont_use_cell $name]} {
      continue
    }
    set cell_area [get_property $cell area]
    if {$cell_area > $area && ($best eq "" || $cell_area < [lindex $best 1])} {
      set best [list $name $cell_area]
    }
  }
  return [lindex $best 0]
}
set_max_transition [expr {0.97 * 320}] [current_design]
report_check_types -max_slew -violators > $reports.slew.rpt
set sized {}
set file [open $reports.slew.rpt]
foreach line [split [read $file] "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
    continue
  }
  set iterm [find_iterm $name]
  if {$iterm eq ""} {
    utl::error FLW 1803 "slew report names $name, which is not in the database"
  }
  set net [$iterm getNet]
  # the clock tree is levelled, and its slew is judged apart
  if {[$net getSigType] eq "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![dict exists $sized [[$iterm getInst] getName]]} {
      set inst [$iterm getInst]
      set stronger [next_drive [[$inst getMaster] getName]]
      if {$stronger ne ""} {
        $inst swapMaster [[ord::get_db] findMaster $stronger]
        dict set sized [$inst getName] $stronger
      }
    }
  }
}
close $file
puts "eco: [dict size $sized] drivers sized up for slew"

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
    lappend changed $name
  }
}
puts "eco: [llength $changed] new or resized cells"

if {[llength $changed] > 0} {
  # A resized cell was locked with the rest, and it is the one that must make room.
  foreach name $changed {
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  set_placement_padding -instances [get_cells [lmap name $changed {string map {\\ {}} $name}]] -left 1 -right 1
  remove_fillers
  detailed_placement
  check_placement -verbose
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# nets of new and moved cells lose their wires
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
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -allow_congestion -congestion_report_file $reports.congestion.rpt
global_connect

# detailed route of the touched nets
# The router can find no access to a pin beside a new cell on a net that kept its wires (DRT-1231).
# That net loses its wires too, and the router starts over.
set_routing_layers -signal M2-M7 -clock M5-M7
for {set round 1} {[dict size $touched] > 0} {incr round} {
  set failed [catch {
    tee -file $reports.router.log [list detailed_route -output_drc $reports.drc.rpt -droute_end_iter 64 -verbose 1]
  }]
  if {!$failed} {
    break
  }
  set log [open $reports.router.log]
  set found [regexp {DRT-1231\] Pin (\S+) does not have access point} [read $log] -> pin_name]
  close $log
  if {$round == 5 || !$found} {
    utl::error FLW 1801 "detailed route failed, see $reports.router.log"
  }
  set inst [$block findInst [file dirname $pin_name]]
  set net [[$inst findITerm [file tail $pin_name]] getNet]
  puts "eco: no access to $pin_name, [$net getName] routed again"
  set_routing_layers -signal M2-M8 -clock M5-M7
  global_route -start_incremental
  odb::dbWire_destroy [$net getWire]
  global_route -end_incremental -allow_congestion
  set_routing_layers -signal M2-M7 -clock M5-M7
}
set violations [expr {[dict size $touched] > 0 ? [drt::detailed_route_num_drvs] : 0}]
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
  utl::error FLW 1802 "routing after the eco is not clean, see $reports-failed.odb"
}
write_db $::env(STAGE_OUTPUT)

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $reports.spef
foreach corner {SS FF} {
  read_spef -corner $corner $reports.spef
}
puts "after eco"
report_slack
report_check_types -max_slew -max_capacitance -violators
