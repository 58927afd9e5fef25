# ECO routing with a further try around shorts against the power grid
# The first hold round of the cluster at 9f67dce ended its four routing rounds with the same two M3
# shorts each time, between two nets and VDD at the M3 pads of the via stacks that join the rails to an
# M7 strap pair. Each net has a pin in a cell under the pair (u_counters/_08953_, an SDFH of
# u_counters), where the stacks stand on every second rail. The routing session holds every other net
# as fixed shapes, so it cannot make room there as the whole-block route did. Rerouting the nets of
# every pin within 1.5 um as well (207 nets) left another net with two such shorts, at pins of two
# cells under the same pair. Where the rounds end with violations that are all against VDD or VSS, the
# cells of the named nets that lie under a strap pair (1 um either side) move clear of it, the only
# cells that may move, and the named nets, the nets of the moved cells and every net with a wire on M1
# or M2 over a moved cell are routed again. Any other failure stops the stage as before.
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

# Signal nets, other than the cells' own, with a wire or via on M1 or M2 over one of the cells' boxes.
# A moved cell lands under wires that were routed before it came: at 2bfb7b7 the flop
# u_counters/g_part[3].g_counter[4].count_q[3] moved 1.3 um and stood under the M2 wires of net14366 and
# u_count_read/_0374_, which kept them; sign-off found the two shorts in routing and in lvs. The merged
# check saw both but counted them elsewhere, because it reads a report line's names as a Tcl list, which
# drops the escapes of the cell's name, so the name no longer matches the changed cell.
proc nets_over_cells {insts} {
  set block [ord::get_db_block]
  set over {}
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach inst $insts {
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    set own {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set own [[$iterm getNet] getName] 1
      }
    }
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $own [$net getName]]
          || [dict exists $over [$net getName]]} {
        continue
      }
      $itr begin $wire
      set hit 0
      while {!$hit && [$itr getNextPath $path]} {
        while {[$itr getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            set level [[$via getBottomLayer] getRoutingLevel]
          } else {
            set level [[$shape getTechLayer] getRoutingLevel]
          }
          if {$level <= 2 && [$shape xMax] > $x1 && [$shape xMin] < $x2 && [$shape yMax] > $y1 && [$shape yMin] < $y2} {
            set hit 1
            break
          }
        }
      }
      if {$hit} {
        dict set over [$net getName] $net
      }
    }
  }
  return $over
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
    foreach name [lindex $violation 0] {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        dict set nets $name $net
      }
    }
  }
  set moved {}
  foreach net [dict values $nets] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [dict exists $moved [$inst getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      set width [microns [[$inst getMaster] getWidth]]
      set clear [clear_of_straps [microns $x] $width]
      if {$clear != [microns $x]} {
        $inst setLocation [dbu $clear] $y
        dict set moved [$inst getName] $inst
      }
    }
  }
  puts "eco: [llength $violations] violations against the power grid left on [join [dict keys $nets] {, }];\
    cells moved clear of the strap pairs: [join [dict keys $moved] {, }]"
  if {[dict size $moved] == 0} {
    return -options $options $message
  }
  set_routing_layers {*}$::eco_global_layers
  set_global_routing_layer_adjustment M2-M7 0.15
  set_global_routing_layer_adjustment M8 1.0
  global_route -start_incremental
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moved [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  foreach inst [dict values $moved] {
    lassign [$inst getLocation] x y
    set width [microns [[$inst getMaster] getWidth]]
    puts "eco: [$inst getName] at [microns $x] [microns $y] after legalizing,\
      [expr {[clear_of_straps [microns $x] $width] == [microns $x] ? {clear of} : {still under}}] the strap pairs"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  set over [nets_over_cells [dict values $moved]]
  puts "eco: nets with wires on M1 or M2 over the moved cells, routed again: [join [dict keys $over] {, }]"
  set nets [dict merge $nets $over]
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
      lappend changed $name
    }
  }
  global_route -end_incremental -allow_congestion
  global_connect
  set_routing_layers {*}$::eco_route_layers
  route_eco_nets $nets $changed $reports
  file delete $reports-failed.odb
  write_db $::env(STAGE_OUTPUT)
}
