source [file dirname [info script]]/../scripts/common.tcl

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
proc eco_snapshot {} {
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $before
}

proc eco_lock {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  set_routing_layers -signal M2-M8 -clock M5-M7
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

set eco_route_script [file normalize [file dirname [info script]]/../scripts/eco_route.tcl]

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

set eco_check_script [file normalize [file dirname [info script]]/../scripts/eco_check.tcl]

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
  set ::env(ECO_LEFS) $::partition_views/pcv_partition.lef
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
    set_routing_layers -signal M2-M8 -clock M5-M7
    global_route -start_incremental

    # A short against a partition's edge comes back at the same place on the same guides, because the
    # partition stays as it is in the session too: net16088 at partition 7's east edge, four rounds in
    # cluster-route-9's slew stage. As in the route stage, the partition's pin nets beside the violation
    # are routed again too, and the cells of the named nets that lie within 2 um of a partition move
    # clear of it.
    if {[info exists report]} {
      foreach net [partition_nets_near_violations $report] {
        dict set again [$net getName] $net
      }
      set placed [eco_snapshot]
      foreach net [move_clear_of_partitions [dict values $again] 2.0] {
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
    set_routing_layers -signal M2-M7 -clock M5-M7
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

# The router's patches are lost once parasitics are extracted, so the database is written first.
proc eco_extract {reports} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $reports.spef
  foreach corner {SS FF} {
    read_spef -corner $corner $reports.spef
  }
}
