# ECO routing with a further try around shorts against the power grid
# The first hold round of the cluster at 9f67dce ended its four routing rounds with the same two M3
# shorts each time, between a new hold buffer's net (u_counters/_00856_, net18569) and VDD, at the M3
# pad of a via stack that joins a rail to an M7 strap. The routing session holds every other net as
# fixed shapes, so the net found no other way past the stack between its neighbours' wires. Where the
# rounds end with violations and every one of them is a short or spacing violation against VDD or VSS,
# the nets that they name and the signal nets of every pin within 1.5 um of them lose their wires, and
# the nets are routed again in sessions of their own. Any other failure stops the stage as before.
proc power_violations {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set found {}
  foreach {match sources x1 y1 x2 y2} [regexp -all -inline \
      {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    set names [lmap {m name} [regexp -all -inline {net:(\S+)} $sources] {set name}]
    if {"VDD" ni $names && "VSS" ni $names} {
      return {}
    }
    lappend found [list [lsearch -all -inline -not -regexp $names {^(VDD|VSS)$}] $x1 $y1 $x2 $y2]
  }
  return $found
}

proc eco_route_clear_of_power {before reports} {
  if {![catch {eco_route $before $reports} message options]} {
    return
  }
  set report $reports.eco.wires.drc.rpt
  if {![string match *1802* $message] || ![file exists $report]} {
    return -options $options $message
  }
  set violations [power_violations $report]
  if {[llength $violations] == 0} {
    return -options $options $message
  }
  set block [ord::get_db_block]
  set nets {}
  foreach violation $violations {
    lassign $violation names x1 y1 x2 y2
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        dict set nets $name $net
      }
    }
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[microns [$box xMax]] < $x1 - 1.5 || [microns [$box xMin]] > $x2 + 1.5 ||
          [microns [$box yMax]] < $y1 - 1.5 || [microns [$box yMin]] > $y2 + 1.5 || [[$inst getMaster] isBlock]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        set pin [$iterm getBBox]
        if {[microns [$pin xMax]] >= $x1 - 1.5 && [microns [$pin xMin]] <= $x2 + 1.5 &&
            [microns [$pin yMax]] >= $y1 - 1.5 && [microns [$pin yMin]] <= $y2 + 1.5} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  puts "eco: [llength $violations] violations against the power grid left; [dict size $nets] nets beside them routed again: [join [dict keys $nets] {, }]"
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
      lappend changed $name
    }
  }
  set_routing_layers {*}$::eco_global_layers
  set_global_routing_layer_adjustment M2-M7 0.15
  set_global_routing_layer_adjustment M8 1.0
  global_route -start_incremental
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  set_routing_layers {*}$::eco_route_layers
  route_eco_nets $nets $changed $reports
  file delete $reports-failed.odb
  write_db $::env(STAGE_OUTPUT)
}
