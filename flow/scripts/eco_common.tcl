# routing sessions at the partition's level
# The cluster sets its own layers and adds the partition abstract.
set eco_lefs {}
set eco_route_layers {-signal M2-M6 -clock M5-M6}
set eco_global_layers $eco_route_layers

# every cell's place and master, before an edit
proc eco_snapshot {} {
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $before
}

set eco_route_script [file normalize [file dirname [info script]]/eco_route.tcl]

# wiring from the routing session's wire codes, in place of the nets' own, with the boxes of each
# net's segments
proc splice_wires {file_name} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set encoder [odb::dbWireEncoder]
  set spliced {}
  set file [open $file_name]
  while {[gets $file line] >= 0} {
    lassign $line name codes
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 1804 "routed net $name is not in the block"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $encoder begin [odb::dbWire_create $net]
    set ids {}
    set points {}
    set boxes {}
    set last {}
    foreach code $codes {
      set operands [lassign $code kind]
      switch -- $kind {
        path - junction {
          lassign $operands start layer type rule rule_layer
          if {$kind eq "path"} {
            lassign $operands layer type rule rule_layer
            set last {}
            set start [$tech findLayer $layer]
          } else {
            set last [dict get $points $start]
            set start [dict get $ids $start]
          }
          if {$rule eq ""} {
            $encoder newPath $start $type
          } else {
            set ndr [$block findNonDefaultRule $rule]
            if {$ndr eq "NULL"} {
              set ndr [$tech findNonDefaultRule $rule]
            }
            $encoder newPath $start $type [$ndr getLayerRule [$tech findLayer $rule_layer]]
          }
        }
        short {
          lassign $operands id layer type
          set last [dict get $points $id]
          $encoder newPathShort [dict get $ids $id] [$tech findLayer $layer] $type
        }
        vwire {
          lassign $operands id layer type
          set last [dict get $points $id]
          $encoder newPathVirtualWire [dict get $ids $id] [$tech findLayer $layer] $type
        }
        point {
          lassign $operands id x y
          dict set ids $id [$encoder addPoint {*}[lrange $operands 1 end]]
          dict set points $id [list $x $y]
          if {$last eq ""} {
            set last [list $x $y]
          }
          lassign $last last_x last_y
          lappend boxes [list [expr {min($x, $last_x)}] [expr {min($y, $last_y)}] [expr {max($x, $last_x)}] [expr {max($y, $last_y)}]]
          set last [list $x $y]
        }
        via - tech_via {
          lassign $operands id via_name
          set via [expr {$kind eq "via" ? [$block findVia $via_name] : [$tech findVia $via_name]}]
          if {$via eq "NULL"} {
            utl::error FLW 1805 "via $via_name of $name is not in the block"
          }
          dict set ids $id [expr {$kind eq "via" ? [$encoder addVia $via] : [$encoder addTechVia $via]}]
          dict set points $id $last
        }
        rect {
          $encoder addRect {*}$operands
        }
        iterm {
          lassign $operands inst_name mterm_name
          $encoder addITerm [[$block findInst $inst_name] findITerm $mterm_name]
        }
        bterm {
          $encoder addBTerm [$block findBTerm [lindex $operands 0]]
        }
      }
    }
    $encoder end
    dict set spliced $name [list $net $boxes]
  }
  close $file
  return $spliced
}

# nets named in a router's violation report, but for the supplies
# A name can come with the brackets escaped as in the database (counts\[403\]) or without.
proc violating_nets {report} {
  set nets {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set net [[ord::get_db_block] findNet $name]
      if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
      }
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  close $file
  return [dict values $nets]
}

proc macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_instance_names $found]
}

# cells beside a macro
# The router reaches the pin of a cell in the first site beside a macro with wire ends close to the
# macro's obstruction, and a short or spacing violation there comes back on the same guides. Cells of
# the named nets that lie within the margin of a macro's east or west edge move that far clear of it,
# and the nets of all their pins lose their wires too. Returns the moved cells and those nets.
proc move_clear_of {macros nets margin} {
  set block [ord::get_db_block]
  set macro_boxes [lmap inst $macros {$inst getBBox}]
  set margin [dbu $margin]
  set moved {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [dict exists $moved [$inst getName]]} {
        continue
      }
      set box [$inst getBBox]
      lassign [$inst getLocation] x y
      foreach macro $macro_boxes {
        if {[$box yMax] <= [$macro yMin] || [$box yMin] >= [$macro yMax]} {
          continue
        }
        if {[$box xMin] >= [$macro xMax] && [$box xMin] - [$macro xMax] < $margin - 10} {
          set x [expr {[$macro xMax] + $margin}]
        } elseif {[$box xMax] <= [$macro xMin] && [$macro xMin] - [$box xMax] < $margin - 10} {
          set x [expr {[$macro xMin] - $margin - [$box getDX]}]
        } else {
          continue
        }
        $inst setLocation $x $y
        dict set moved [$inst getName] $inst
      }
    }
  }
  if {[dict size $moved] == 0} {
    return {{} {}}
  }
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
  set touched {}
  foreach inst [dict values $moved] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  return [list [dict keys $moved] [dict values $touched]]
}

set eco_check_script [file normalize [file dirname [info script]]/eco_check.tcl]

# the router's check of the merged wiring, around the spliced nets and the changed cells
# The check runs in a session of its own (flow/scripts/eco_check.tcl), in boxes of two 10 um bins by three
# at most: it took 14 GB on the whole cluster, and 13 GB on one box of 140 by 30 um in the top logic. On
# the routed cluster it finds about a thousand violations that the router's own count passes, nearly all
# of them on one net alone where a via pair meets a partition pin on M3. The routing session has checked
# each routed net with itself, so a violation counts against the ECO only where it names a spliced net or
# a changed cell together with another net or cell. Returns the number of such violations and the nets
# that they name.
proc eco_check {reports spliced changed} {
  set block [ord::get_db_block]
  set bin 10000
  set band 3
  set margin 1000
  set boxes {}
  foreach name $changed {
    set box [[$block findInst $name] getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach entry [dict values $spliced] {
    lappend boxes {*}[lindex $entry 1]
  }
  set bins {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    for {set x [expr {max(0, $x1 - $margin) / $bin}]} {$x <= ($x2 + $margin) / $bin} {incr x} {
      for {set y [expr {max(0, $y1 - $margin) / $bin / $band}]} {$y <= ($y2 + $margin) / $bin / $band} {incr y} {
        dict set bins $y $x 1
      }
    }
  }
  set runs {}
  set area 0
  foreach y [lsort -integer [dict keys $bins]] {
    set row {}
    foreach x [lsort -integer [dict keys [dict get $bins $y]]] {
      if {[llength $row] > 0 && [lindex $row end 1] >= $x - 1 && [lindex $row end 0] >= $x - 1} {
        lset row end 1 $x
      } else {
        lappend row [list $x $x]
      }
    }
    foreach run $row {
      lassign $run first last
      lappend runs [list [expr {$first * $bin}] [expr {$y * $band * $bin}] [expr {($last + 1) * $bin}] [expr {($y + 1) * $band * $bin}]]
      incr area [expr {($last + 1 - $first) * $band * ($bin / 1000) * ($bin / 1000)}]
    }
  }
  set file [open $reports.check.boxes w]
  puts $file [join $runs "\n"]
  close $file

  set start [clock seconds]
  write_def $reports.eco.def
  set ::env(ECO_DEF) $reports.eco.def
  set ::env(ECO_BOXES) $reports.check.boxes
  set ::env(ECO_CHECK) $reports.check.rpt
  if {[catch {exec openroad -no_init -exit -threads [ord::thread_count] $::eco_check_script >& $reports.check.log}]} {
    utl::error FLW 1809 "merged check failed, see $reports.check.log"
  }
  set file [open $reports.check.rpt]
  set text [read $file]
  close $file

  set changed_cells {}
  foreach name $changed {
    dict set changed_cells $name 1
  }
  set found 0
  set alone 0
  set kept 0
  set nets {}
  set seen {}
  foreach {match kind sources box} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)} $text] {
    if {[dict exists $seen "$kind $sources $box"]} {
      continue
    }
    dict set seen "$kind $sources $box" 1
    set ours 0
    foreach source $sources {
      if {![regexp {^(\w+):(.*)$} $source -> type name]} {
        continue
      }
      if {$type eq "net" && [dict exists $spliced $name]} {
        set ours 1
      } elseif {$type in {inst iterm} && [dict exists $changed_cells [expr {$type eq "inst" ? $name : [file dirname $name]}]]} {
        set ours 1
      }
    }
    if {!$ours} {
      incr kept
    } elseif {[llength $sources] == 1} {
      incr alone
    } else {
      incr found
      foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name]} {
          set net [$block findNet $name]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets $name $net
          }
        }
      }
    }
  }
  puts "merged check: $area um2 in [llength $runs] boxes in [expr {[clock seconds] - $start}] s; $found violations between\
    the ECO's nets or cells and others, $alone on a spliced net alone, $kept elsewhere"
  return [list $found $nets]
}

# signal nets of two pins or more that have no wires
proc unwired_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2
        && [$net getWire] eq "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

# The nets go to a routing session of their own (flow/scripts/eco_route.tcl) on this block written as
# DEF, in which every other net is a fixed shape. Routed on the whole cluster, as before, the router swept
# every tile twice in each round whatever the ECO's size: 15 and 12 minutes at 14 threads for
# cluster-route-7's first hold round. The wiring comes back into this block, which keeps all else it holds.
# A fixed wire can stand where a new pin has to be reached. The session stops after its sixth iteration,
# and the nets that its violations name, or that the merged check names around the changed cells and the
# spliced nets, lose their wires and are routed again, at most four rounds in all. The router can find no
# access to a pin beside a new cell on a net that kept its wires (DRT-1231): that net too is routed again.
proc route_eco_nets {nets changed reports} {
  set block [ord::get_db_block]
  set start [clock seconds]
  set ::env(ECO_DEF) $reports.eco.def
  set ::env(ECO_GUIDES) $reports.eco.guide
  set ::env(ECO_NETS) $reports.eco.nets
  set ::env(ECO_WIRES) $reports.eco.wires
  set ::env(ECO_LEFS) $::eco_lefs
  set ::env(ECO_LAYERS) $::eco_route_layers
  # The global router's incremental round takes the wires off some nets beside the changed cells as well.
  set routing [dict merge $nets [unwired_nets]]
  puts "eco: [dict size $routing] nets without wires after global routing"
  if {[dict size $routing] == 0} {
    puts "router violations: 0"
    return
  }
  set spliced {}
  for {set round 1} {1} {incr round} {
    write_def $reports.eco.def
    write_guides $reports.eco.guide
    set file [open $reports.eco.nets w]
    puts $file [join [dict keys $routing] "\n"]
    close $file
    file delete $reports.eco.wires
    set failed [catch {exec openroad -no_init -exit -threads [ord::thread_count] $::eco_route_script >& $reports.router_$round.log}]
    set log [open $reports.router_$round.log]
    set text [read $log]
    close $log
    set again {}
    if {$failed} {
      if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin_name]} {
        utl::error FLW 1801 "eco routing session failed, see $reports.router_$round.log"
      }
      set inst [$block findInst [file dirname $pin_name]]
      set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm [file tail $pin_name]] getNet]}]
      if {$net eq "NULL" || [dict exists $routing [$net getName]]} {
        utl::error FLW 1801 "eco routing session found no access to $pin_name, see $reports.router_$round.log"
      }
      puts "eco: no access to $pin_name, [$net getName] routed again"
      dict set again [$net getName] $net
      set again [dict merge $routing $again]
    } else {
      if {![regexp {eco route: router violations: (\d+)} $text -> violations]} {
        utl::error FLW 1806 "eco routing session gave no count of violations, see $reports.router_$round.log"
      }
      set spliced [dict merge $spliced [splice_wires $reports.eco.wires]]
      if {$violations > 0} {
        set report $reports.eco.wires.drc.rpt
        set again {}
        foreach net [violating_nets $report] {
          dict set again [$net getName] $net
        }
        puts "eco: round $round left $violations violations"
      } else {
        set report $reports.check.rpt
        lassign [eco_check $reports $spliced $changed] found again
        if {$found > 0 && [dict size $again] == 0} {
          write_db $reports-failed.odb
          utl::error FLW 1807 "merged routing has $found violations that no net routed again can clear, see $reports.check.rpt"
        }
      }
    }
    if {[dict size $again] == 0} {
      break
    }
    if {$round == 4} {
      write_db $reports-failed.odb
      utl::error FLW 1802 "routing after the eco is not clean after $round rounds, see $reports-failed.odb"
    }
    set_routing_layers {*}$::eco_global_layers
    global_route -start_incremental

    # A short against a partition's edge comes back at the same place on the same guides, because the
    # partition stays as it is in the session too: net16088 at partition 7's east edge, four rounds in
    # cluster-route-9's slew stage. As in the route stage, the partition's pin nets beside the violation
    # are routed again too, and the cells of the named nets that lie within 2 um of a partition move
    # clear of it. In the partition the same holds at the memories' edges: u_table/_061_ kept its spacing
    # violation against u_table/u_ram for three rounds, from a new hold buffer 0.67 um east of it.
    if {[info exists report]} {
      set placed [eco_snapshot]
      if {[llength [info commands partitions]] > 0} {
        foreach net [partition_nets_near_violations $report] {
          dict set again [$net getName] $net
        }
        set moved_nets [move_clear_of_partitions [dict values $again] 2.0]
      } else {
        lassign [move_clear_of [macros] [dict values $again] 2.0] moved moved_nets
        if {[llength $moved] > 0} {
          puts "eco: cells moved clear of the memories: [join $moved {, }]"
        }
      }
      foreach net $moved_nets {
        dict set again [$net getName] $net
      }
      dict for {name entry} $placed {
        if {[lindex $entry 0] ne [[$block findInst $name] getLocation]} {
          lappend changed $name
        }
      }
      unset report
    }
    puts "eco: round $round, [dict size $again] nets routed again: [join [dict keys $again] {, }]"
    foreach net [dict values $again] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental -allow_congestion
    set_routing_layers {*}$::eco_route_layers
    set routing [dict merge $again [unwired_nets]]
  }
  puts "eco: routed in [expr {[clock seconds] - $start}] s and $round rounds, [dict size $spliced] nets spliced"
  set file [open $reports.eco.spliced w]
  puts $file [join [dict keys $spliced] "\n"]
  close $file
  puts "router violations: $violations"
  if {$violations > 0} {
    write_db $reports-failed.odb
    utl::error FLW 1802 "routing after the eco is not clean, see $reports-failed.odb"
  }

  set unrouted [dict size [unwired_nets]]
  puts "unrouted nets: $unrouted"
  if {$unrouted > 0} {
    write_db $reports-failed.odb
    utl::error FLW 1808 "$unrouted nets are not routed or not spliced after the eco, see $reports-failed.odb"
  }
}
