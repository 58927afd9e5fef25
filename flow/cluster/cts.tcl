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

# Buffers stand in the middle of the channels and in the north strip, at the height of a channel above
# partition 7. Their column lies 12 um inside the partitions' east edge, so that each hop between
# channels runs in the east strip. The global router takes vertical clock nets there on M5 rather than on
# M7 over the partitions, and a column further west cost detours of 40 to 100 um on M6. The last buffer
# of each partition branch stands above its pin.
set tops {}
foreach iterm $partition_pins {
  lappend tops [microns [[[$iterm getInst] getBBox] yMax]]
}
set channel [expr {[microns [[[[lindex $partition_pins 1] getInst] getBBox] yMin]] - [lindex $tops 0]}]
set channel_y [lmap top $tops {expr {$top + $channel / 2}}]
set box [[lindex $partition_pins 0] getBBox]
set pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
set x [expr {[microns [[[[lindex $partition_pins 0] getInst] getBBox] xMax]] - 12}]
proc at {channel {offset 0}} {
  return [list [expr {$::x + $offset}] [lindex $::channel_y $channel]]
}

# trunk
# core_clk runs from the north strip down to the middle channel, above partition 3. The register tree
# and the partition branches start there, so the trunk is common to both.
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

# register groups
# Every clock gate of core_clk gets a buffer of its own beside it, and the plain registers of each
# channel and of the north strip share one. The groups are levelled against each other after the tree
# is built, and their own trees stay within one channel, so that no long net ends on a register or a
# clock gate. The global router keeps the clock layers only for nets that drive buffers, and took the
# tree's long leaf nets on M2 and M3 at 60 to 120 ps more than the estimate.
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
foreach iterm $sinks {
  $iterm disconnect
}
[$root findITerm A] connect $clock_net

proc nearest_channel {y} {
  set best 0
  for {set index 1} {$index < [llength $::channel_y]} {incr index} {
    if {abs([lindex $::channel_y $index] - $y) < abs([lindex $::channel_y $best] - $y)} {
      set best $index
    }
  }
  return $best
}

proc centroid {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok sink_x sink_y
    lappend xs [microns $sink_x]
    lappend ys [microns $sink_y]
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# gate registers gathered
# A clock gate whose registers the placer spread over two channels drove a buffer in each, and that
# branch came 170 to 250 ps after every other group, which the levelling then passed on to the whole tree.
# Registers outside the channel that holds at least three quarters of a gate's registers are therefore
# moved beside the others and legalised there.
set gathered 0
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set by_region {}
  foreach leaf [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$leaf isInputSignal]} {
      lassign [$leaf getAvgXY] ok leaf_x leaf_y
      dict lappend by_region [nearest_channel [microns $leaf_y]] $leaf
    }
  }
  if {[dict size $by_region] < 2} {
    continue
  }
  set sizes [lsort -integer -decreasing -stride 2 -index 1 [dict map {region leaves} $by_region {llength $leaves}]]
  lassign $sizes main main_size
  set total [tcl::mathop::+ {*}[dict values $sizes]]
  if {4 * $main_size < 3 * $total} {
    continue
  }
  lassign [centroid [dict get $by_region $main]] main_x main_y
  dict for {region leaves} $by_region {
    if {$region == $main} {
      continue
    }
    foreach leaf $leaves {
      set register [$leaf getInst]
      $register setLocation [dbu $main_x] [dbu $main_y]
      incr gathered
    }
  }
}
if {$gathered > 0} {
  detailed_placement
}
puts "register groups: $gathered gate registers gathered into their gate's channel"

# A clock gate whose registers still lie in more than one channel gets a buffer for each channel behind
# it, and those are levelled instead of the gate.
set group_sinks {}
set group_registers {}
set group_buffers {}
set tree_nets {}
foreach iterm $sinks {
  lassign [$iterm getAvgXY] ok sink_x sink_y
  set region [nearest_channel [microns $sink_y]]
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    dict lappend group_sinks plain_$region $iterm
    dict set group_region plain_$region $region
    dict lappend group_registers plain_$region $iterm
    continue
  }
  set group gate_[llength [dict keys $group_sinks]]
  dict lappend group_sinks $group $iterm
  dict set group_region $group $region
  set gated_net [[$inst findITerm GCLK] getNet]
  set by_region {}
  foreach leaf [$gated_net getITerms] {
    if {[$leaf isInputSignal]} {
      lassign [$leaf getAvgXY] ok leaf_x leaf_y
      dict lappend by_region [nearest_channel [microns $leaf_y]] $leaf
    }
  }
  if {[dict size $by_region] == 1} {
    dict set group_registers $group [lindex [dict values $by_region] 0]
    lappend tree_nets [$gated_net getName]
    continue
  }
  set branch_buffers {}
  dict for {leaf_region leaves} $by_region {
    foreach leaf $leaves {
      $leaf disconnect
    }
    set branch ${group}_$leaf_region
    set buffer [clock_cell clkregs_$branch $clock_buffer {*}[centroid $leaves]]
    lappend tree_nets [[clock_wire clknet_registers_$branch $buffer $leaves] getName]
    lappend branch_buffers $buffer
    dict set group_registers $branch $leaves
    dict set group_buffers $branch $buffer
  }
  foreach buffer $branch_buffers {
    [$buffer findITerm A] connect $gated_net
  }
}

set register_root [clock_cell clkregs_root $clock_buffer {*}[at 3 8]]
dict for {group members} $group_sinks {
  set buffer [clock_cell clkregs_$group $clock_buffer {*}[centroid $members]]
  dict set group_buffers $group $buffer
  set net [clock_wire clknet_registers_$group $buffer $members]
  if {[string match plain_* $group]} {
    lappend tree_nets [$net getName]
  }
}

set region_buffers {}
foreach region [lsort -integer -unique [dict values $group_region]] {
  set loads {}
  dict for {group group_region_index} $group_region {
    if {$group_region_index == $region} {
      lappend loads [dict get $group_buffers $group]
    }
  }
  set buffer [clock_cell clkregs_region_$region $clock_buffer {*}[at $region 10]]
  dict set region_buffers $region $buffer
  clock_wire clknet_registers_region_$region $buffer $loads
}

# The register branches mirror the partition branches. Channels 0 to 3 hang from a driver in channel 1,
# and channel 4 up to the north strip from one in channel 5.
set register_branches {}
foreach {group branch members} {1 2 {0 1 2 3} 5 4 {4 5 6 7}} {
  set repeater [clock_cell clkregs_branch_$group $clock_buffer {*}[at $branch 8]]
  set driver [clock_cell clkregs_group_$group $clock_buffer {*}[at $group 8]]
  lappend register_branches $repeater
  clock_wire clknet_registers_branch_$group $repeater [list $driver]
  # A region two channels from its driver is reached through a relay in the channel between. Its direct
  # net of 230 um on M7 came out of detailed routing with 342.9 ps of slew at SS at the region buffer,
  # against the limit of 320, and made the group's net twice as long as its neighbours'.
  set loads {}
  foreach region $members {
    if {![dict exists $region_buffers $region]} {
      continue
    }
    set buffer [dict get $region_buffers $region]
    if {abs($region - $group) >= 2} {
      set relay_channel [expr {$region > $group ? $region - 1 : $region + 1}]
      set relay [clock_cell clkregs_relay_$region $clock_buffer {*}[at $relay_channel 12]]
      clock_wire clknet_registers_relay_$region $relay [list $buffer]
      set buffer $relay
    }
    lappend loads $buffer
  }
  clock_wire clknet_registers_group_$group $driver $loads
}
clock_wire clknet_registers $register_root $register_branches

# register trees
# Trees are estimated with M5, which the hops between channels take in the east strip. Nets across
# the channels take M6, which is a little faster, and leaf nets M2 to M4, where the diameter limit keeps
# them short. Behind a clock gate a net gets a tree only if it is listed.
lappend tree_nets [[[$block findBTerm fabric_clk] getNet] getName]
set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -clk_nets [join $tree_nets] \
  -buf_list $clock_buffer \
  -root_buf $clock_buffer \
  -sink_clustering_enable \
  -sink_clustering_max_diameter 30 \
  -macro_clustering_max_diameter 30 \
  -repair_clock_nets

# partition branches
# From the middle channel the branches go to channel 1 and channel 5. Each of those drives four
# partitions, at the same offsets of channel, so the two halves mirror each other and every pin sits
# behind the same number of buffers. A mid buffer in another channel than its leaf stands in the leaf's
# column, so that its net crosses the partition between them straight up or down on M7. From the
# trunk's column those nets took M7 over the southern partitions and, where the buses to the
# northern partitions fill M7, a detour of 60 um on M5 and M6 through the east strip: partition 7's
# pin came 60 ps later at SS on the global routes than on the tree's estimate, and its wire-heavy path
# stayed 27 ps late at FF after levelling at SS. In the leaf's column every
# crossing took M7 on the global routes, and the pins lay within 16 ps at FF before levelling.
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
    if {$offset == 0} {
      set mid [clock_cell clktrunk_mid_$partition $clock_buffer {*}[at $mid_channel -6]]
    } else {
      set mid [clock_cell clktrunk_mid_$partition $clock_buffer [expr {$pin_x + 3 * $offset}] [lindex $channel_y $mid_channel]]
    }
    set leaf [clock_cell clktrunk_leaf_$partition $clock_buffer $pin_x [lindex $channel_y $partition]]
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

# register groups levelled
# Each group is raised towards the latest group's mean at the slow corner by delay buffers ahead of its
# own buffer. A buffer's step is measured on every round, and a group stops within half a step, because
# a group raised past the latest would raise every other group in the next round.
proc group_mean {group corner} {
  set times [lmap iterm [dict get $::group_registers $group] {pin_arrival $iterm $corner}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set means [dict map {group registers} $group_registers {group_mean $group SS}]
puts [format "register groups: %d groups, means %.1f to %.1f ps at SS before levelling" [dict size $means] \
  [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]
set latest [tcl::mathfunc::max {*}[dict values $means]]
set buffer_step 40.0
set levelled 0
for {set round 0} {$round < 12} {incr round} {
  set counts {}
  dict for {group mean} $means {
    set count [expr {int(($latest - $mean) / $buffer_step + 0.5)}]
    for {set index 0} {$index < $count} {incr index} {
      insert_delay [dict get $group_buffers $group] clkregs_delay_$levelled $delay_buffer
      incr levelled
    }
    if {$count > 0} {
      dict set counts $group $count
    }
  }
  if {[dict size $counts] == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  set raised [dict map {group registers} $group_registers {group_mean $group SS}]
  set steps [lmap {group count} $counts {expr {([dict get $raised $group] - [dict get $means $group]) / $count}}]
  set buffer_step [expr {max(5.0, [tcl::mathop::+ {*}$steps] / [llength $steps])}]
  set means $raised
}
puts [format "register groups: %d delay buffers of %.1f ps, means %.1f to %.1f ps at SS" $levelled $buffer_step \
  [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]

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
