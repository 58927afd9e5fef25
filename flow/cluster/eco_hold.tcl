source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/power_shorts.tcl

# timing on the routed cluster's extraction
load_cluster 1 [file rootname $::env(STAGE_INPUT)].spef
source [file dirname [info script]]/partition_hold.tcl
partition_hold_uncertainty
set block [ord::get_db_block]
set reports [file rootname $::env(STAGE_OUTPUT)]
unset_dont_use [get_lib_cells */SDFH*]
puts "before eco"
report_slack
report_clock_balance

# hold repair on the routes
# Global routes gave the top's scan and ingress inputs up to 12 ps more hold than the extracted layout
# does, so hold is repaired once more here, with the same guard band on those inputs. Cells that were
# already placed stay locked, so that only new cells move.
set before [eco_snapshot]
eco_lock
repair_hold 6

# endpoints that repair leaves
# repair_timing stops on some inputs with RSZ-0064. Those get one delay cell at the load pin a round,
# where setup at SS leaves room for it: 50 ps, against the 38.6 ps of an HB1 delay cell at SS.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7*]
for {set round 1} {$round <= 4} {incr round} {
  set pins {}
  report_checks -path_delay min -group_path_count 50 -slack_max 6 -format end > $reports.endpoints.rpt
  set file [open $reports.endpoints.rpt]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)\s.*\((VIOLATED|MET)\)\s*$} $line -> name]} {
      set pin [report_pin $name]
      if {$pin ne "" && [get_property $pin slack_max] > 50} {
        dict set pins $name $pin
      }
    }
  }
  close $file
  if {[dict size $pins] == 0} {
    break
  }
  set index 0
  foreach {name pin} $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [list $pin] -location [list [microns $x] [microns $y]] \
      -buffer_name hold_eco_${round}_$index -net_name hold_eco_net_${round}_$index
    incr index
  }
  puts "eco: round $round, a delay cell before [dict size $pins] pins"
}
set_dont_use [get_lib_cells */HB*xp67_ASAP7*]

# slew and capacitance on the extraction
# Repair on the global routes left long nets of u_cfg_chain up to 322.5 ps at SS, against the limit of
# 320 ps, and a scan port buffer 2.2 fF over its Liberty limit. The driver of each signal net over 97% of
# the slew limit, or over its capacitance limit, is sized up one step of its own cell family and
# threshold voltage, and its nets are routed again with the rest.
# a pin named as in a report, whose instance name may hold brackets escaped in the database
proc find_iterm {name} {
  set pin [report_pin $name]
  if {$pin ne ""} {
    return [sta::sta_to_db_pin $pin]
  }
  set inst_name [file dirname $name]
  foreach candidate [list $inst_name [string map {[ \\[ ] \\]} $inst_name]] {
    set inst [[ord::get_db_block] findInst $candidate]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm [file tail $name]]
      if {$iterm ne "NULL"} {
        return $iterm
      }
    }
  }
  return ""
}

# the flow's barred cells, but for the scan flops, which repair may size here
proc dont_use_cell {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name] && ![string match SDFH* $name]} {
      return 1
    }
  }
  return 0
}

proc next_drive {master} {
  if {![regexp {^([A-Z0-9]+?)x(\d+)(f?)(_ASAP7_75t_[A-Z]+)$} $master -> base drive fast suffix]} {
    return ""
  }
  set area [get_property [lindex [get_lib_cells */$master] 0] area]
  set best ""
  foreach cell [get_lib_cells */${base}x*$suffix] {
    set name [get_name $cell]
    if {![regexp "^${base}x\\d+f?$suffix\$" $name] || [dont_use_cell $name]} {
      continue
    }
    set cell_area [get_property $cell area]
    if {$cell_area > $area && ($best eq "" || $cell_area < [lindex $best 1])} {
      set best [list $name $cell_area]
    }
  }
  return [lindex $best 0]
}
set_max_transition [expr {0.97 * 320}] [current_design]
report_check_types -max_slew -max_capacitance -violators > $reports.slew.rpt
set sized {}
set file [open $reports.slew.rpt]
foreach line [split [read $file] "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
    continue
  }
  set iterm [find_iterm $name]
  if {$iterm eq ""} {
    utl::error FLW 1803 "slew and capacitance report names $name, which is not in the database"
  }
  set net [$iterm getNet]
  # the clock tree is levelled, and its slew is judged apart
  if {[$net getSigType] eq "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![dict exists $sized [[$iterm getInst] getName]]} {
      set inst [$iterm getInst]
      set stronger [next_drive [[$inst getMaster] getName]]
      if {$stronger ne ""} {
        $inst swapMaster [[ord::get_db] findMaster $stronger]
        dict set sized [$inst getName] $stronger
      }
    }
  }
}
close $file
puts "eco: [dict size $sized] drivers sized up for slew"

eco_legalize $before
eco_route_clear_of_power $before $reports
eco_extract $reports
puts "after eco"
report_slack
report_check_types -max_slew -max_capacitance -violators
