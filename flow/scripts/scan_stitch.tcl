set block [ord::get_db_block]

# ports and flops
set chain_ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_input [$block findBTerm "scan_in\[$chain\]"]
  set scan_output [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_input eq "NULL" || $scan_output eq "NULL"} {
    utl::error FLW 211 "chain $chain has no scan_in or scan_out port"
  }
  lappend chain_ports [list $scan_input $scan_output]
}
if {[$block findBTerm "scan_in\[$scan_chains\]"] ne "NULL"} {
  utl::error FLW 212 "the partition has more than $scan_chains scan_in ports"
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
}
set flop_count [llength $flops]
if {$flop_count > $scan_chains * $scan_chain_limit} {
  utl::error FLW 213 "$flop_count scan flops do not fit $scan_chains chains of $scan_chain_limit"
}

# one clock domain
set foreign 0
foreach pin [all_registers -clock_pins] {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {$clocks ne "core_clk"} {
    incr foreign
  }
}
if {$foreign > 0} {
  utl::error FLW 214 "$foreign register clock pins are not clocked by core_clk alone"
}

# order by clock gate, then by location
# Neighbours in a chain share their clock gate and mostly their leaf, so the shift paths need little
# hold repair. Each gate's flops are walked in strips, north and south in turn, the gates follow one
# another from west to east, and the walk is cut into chains of equal count.
set groups {}
foreach flop $flops {
  set clock_net [[[lindex $flop 2] findITerm CLK] getNet]
  dict lappend groups [$clock_net getName] $flop
}
set gates {}
dict for {clock members} $groups {
  set mean [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / double([llength $members])}]
  lappend gates [list $mean $clock]
}

set walk {}
foreach gate [lsort -real -index 0 $gates] {
  set members [dict get $groups [lindex $gate 1]]
  set xs [lmap member $members {lindex $member 0}]
  set ys [lmap member $members {lindex $member 1}]
  set left [tcl::mathfunc::min {*}$xs]
  set width [expr {[tcl::mathfunc::max {*}$xs] - $left + 1}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1}]
  set strips [expr {max(1, round($width / sqrt(2.0 * $width * $height / [llength $members])))}]
  set ranked {}
  foreach member $members {
    lassign $member x y inst
    set strip [expr {int(($x - $left) * $strips / $width)}]
    lappend ranked [list $strip [expr {$strip % 2 ? -$y : $y}] $inst]
  }
  foreach member [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] {
    lappend walk [lindex $member 2]
  }
}

set chains {}
set taken 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$flop_count / $scan_chains + ($chain < $flop_count % $scan_chains)}]
  lappend chains [lrange $walk $taken [expr {$taken + $length - 1}]]
  incr taken $length
}

proc port_buffer {name master port} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set core [$block getCoreArea]
  set pin [[lindex [$port getBPins] 0] getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
  }
  return [$iterm getNet]
}

# stitching
# Every SDFH gives only QN, so each flop holds its chain's data inverted once more than the one before.
# scan_out replaces the tie that the RTL left on it, and each port gets a buffer of its own.
set description [open [file dirname $::env(STAGE_OUTPUT)]/scan_chains.txt w]
puts $description "# chain INDEX SCAN_IN SCAN_OUT FLOPS INVERTING"
puts $description "# INDEX POSITION_FROM_SCAN_IN FLOP INVERTED_FROM_SCAN_IN"
set ties {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [lindex $chain_ports $chain] scan_input scan_output
  set chain_flops [lindex $chains $chain]

  set buffer [port_buffer scan_input_$chain $scan_port_buffer $scan_input]
  [$buffer findITerm A] connect [$scan_input getNet]
  set net [output_net $buffer Y]
  foreach flop $chain_flops {
    [$flop findITerm SI] connect $net
    set net [output_net $flop QN]
  }

  set tie_net [$scan_output getNet]
  if {$tie_net ne "NULL"} {
    $scan_output disconnect
    lappend ties $tie_net
  }
  set buffer [port_buffer scan_output_$chain $scan_port_buffer $scan_output]
  [$buffer findITerm A] connect $net
  $scan_output connect [output_net $buffer Y]

  set length [llength $chain_flops]
  puts $description [format "chain %d %s %s %d %d" $chain [$scan_input getName] [$scan_output getName] \
    $length [expr {$length % 2}]]
  set position 0
  foreach flop $chain_flops {
    puts $description [format "%d %d %s %d" $chain $position [$flop getName] [expr {$position % 2}]]
    incr position
  }
}
close $description

# ties that drove scan_out and now drive nothing
foreach net $ties {
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set drivers [$net getITerms]
  if {[llength $drivers] == 1 && [[lindex $drivers 0] isOutputSignal]} {
    odb::dbInst_destroy [[lindex $drivers 0] getInst]
    odb::dbNet_destroy $net
  }
}

set lengths [lmap chain_flops $chains {llength $chain_flops}]
puts [format "scan: %d chains, %d to %d flops, %d flops in all" \
  $scan_chains [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $flop_count]
