source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_common.tcl

load_clocked_input
read_sdc [file join [file dirname [info script]] .. .. constraints partition_eco.sdc]
set block [ord::get_db_block]
set reports [file rootname $::env(STAGE_OUTPUT)]
unset_dont_use [get_lib_cells */SDFH*]

# timing on the route stage's extracted parasitics
# Extraction drops the router's patches from the database in memory, so it is done before the edits
# only in the stage before, and here only after the result is written.
foreach corner {SS FF} {
  read_spef -corner $corner [file rootname $::env(STAGE_INPUT)].spef
}
puts "before eco"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

set before [eco_snapshot]

# repair on the routed parasitics
# Cells that were already placed stay locked, so that only new and resized cells move.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental

# clock sinks on the routed tree
# The tree stage estimates its wires as if no macro stood in the way. The router took the clock of the
# ingress gate round the table memory, 47 ps later than estimated, and a register that placement left
# across the memory from its leaf saw 180 ps of clock slew. Such sinks move here, on the extracted tree.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc clock_input {inst} {
  set iterm [$inst findITerm A]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm CLK]
  }
  return $iterm
}

# the clock gate above a leaf, or the port
proc clock_root {net} {
  set driver [clock_driver $net]
  while {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    set driver [clock_driver [[$driver findITerm A] getNet]]
  }
  return $driver
}

proc move_clock_pin {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  dict set ::rewired [$old getName] $old
  dict set ::rewired [$net getName] $net
}

# registers on port paths, through any logic
# Sign-off holds scan_en in every mode, so its fanout is no port path.
proc port_path_registers {} {
  set block [ord::get_db_block]
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "scan_en"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward $net
    } else {
      lappend backward $net
    }
  }
  set found {}
  foreach direction {forward backward} {
    set queue [set $direction]
    set seen {}
    while {[llength $queue] > 0} {
      set net [lindex $queue end]
      set queue [lrange $queue 0 end-1]
      if {[dict exists $seen [$net getId]]} {
        continue
      }
      dict set seen [$net getId] 1
      foreach iterm [$net getITerms] {
        if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[regexp {^(SDF|DFF)} [$master getName]]} {
          dict set found $inst 1
          continue
        }
        if {[$master isBlock] || [regexp {^ICG} [$master getName]]} {
          continue
        }
        foreach other [$inst getITerms] {
          set next [$other getNet]
          if {$next eq "NULL" || [$next getSigType] ne "SIGNAL"} {
            continue
          }
          if {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend queue $next
          }
        }
      }
    }
  }
  return [dict keys $found]
}

set rewired {}
set register_pins {}
foreach pin [all_registers -clock_pins] {
  if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    lappend register_pins $pin
  }
}
set register_mean [expr {[tcl::mathop::+ {*}[lmap pin $register_pins {get_property $pin arrival_max_rise}]] \
  / [llength $register_pins]}]

# late port registers
# A clock gate most of whose port registers are late moves to the net one buffer higher. Elsewhere the
# leaves of the late registers move up instead.
set gate_ports {}
set gate_late {}
set gate_cell {}
foreach inst [port_path_registers] {
  set clock [[$inst findITerm CLK] getNet]
  set root [clock_root $clock]
  set gate [expr {$root ne "NULL" && [string match ICG* [[$root getMaster] getName]] ? [$root getName] : ""}]
  dict incr gate_ports $gate
  if {[get_property [get_pins [string map {\\ {}} [$inst getName]]/CLK] arrival_max_rise] \
      <= $register_mean + $eco_port_clock_limit} {
    continue
  }
  dict lappend gate_late $gate [clock_driver $clock]
  if {$gate ne ""} {
    dict set gate_cell $gate $root
  }
}
set late {}
dict for {gate leaves} $gate_late {
  if {$gate ne "" && 2 * [llength $leaves] > [dict get $gate_ports $gate]} {
    dict set late $gate [dict get $gate_cell $gate]
  } else {
    foreach leaf $leaves {
      dict set late [$leaf getName] $leaf
    }
  }
}
dict for {name cell} $late {
  set input [clock_input $cell]
  set driver [clock_driver [$input getNet]]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    puts "eco: $name is late but has no buffer above it"
    continue
  }
  move_clock_pin $input [[$driver findITerm A] getNet]
  puts "eco: $name raised to [[$input getNet] getName]"
}

# slow clock pins
# A register pin over the slew limit moves to the nearest leaf of its own gate.
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [clock_driver $net]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      set root [clock_root $net]
      dict lappend leaves [expr {$root eq "NULL" ? "port" : [$root getName]}] $net
      break
    }
  }
}
foreach pin $register_pins {
  if {[get_property $pin slew_max] <= $eco_clock_slew_limit} {
    continue
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set iterm [$inst findITerm CLK]
  set root [clock_root [$iterm getNet]]
  lassign [$inst getLocation] x y
  set nearest {}
  foreach net [dict get $leaves [expr {$root eq "NULL" ? "port" : [$root getName]}]] {
    lassign [[clock_driver $net] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $net]
    }
  }
  set net [lindex $nearest 1]
  if {$net eq [$iterm getNet]} {
    puts "eco: [$inst getName] has no nearer leaf"
    continue
  }
  move_clock_pin $iterm $net
  puts [format "eco: %s moved to %s, %.1f um away" [$inst getName] [$net getName] [microns [lindex $nearest 0]]]
}

repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
repair_hold $eco_hold_margin
# New and resized cells keep a site free on either side, because one that abuts an old cell can
# leave a pin of that cell without an access point for the router (DRT-1231).
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $name
  } elseif {[lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    lappend changed $name
  }
}
puts "eco: [llength $changed] new or resized cells"
if {[llength $changed] > 0} {
  set_placement_padding -instances [get_cells [lmap name $changed {string map {\\ {}} $name}]] -left 1 -right 1
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# nets of new, moved and resized cells lose their wires
set touched $rewired
set edited {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  lappend edited $name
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
global_route -end_incremental -congestion_report_file $reports.congestion.rpt
global_connect

# The touched nets are routed in sessions of their own, with every other net held fixed. Routed over the
# whole partition, each of the two ECO stages took about 47 minutes at 8 threads.
route_eco_nets $touched $edited $reports
write_db $::env(STAGE_OUTPUT)

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $reports.spef
foreach corner {SS FF} {
  read_spef -corner $corner $reports.spef
}
puts "after eco"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators
