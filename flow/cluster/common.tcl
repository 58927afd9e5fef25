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

# clock levelling on the global routes
# Every partition pin and every register group of the clock tree stage is brought to one target, the
# latest of the group means and the pins plus the partition's own latency, at the slow corner. Delay buffers go behind the partition leaves and the group buffers, so that only the short
# nets there are routed again. A buffer's step is measured on every round.
proc level_point {point} {
  lassign $point cell pins offset
  set times [lmap iterm $pins {pin_arrival $iterm SS}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times] + $offset}]
}

proc level_clock_tree {master rounds} {
  set block [ord::get_db_block]
  set names [lmap inst [$block getInsts] {$inst getName}]
  set points {}
  set inside [partition_latency SS]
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
    lappend points [list $inst [registers_below $inst] 0]
  }

  set step 24.0
  set added 0
  set times [lmap point $points {level_point $point}]
  puts [format "clock levelling: %d points, %.1f to %.1f ps at SS" [llength $points] \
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
  puts [format "clock levelling: %d delay buffers of %.1f ps, %.1f to %.1f ps at SS" $added $step \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  return $added
}
