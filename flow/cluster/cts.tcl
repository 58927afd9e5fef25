source [file dirname [info script]]/common.tcl

load_cluster
set block [ord::get_db_block]

# The scan flops are barred from synthesis only, and repair may size them.
unset_dont_use [get_lib_cells */SDFH*]

# partitions off the register tree
# The builder would put the partition pins on one tree with the clock gates and clock them 50 ps apart,
# so they leave the net here and get a trunk of their own.
set clock_port [$block findBTerm core_clk]
set clock_net [$clock_port getNet]
set partition_pins {}
foreach inst [partitions] {
  set iterm [$inst findITerm core_clk]
  $iterm disconnect
  lappend partition_pins $iterm
}

proc clock_cell {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [dbu $x] [dbu $y]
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

# Buffers stand in the middle of the channel above each partition, and in the north strip at the same
# height above partition 7.
set tops {}
foreach iterm $partition_pins {
  lappend tops [microns [[[$iterm getInst] getBBox] yMax]]
}
set channel [expr {[microns [[[[lindex $partition_pins 1] getInst] getBBox] yMin]] - [lindex $tops 0]}]
set channel_y [lmap top $tops {expr {$top + $channel / 2}}]
set box [[lindex $partition_pins 0] getBBox]
set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
proc at {channel {offset 0}} {
  return [list [expr {$::x + $offset}] [lindex $::channel_y $channel]]
}

# trunk
# core_clk runs from the north strip down the middle to the middle channel, above partition 3. The
# register tree and the partition branches start there, so the trunk is common to both.
set clock_buffer BUFx12_ASAP7_75t_L
set root [clock_cell clktrunk_root $clock_buffer {*}[at 7 4]]
set previous $root
foreach channel {6 5 4} {
  set repeater [clock_cell clktrunk_down_$channel $clock_buffer {*}[at $channel 4]]
  clock_wire clknet_trunk_down_$channel $previous [list $repeater]
  set previous $repeater
}
set middle [clock_cell clktrunk_middle $clock_buffer {*}[at 3 4]]
clock_wire clknet_trunk_middle $previous [list $middle]

# register tree root in the middle channel, with every register and clock gate of core_clk
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
set register_root [clock_cell clkregs_root $clock_buffer {*}[at 3 8]]
foreach iterm $sinks {
  $iterm disconnect
}
[$root findITerm A] connect $clock_net
set register_net [clock_wire clknet_registers $register_root $sinks]

# register trees
# The long branches between channels run on M7 over the partitions, so the trees are estimated with M7.
# Behind a clock gate a net gets a tree only if it is listed.
set tree_nets [list [$register_net getName] [[[$block findBTerm fabric_clk] getNet] getName]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set_wire_rc -clock -layer M7
clock_tree_synthesis \
  -clk_nets [join $tree_nets] \
  -buf_list $clock_buffer \
  -root_buf $clock_buffer \
  -sink_clustering_enable \
  -repair_clock_nets

# partition branches
# From the middle channel the branches go to channel 1 and channel 5. Each of those drives four
# partitions, at the same offsets of channel, so the two halves mirror each other and every pin sits
# behind the same number of buffers.
set branches [list $register_root]
set leaves {}
foreach {group branch} {1 2 5 4} {
  set repeater [clock_cell clktrunk_branch_$group $clock_buffer {*}[at $branch -4]]
  set driver [clock_cell clktrunk_group_$group $clock_buffer {*}[at $group -4]]
  lappend branches $repeater
  clock_wire clknet_trunk_branch_$group $repeater [list $driver]
  set mids {}
  foreach offset {-1 0 1 2} {
    set partition [expr {$group + $offset}]
    set mid_channel [expr {$offset == 2 ? $group + 1 : $group}]
    set mid [clock_cell clktrunk_mid_$partition $clock_buffer {*}[at $mid_channel [expr {-8 - 4 * $offset}]]]
    set leaf [clock_cell clktrunk_leaf_$partition $clock_buffer {*}[at $partition 0]]
    clock_wire clknet_trunk_mid_$partition $mid [list $leaf]
    clock_wire clknet_trunk_leaf_$partition $leaf [list [lindex $partition_pins $partition]]
    lappend mids $mid
    dict set leaves $partition $leaf
  }
  clock_wire clknet_trunk_group_$group $driver $mids
}
clock_wire clknet_trunk_split $middle $branches

detailed_placement
estimate_parasitics -placement

# constraints again, with the trees
# Port delays now count from the top registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
estimate_parasitics -placement

# pins levelled
# Wire lengths differ within each half, so an early pin gets buffers between its mid and leaf buffers
# until it lies within half a buffer of the latest pin at the slow corner.
proc pin_arrival {iterm corner} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [expr {1e12 * [dict get $times core_clk $corner]}]
}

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

set delay_buffer BUFx4_ASAP7_75t_L
set added 0
for {set round 0} {$round < 4} {incr round} {
  set arrivals [lmap iterm $partition_pins {pin_arrival $iterm SS}]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set step 0
  foreach iterm $partition_pins arrival $arrivals partition [dict keys $leaves] {
    if {$latest - $arrival > 12} {
      insert_delay [dict get $leaves $partition] clktrunk_delay_${partition}_$added $delay_buffer
      incr added
      incr step
    }
  }
  if {$step == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "clock trunk: $added delay buffers before the partition leaves"

# registers against the partitions
# The top's registers are clocked with the partitions' own registers, that is the pins plus the
# partition's latency from its Liberty. A chain of buffers at the root of the later side closes the gap.
proc register_mean {corner} {
  lassign [::clock_arrival::measure core_clk] name pins means
  return [expr {1e12 * [dict get $means $corner]}]
}
set pins_mean [expr {[tcl::mathop::+ {*}[lmap iterm $partition_pins {pin_arrival $iterm SS}]] / 8.0}]
set gap [expr {[register_mean SS] - $pins_mean - [partition_latency SS]}]
set chain 0
while {abs($gap) > 12 && $chain < 30} {
  if {$gap > 0} {
    foreach group {1 5} {
      insert_delay [$block findInst clktrunk_branch_$group] clktrunk_align_${group}_$chain $clock_buffer
    }
  } else {
    set register_root [insert_delay $register_root clkregs_align_$chain $clock_buffer]
  }
  incr chain
  estimate_parasitics -placement
  set pins_mean [expr {[tcl::mathop::+ {*}[lmap iterm $partition_pins {pin_arrival $iterm SS}]] / 8.0}]
  set gap [expr {[register_mean SS] - $pins_mean - [partition_latency SS]}]
}
puts [format "clock trunk: %d alignment buffers, registers %.1f ps from the partitions' own registers" $chain $gap]
detailed_placement
estimate_parasitics -placement
report_clock_balance

puts "before repair"
report_slack

# repair
repair_timing -setup -setup_margin 40
repair_hold 6
detailed_placement
check_placement -verbose
global_connect

# results
estimate_parasitics -placement
set reports [file rootname $::env(STAGE_OUTPUT)]
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports.setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports.hold.rpt
puts "after repair"
report_slack
report_clock_balance
report_cells

write_db $::env(STAGE_OUTPUT)
