set block [ord::get_db_block]

# top chain ports
# The partition chains pass from scan_in through the partitions to scan_out. The top's own chains are
# the scan_in ports that drive nothing yet, in index order.
proc scan_index {name} {
  regexp {\[(\d+)\]$} $name -> index
  return $index
}

proc drives_nothing {bterm} {
  set net [$bterm getNet]
  return [expr {$net eq "NULL" || [llength [$net getITerms]] == 0}]
}

set top_chains {}
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*} [$bterm getName]] && [drives_nothing $bterm]} {
    lappend top_chains [scan_index [$bterm getName]]
  }
}
set top_chains [lsort -integer $top_chains]
if {[llength $top_chains] != $scan_chains} {
  utl::error FLW 1311 "expected $scan_chains top chains, found [llength $top_chains] free scan_in ports"
}

# flops by clock domain
set domains {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] != 1} {
    utl::error FLW 1312 "[$inst getName] is clocked by [llength $clocks] clocks"
  }
  set box [$inst getBBox]
  dict lappend domains $clocks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

# The fabric_clk flops take the last chains, as many as they fill, and core_clk the rest.
set fabric_count [llength [dict get $domains fabric_clk]]
set fabric_chains [expr {($fabric_count + $scan_chain_limit - 1) / $scan_chain_limit}]
set chain_domains [concat [lrepeat [expr {$scan_chains - $fabric_chains}] core_clk] [lrepeat $fabric_chains fabric_clk]]
if {[llength [dict keys $domains]] != 2} {
  utl::error FLW 1313 "expected flops of core_clk and fabric_clk, found [dict keys $domains]"
}

# bands by location
# The scan ports are on the north edge, while the flops fill every channel of the column. Each chain
# therefore takes a band of equal count from west to east and runs down the west half of its band and
# back up the east half, so that both of its ends lie in the north strip.
proc bands {flops count} {
  set flops [lsort -real -index 0 $flops]
  set bands {}
  set taken 0
  for {set band 0} {$band < $count} {incr band} {
    set length [expr {[llength $flops] / $count + ($band < [llength $flops] % $count)}]
    set members [lrange $flops $taken [expr {$taken + $length - 1}]]
    incr taken $length
    set half [expr {$length / 2}]
    set down [lsort -real -decreasing -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set up [lsort -real -increasing -index 1 [lrange $members $half end]]
    lappend bands [lmap member [concat $down $up] {lindex $member 2}]
  }
  return $bands
}

# A chain must not end on the first stage of a synchronizer, so such a flop trades places with the
# nearest flop before it that is not one.
proc first_stage {inst} {
  return [regexp {sync/stage1[^/]*$} [$inst getName]]
}

set chains {}
foreach domain {core_clk fabric_clk} {
  set flops [dict get $domains $domain]
  set count [llength [lsearch -all -exact $chain_domains $domain]]
  if {[llength $flops] > $count * $scan_chain_limit} {
    utl::error FLW 1314 "[llength $flops] $domain flops do not fit $count chains of $scan_chain_limit"
  }
  foreach members [bands $flops $count] {
    for {set index [expr {[llength $members] - 1}]} {$index >= 0 && [first_stage [lindex $members $index]]} {incr index -1} {}
    if {$index < 0} {
      utl::error FLW 1315 "a $domain chain holds only synchronizer first stages"
    }
    set last [lindex $members $index]
    lappend chains [concat [lreplace $members $index $index] [list $last]]
  }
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
puts $description "# chain INDEX SCAN_IN SCAN_OUT FLOPS INVERTING CLOCK"
puts $description "# INDEX POSITION_FROM_SCAN_IN FLOP INVERTED_FROM_SCAN_IN"
set ties {}
foreach chain $top_chains chain_flops $chains domain $chain_domains {
  set scan_input [$block findBTerm "scan_in\[$chain\]"]
  set scan_output [$block findBTerm "scan_out\[$chain\]"]

  set buffer [port_buffer scan_input_$chain $scan_port_buffer $scan_input]
  set net [$scan_input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_input connect $net
  }
  [$buffer findITerm A] connect $net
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
  puts $description [format "chain %d %s %s %d %d %s" $chain [$scan_input getName] [$scan_output getName] \
    $length [expr {$length % 2}] $domain]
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
puts [format "scan: %d chains, %d to %d flops, %d core_clk and %d fabric_clk flops" \
  $scan_chains [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] \
  [llength [dict get $domains core_clk]] $fabric_count]
