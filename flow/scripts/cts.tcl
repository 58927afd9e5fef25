source [file dirname [info script]]/common.tcl

read_corner_views
read_db $::env(STAGE_INPUT)
read_constraints
set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]

# The scan flops are barred from synthesis only, and repair may size them.
unset_dont_use [get_lib_cells */SDFH*]

# The platform's clock wire is 51 ohm/um, and the tree runs on M5 with 19.
set_wire_rc -clock -layer $clock_wire_layer

# memories off the tree
# The builder would give the SRAMs a tree of their own, clocked well ahead of the registers, so their
# clock pins leave the net here and join a register leaf after the tree is built.
set memory_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend memory_clock_pins $iterm
  }
}
foreach iterm $memory_clock_pins {
  $iterm disconnect
}

# tree
clock_tree_synthesis \
  -buf_list $clock_buffer \
  -root_buf $clock_buffer \
  -sink_clustering_enable \
  -repair_clock_nets

# memories on the register tree
# Each SRAM gets a buffer of its own beside its clock pins, fed from the net that feeds the nearest
# register leaf outside the clock gates, so that the SRAM's 25 fF pins and their wire load no leaf.
proc clock_source {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return port
    }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      return [[$inst getMaster] getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

set leaf_buffers {}
foreach net [$block getNets] {
  set registers 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers > 0 && $driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]
      && [clock_source $net] eq "port"} {
    lappend leaf_buffers $driver
  }
}
if {[llength $leaf_buffers] == 0} {
  utl::error FLW 401 "the tree has no register leaf outside the clock gates"
}
set memory_pins {}
foreach iterm $memory_clock_pins {
  dict lappend memory_pins [[$iterm getInst] getName] $iterm
}
set memory_buffers {}
set index 0
dict for {memory pins} $memory_pins {
  set xs {}
  set ys {}
  foreach iterm $pins {
    set pin [$iterm getBBox]
    lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
    lappend ys [expr {([$pin yMin] + [$pin yMax]) / 2}]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set nearest {}
  foreach buffer $leaf_buffers {
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $buffer]
    }
  }
  lassign $nearest distance leaf
  set feed [[$leaf findITerm A] getNet]

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] clkbuf_memory_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block clknet_memory_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  lappend memory_buffers $buffer
  incr index
}

# constraints again, with the tree
# Port delays now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
estimate_parasitics -placement

# late memories up the tree
# A memory clocked after the registers that feed it needs hold buffers on top of its 50 ps hold time,
# so a late memory buffer feeds from the net that feeds its own driver instead, one level at a time.
proc sink_arrival {buffer} {
  set net [[$buffer findITerm Y] getNet]
  set pins [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
  return [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
}

proc raise_buffer {buffer limit} {
  while {[sink_arrival $buffer] > $limit} {
    set driver NULL
    foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    estimate_parasitics -placement
  }
}

set register_pins {}
foreach pin [all_registers -clock_pins] {
  if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    lappend register_pins $pin
  }
}
set register_mean [expr {[tcl::mathop::+ {*}[lmap pin $register_pins {get_property $pin arrival_max_rise}]] \
  / [llength $register_pins]}]
foreach buffer $memory_buffers {
  raise_buffer $buffer [expr {$register_mean + $memory_clock_tolerance}]
  puts [format "memory clock: %s from %s, late %.1f ps against the registers' mean of %.1f" [$buffer getName] \
    [[[$buffer findITerm A] getNet] getName] [sink_arrival $buffer] $register_mean]
}

# late port registers up the tree
# The registers at the ports must stay within a few per cent of the period of the mean arrival, which
# the port budgets count from. A leaf that clocks one of them late feeds from one level higher.
set port_buffers {}
foreach inst [port_registers] {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      dict set port_buffers [$iterm getInst] 1
    }
  }
}
set raised 0
foreach buffer [dict keys $port_buffers] {
  if {[sink_arrival $buffer] > $register_mean + $port_clock_tolerance} {
    raise_buffer $buffer [expr {$register_mean + $port_clock_tolerance}]
    incr raised
  }
}
puts "port clock: $raised of [dict size $port_buffers] port register leaves raised"

puts "before repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# repair
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose
global_connect

# results
estimate_parasitics -placement
set reports [file rootname $::env(STAGE_OUTPUT)]
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports.setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports.hold.rpt
puts "after repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
source scripts/clock_report.tcl

set cells 0
set added {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[regexp {(?:^|/)(clkbuf|delaybuf|hold)[^/]*$} [$inst getName] -> kind]} {
    dict incr added [expr {$kind eq "hold" ? "hold" : "clock"}]
  }
}
puts [format "placed: %d cells, %d clock buffers, %d hold buffers" $cells \
  [expr {[dict exists $added clock] ? [dict get $added clock] : 0}] \
  [expr {[dict exists $added hold] ? [dict get $added hold] : 0}]]

write_db $::env(STAGE_OUTPUT)
