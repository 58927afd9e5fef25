source [file dirname [info script]]/../scripts/common.tcl
source [file dirname [info script]]/../scripts/eco_common.tcl

set partition_views $::env(PARTITION_VIEWS)

proc read_cluster_lefs {} {
  read_physical_views
  read_lef $::partition_views/pcv_partition.lef
}

# slow and fast corners, each with its own view of the partition
proc read_cluster_corners {} {
  suppress_message STA 1111
  define_corners SS FF
  foreach corner {SS FF} {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $::partition_views/pcv_partition_$corner.lib
  }
}

proc read_cluster_constraints {} {
  read_sdc $::env(CLUSTER_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

# The SDC comes after the parasitics that a stage times with, so that at_mean_arrival picks the port
# reference register on those latencies, as sign-off does on its extraction. Read before any wires were
# known, it picked a register whose routed latency lay about 23 ps from the mean, and the flow read the
# ingress ports that much better than sign-off. A stage that makes its own parasitics first loads the
# database alone and reads the constraints itself.
proc load_cluster_db {} {
  read_cluster_corners
  read_db $::env(STAGE_INPUT)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc load_cluster_constraints {clock_tree_built} {
  set ::clock_tree_built $clock_tree_built
  read_cluster_constraints
}

# parasitics: none, placement, or a SPEF file read for both corners
proc load_cluster {{clock_tree_built 0} {parasitics none}} {
  load_cluster_db
  switch -- $parasitics {
    none {}
    placement {
      estimate_parasitics -placement
    }
    default {
      foreach corner {SS FF} {
        read_spef -corner $corner $parasitics
      }
    }
  }
  load_cluster_constraints $clock_tree_built
}

# electrical repair
# buffer_ports and repair_design pass by nets under case analysis, so with scan_en and scan_mode held
# at 0 their trees were left unbuffered (scan_en drove 2,777 pins at 98 ns of slew). Both are released
# while the buffers go in, and held again for timing.
proc repair_electrical {command args} {
  set test_inputs [get_ports {scan_en scan_mode}]
  unset_case_analysis $test_inputs
  $command {*}$args
  set_case_analysis 0 $test_inputs
}

# A slew above twice its limit means that a net was passed by, and routing would not mend it.
proc check_gross_slew {} {
  set ratio [sta::max_slew_check_slack_limit]
  if {$ratio < -1.0} {
    report_check_types -max_slew -violators
    utl::error FLW 1305 [format "a slew lies %.1f times over its limit after repair" [expr {1.0 - $ratio}]]
  }
}

# a pin as a timing report names it
# The database escapes the brackets of an instance name but not those of a bus pin's index, so a
# partition pin such as in_data[464] matched nothing with every bracket escaped.
proc report_pin {name} {
  if {[string first / $name] < 0} {
    return ""
  }
  return [get_pins -quiet [string map {[ \\[ ] \\]} [file dirname $name]]/[file tail $name]]
}

proc partitions {} {
  set found {}
  foreach inst [instances_of pcv_partition] {
    if {![regexp {g_partition\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
      utl::error FLW 1001 "no partition index in [$inst getName]"
    }
    lappend found [list $index $inst]
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

proc cell_counts {} {
  set cells 0
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* [$master getName]]} {
      continue
    }
    incr cells
    if {[regexp {(?:^|/)(clkbuf|delaybuf|hold|input|output)[^/]*$} [$inst getName] -> kind]} {
      dict incr added $kind
    }
  }
  set counts [list cells $cells]
  foreach kind {input output clkbuf delaybuf hold} {
    lappend counts $kind [expr {[dict exists $added $kind] ? [dict get $added $kind] : 0}]
  }
  return $counts
}

proc report_cells {} {
  set counts [cell_counts]
  puts [format "placed: %d cells, %d input and %d output port buffers, %d clock and %d delay buffers, %d hold buffers" \
    {*}[lmap key {cells input output clkbuf delaybuf hold} {dict get $counts $key}]]
}

proc report_slack {} {
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach side {max min} {
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    puts [format "%s setup: wns %.1f ps, tns %.1f ps; hold: wns %.1f ps, tns %.1f ps" $corner {*}$figures]
  }
}

# The partition's own clock latency at a corner, midway between its Liberty's min_clock_tree_path and
# max_clock_tree_path rise values, in ps.
proc partition_latency {corner} {
  set file [open $::partition_views/pcv_partition_$corner.lib]
  set text [read $file]
  close $file
  set start [string first {pin("core_clk")} $text]
  if {$start < 0} {
    utl::error FLW 1002 "pcv_partition_$corner.lib has no core_clk pin"
  }
  set text [string range $text $start end]
  set values {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 1003 "pcv_partition_$corner.lib gives no ${kind}_clock_tree_path for core_clk"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

# clock arrivals, each midway between early and late at one corner
# Registers are the top's own, and a partition's clock pin is shown with its own latency added, against
# the mean of the top's core_clk registers.
proc report_clock_balance {} {
  set means {}
  foreach clock {core_clk fabric_clk} {
    lassign [::clock_arrival::measure $clock] name pins corner_means
    foreach corner {SS FF} {
      set times {}
      dict for {pin corners} $pins {
        lappend times [expr {1e12 * [dict get $corners $corner]}]
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      dict set means $clock $corner $mean
      puts [format "clock latency %s %s: registers min %.1f, max %.1f, mean %.1f ps, skew %.1f ps over %d pins" \
        $clock $corner [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean \
        [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] [llength $times]]
    }
  }
  foreach corner {SS FF} {
    set inside [partition_latency $corner]
    set arrivals {}
    foreach inst [partitions] {
      set pin [get_pins "[$inst getName]/core_clk"]
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      set arrival [expr {1e12 * [dict get $times core_clk $corner]}]
      lappend arrivals $arrival
      puts [format "clock latency %s %s: pin %.1f ps, with the partition's %.1f ps %.1f ps (%+.1f from the registers' mean)" \
        [$inst getName] $corner $arrival $inside [expr {$arrival + $inside}] \
        [expr {$arrival + $inside - [dict get $means core_clk $corner]}]]
    }
    puts [format "clock latency partition pins %s: min %.1f, max %.1f ps, skew %.1f ps" $corner \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
      [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
  }
}

# clock cells
# A clock buffer under an M7 strap pair sits among the grid's M2 to M7 via stacks, and the global router
# led its nets out on M2 and M6 for 40 to 100 um before they could turn onto M7. Every clock buffer is
# therefore kept 1 um clear of the pairs.
proc strap_spans {} {
  if {[info exists ::strap_spans]} {
    return $::strap_spans
  }
  set margin 1.0
  set straps {}
  foreach net {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
          lappend straps [list [expr {[microns [$box xMin]] - $margin}] [expr {[microns [$box xMax]] + $margin}]]
        }
      }
    }
  }
  set ::strap_spans {}
  foreach span [lsort -real -index 0 -unique $straps] {
    lassign $span low high
    if {[llength $::strap_spans] > 0 && $low <= [lindex $::strap_spans end 1]} {
      lset ::strap_spans end 1 [expr {max($high, [lindex $::strap_spans end 1])}]
    } else {
      lappend ::strap_spans $span
    }
  }
  return $::strap_spans
}

proc clear_of_straps {x width} {
  foreach span [strap_spans] {
    lassign $span low high
    if {$x + $width > $low && $x < $high} {
      return [expr {$x + $width / 2 < ($low + $high) / 2 ? $low - $width : $high}]
    }
  }
  return $x
}

proc clock_cell {name master x y} {
  set master [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [dbu [clear_of_straps $x [microns [$master getWidth]]]] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_wire {name driver sinks} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach sink $sinks {
    if {[string match *dbInst $sink]} {
      set sink [$sink findITerm A]
    }
    $sink connect $net
  }
  return $net
}

# a buffer between a cell's input and the net that drives it, at the cell
proc insert_delay {cell name master} {
  set input [[$cell findITerm A] getNet]
  lassign [$cell getLocation] x y
  set buffer [clock_cell $name $master [microns $x] [microns $y]]
  [$cell findITerm A] disconnect
  [$buffer findITerm A] connect $input
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$cell findITerm A] connect $net
  return $buffer
}

# a buffer between a cell's output and its loads, so that only the short nets at the cell are routed again
proc insert_delay_after {cell name master} {
  set output [[$cell findITerm Y] getNet]
  lassign [$cell getLocation] x y
  set buffer [clock_cell $name $master [microns $x] [microns $y]]
  [$cell findITerm Y] disconnect
  [$buffer findITerm Y] connect $output
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  [$cell findITerm Y] connect $net
  [$buffer findITerm A] connect $net
  return $buffer
}

proc pin_arrival {iterm corner} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [expr {1e12 * [dict get $times core_clk $corner]}]
}

# register clock pins behind a clock cell, through buffers, inverters and clock gates
proc registers_below {inst} {
  set found {}
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set queue [lassign $queue cell]
    set output [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "GCLK" : "Y"}]]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$output getNet] getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      if {[regexp {^(SDF|DFF)} [[[$sink getInst] getMaster] getName]]} {
        lappend found $sink
      } else {
        lappend queue [$sink getInst]
      }
    }
  }
  return $found
}

# clock levelling
# Every partition pin and every register group of the clock tree stage is brought to one target, the
# latest of the group means and the pins plus the partition's own latency. A point's time is the mean of
# its slow and fast arrivals: levelled at the slow corner alone, the wire-heavy branches of the global
# routes still lay 48 ps apart at the fast corner, where hold is judged.
set level_corners {SS FF}

proc level_point {point} {
  lassign $point cell pins offsets
  set sum 0.0
  foreach corner $::level_corners {
    set times [lmap iterm $pins {pin_arrival $iterm $corner}]
    set sum [expr {$sum + [tcl::mathop::+ {*}$times] / [llength $times] + [dict get $offsets $corner]}]
  }
  return [expr {$sum / [llength $::level_corners]}]
}

proc level_points {} {
  set block [ord::get_db_block]
  set names [lmap inst [$block getInsts] {$inst getName}]
  set points {}
  set inside {}
  set none {}
  foreach corner $::level_corners {
    dict set inside $corner [partition_latency $corner]
    dict set none $corner 0
  }
  set index 0
  foreach inst [partitions] {
    lappend points [list [$block findInst clktrunk_leaf_$index] [list [$inst findITerm core_clk]] $inside]
    incr index
  }
  foreach name [lsort -dictionary $names] {
    if {![regexp {^clkregs_(gate_\d+|plain_\d+|gate_\d+_\d+)$} $name -> group]} {
      continue
    }
    if {[regexp {^gate_\d+$} $group] && [lsearch -glob $names clkregs_${group}_*] >= 0} {
      continue
    }
    set inst [$block findInst $name]
    lappend points [list $inst [registers_below $inst] $none]
  }
  return $points
}

# on the global routes
# Delay buffers go behind the partition leaves and the group buffers, so that only the short nets there
# are routed again. A buffer's step is measured on every round.
proc level_clock_tree {master rounds} {
  set points [level_points]
  set step 20.0
  set added 0
  set times [lmap point $points {level_point $point}]
  puts [format "clock levelling: %d points, %.1f to %.1f ps" [llength $points] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  # The target is fixed before the first round. Taken afresh each round, it followed any point that a
  # round had raised past it, and the tree ended 70 ps later than its latest point had started.
  set target [tcl::mathfunc::max {*}$times]
  for {set round 0} {$round < $rounds} {incr round} {
    set counts [lmap time $times {expr {max(0, int(($target - $time) / $step + 0.5))}}]
    if {[tcl::mathfunc::max {*}$counts] == 0} {
      break
    }
    global_route -start_incremental
    foreach point $points count $counts {
      for {set index 0} {$index < $count} {incr index} {
        insert_delay_after [lindex $point 0] clklevel_delay_$added $master
        incr added
      }
    }
    detailed_placement
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing

    set raised [lmap point $points {level_point $point}]
    set steps {}
    foreach before $times after $raised count $counts {
      if {$count > 0} {
        lappend steps [expr {($after - $before) / $count}]
      }
    }
    set step [expr {max(5.0, [tcl::mathop::+ {*}$steps] / [llength $steps])}]
    set times $raised
  }
  puts [format "clock levelling: %d delay buffers of %.1f ps, %.1f to %.1f ps" $added $step \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  return $added
}

# on the extraction
# The extraction read the tree 25 to 125 ps later than the global routes did, and unevenly: long M5 hops
# in the east strip carried 40% more capacitance than the estimate, and the registers came out 113.8 ps
# apart at the fast corner. A net whose pins change loses its extracted parasitics, so the times before
# the edits stand, and the delay that a chain adds is read between its first buffer's input and the
# point's input, through the new short nets alone. Chains go ahead of the point's input, so that each new
# buffer drives a single buffer and its step does not depend on the point's load.
proc level_clock_tree_extracted {master rounds} {
  set points [level_points]
  set times [lmap point $points {level_point $point}]
  puts [format "clock levelling on the extraction: %d points, %.1f to %.1f ps" [llength $points] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  set target [tcl::mathfunc::max {*}$times]
  set chains [lmap point $points {list}]
  set added 0
  set step 18.0
  for {set round 0} {$round < $rounds} {incr round} {
    set grown 0
    set index 0
    foreach point $points time $times chain $chains {
      # The first round's step is a guess, so it rounds down, and later rounds round to the nearest.
      set raised [expr {$time + [chain_delay [lindex $point 0] $chain]}]
      set count [expr {max(0, int(($target - $raised) / $step + ($round == 0 ? 0.0 : 0.5)))}]
      for {set buffer 0} {$buffer < $count} {incr buffer} {
        lappend chain [insert_delay [lindex $point 0] clklevel_extracted_$added $master]
        incr added
        incr grown
      }
      lset chains $index $chain
      incr index
    }
    if {$grown == 0} {
      break
    }
    set steps {}
    foreach point $points chain $chains {
      if {[llength $chain] > 0} {
        lappend steps [expr {[chain_delay [lindex $point 0] $chain] / [llength $chain]}]
      }
    }
    set step [expr {max(5.0, [tcl::mathop::+ {*}$steps] / [llength $steps])}]
  }
  set final [lmap point $points time $times chain $chains {expr {$time + [chain_delay [lindex $point 0] $chain]}}]
  puts [format "clock levelling on the extraction: %d delay buffers of %.1f ps, %.1f to %.1f ps expected" \
    $added $step [tcl::mathfunc::min {*}$final] [tcl::mathfunc::max {*}$final]]
  return $added
}

# the delay of a chain inserted ahead of a cell, from the input of its first buffer, the one furthest
# upstream, to the cell's input, as the mean over the levelling corners
proc chain_delay {cell chain} {
  if {[llength $chain] == 0} {
    return 0.0
  }
  set first [[lindex $chain 0] findITerm A]
  set sum 0.0
  foreach corner $::level_corners {
    set sum [expr {$sum + [pin_arrival [$cell findITerm A] $corner] - [pin_arrival $first $corner]}]
  }
  return [expr {$sum / [llength $::level_corners]}]
}

# ECO rounds on the routed cluster
# A round takes a snapshot of every cell, locks the placed ones so that only new cells move, edits,
# legalises the new and resized cells, and routes again the nets whose pins changed or moved.
# Its nets are routed in sessions with the partition abstract, on M2 to M7 below the global routes' M8.
set eco_lefs $partition_views/pcv_partition.lef
set eco_route_layers {-signal M2-M7 -clock M5-M7}
set eco_global_layers {-signal M2-M8 -clock M5-M7}

proc eco_lock {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  set_routing_layers {*}$::eco_global_layers
  set_global_routing_layer_adjustment M2-M7 0.15
  set_global_routing_layer_adjustment M8 1.0
  global_route -start_incremental
}

proc eco_legalize {before} {
  set block [ord::get_db_block]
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
}

# the nets of partition pins within 1 um of a violation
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
  lassign [move_clear_of [partitions] $nets $margin] moved touched
  if {[llength $moved] > 0} {
    puts "cells moved clear of the partitions: [join $moved {, }]"
  }
  return $touched
}

# Nets of new and moved cells lose their wires and are routed again. The database is written once the
# merged routing is clean.
proc eco_route {before reports} {
  set block [ord::get_db_block]
  set changed {}
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    lappend changed $name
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
  route_eco_nets $touched $changed $reports
  write_db $::env(STAGE_OUTPUT)
}

# The router's patches are lost once parasitics are extracted, so the database is written first.
proc eco_extract {reports} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $reports.spef
  foreach corner {SS FF} {
    read_spef -corner $corner $reports.spef
  }
}
