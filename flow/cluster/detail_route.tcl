source [file dirname [info script]]/common.tcl

load_cluster 1
set block [ord::get_db_block]
set reports [file rootname $::env(STAGE_OUTPUT)]

# detailed route
# Global routing named M8 as its top layer without capacity. The detailed router takes its layers from
# the design, so they end on M7 here.
set_routing_layers -signal M2-M7 -clock M5-M7
detailed_route \
  -output_drc $reports.drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "router violations: $violations"

# nets left with violations
# The router's last iterations can leave a short against a partition's edge on a net that it could have
# taken another way. Such nets lose their wires and are routed again on fresh guides, at most twice.
# A short against a partition can stay where the named net no longer runs: in the first route with the
# transition limit, two shorts on M6 at partition 2's and partition 4's east edge stayed in place, between
# two of the partition's M6 pins, after their named nets had been rerouted on M2 and M3. The nets of
# the partition's pins within 1 um of such a short are therefore routed again too, and their cells beside
# a partition move like the others. On that route's failed database, whose two long-wire buffers had
# already moved, one such round moved 24 egress port buffers 2 um east, rerouted 26 nets and left no
# violation.
proc violating_nets {report} {
  set nets {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  close $file
  return [dict values $nets]
}

proc partition_nets_near_violations {report} {
  set block [ord::get_db_block]
  set file [open $report]
  set text [read $file]
  close $file
  set nets {}
  # each violation: its sources, then its box
  foreach {match sources x1 y1 x2 y2} [regexp -all -inline \
      {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    foreach {match name} [regexp -all -inline {inst:(\S+)} $sources] {
      set inst [$block findInst [string map {\\ {}} $name]]
      if {$inst eq "NULL"} {
        set inst [$block findInst $name]
      }
      if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        set box [$iterm getBBox]
        if {[microns [$box xMax]] >= $x1 - 1 && [microns [$box xMin]] <= $x2 + 1 &&
            [microns [$box yMax]] >= $y1 - 1 && [microns [$box yMin]] <= $y2 + 1} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  return [dict values $nets]
}

# cells beside a partition
# A cell in the first site of a strip row lies 0.65 um from the partition's edge, where the router reaches
# its pin with wire ends close to the partition's obstruction. The two shorts above lay beside two
# long-wire buffers in such sites. Cells of a violating net that lie within 2 um of a partition move 2 um
# clear of it before the reroute, and their other nets lose their wires too; in that first route this
# alone, without the partition pin nets, did not clear the shorts.
proc move_clear_of_partitions {nets margin} {
  set block [ord::get_db_block]
  set partitions [lmap inst [partitions] {$inst getBBox}]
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
      foreach partition $partitions {
        if {[$box yMax] <= [$partition yMin] || [$box yMin] >= [$partition yMax]} {
          continue
        }
        if {[$box xMin] >= [$partition xMax] && [$box xMin] - [$partition xMax] < $margin - 10} {
          set x [expr {[$partition xMax] + $margin}]
        } elseif {[$box xMax] <= [$partition xMin] && [$partition xMin] - [$box xMax] < $margin - 10} {
          set x [expr {[$partition xMin] - $margin - [$box dx]}]
        } else {
          continue
        }
        $inst setLocation $x $y
        dict set moved [$inst getName] $inst
      }
    }
  }
  if {[dict size $moved] == 0} {
    return {}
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
  puts "cells moved clear of the partitions: [join [dict keys $moved] {, }]"
  return [dict values $touched]
}

for {set round 1} {$violations > 0 && $round <= 2} {incr round} {
  set nets [violating_nets $reports.drc.rpt]
  if {[llength $nets] == 0} {
    break
  }
  puts "reroute $round: [join [lmap net $nets {$net getName}] {, }]"
  set_routing_layers -signal M2-M8 -clock M5-M7
  set_global_routing_layer_adjustment M2-M7 0.15
  set_global_routing_layer_adjustment M8 1.0
  global_route -start_incremental
  set nets [concat $nets [partition_nets_near_violations $reports.drc.rpt]]
  foreach net [concat [move_clear_of_partitions $nets 2.0] $nets] {
    dict set nets_by_name [$net getName] $net
  }
  set nets [dict values $nets_by_name]
  unset nets_by_name
  puts "reroute $round: [llength $nets] nets lose their wires"
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion
  set_routing_layers -signal M2-M7 -clock M5-M7
  detailed_route \
    -output_drc $reports.drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
  set violations [drt::detailed_route_num_drvs]
  puts "router violations: $violations"
}

# antennas
# ASAP7's technology LEF states no antenna rules, so a violation here means that the rules have changed.
set antenna_violations [check_antennas -report_file $reports.antenna.rpt]
puts "antenna violations: $antenna_violations"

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

if {$violations > 0 || $antenna_violations > 0 || $unrouted > 0} {
  write_db $reports-failed.odb
  utl::error FLW 1601 "routing is not clean, see $reports-failed.odb"
}
write_db $::env(STAGE_OUTPUT)
