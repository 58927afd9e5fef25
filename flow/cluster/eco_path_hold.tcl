source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/power_shorts.tcl

# hold at FF on the paths that the hold rounds leave
# In run cluster-route-5 the endpoints that stayed short at FF after both hold rounds were the top's first
# scan flops, fed from scan_in through a port buffer and hold buffers on nets of one load each. Their
# clocks lie up to 24 ps after the registers' mean at FF and 8 ps before it at SS, so that the slow-corner
# setup bounds the delay that hold may add: the rounds' RVT hold buffers cost about 3.3 ps of SS setup for
# each ps of FF hold, and the delay-cell step, which needs 50 ps of setup, passed them by. The SLVT hold
# buffers cost about 2.6 ps for each ps. On such a path, every hold buffer that feeds only this endpoint
# becomes its SLVT twin, and delay then comes back in steps, each the one with the most hold for its setup:
# a hold buffer sized up one step, or a new SLVT hold buffer at the endpoint once none can grow. A step
# must leave setup at SS at or above the floor. Every step is timed on the endpoint's own paths.
load_cluster 1 [file rootname $::env(STAGE_INPUT)].spef
source [file dirname [info script]]/partition_hold.tcl
partition_hold_uncertainty
set block [ord::get_db_block]
set reports [file rootname $::env(STAGE_OUTPUT)]
set hold_target 6.0
set setup_floor 15.0
set hold_sizes {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7*]
puts "before eco"
report_slack

# hold at FF and setup at SS of the endpoint's worst paths, in ps
# A partition's scan input has no setup check here, and takes the shift period of 10 ns instead.
proc endpoint_slacks {pin} {
  set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min -corner FF] 0] slack]
  set paths [find_timing_paths -to $pin -path_delay max -corner SS]
  set setup [expr {[llength $paths] > 0 ? [get_property [lindex $paths 0] slack] : 1000.0}]
  return [list $hold $setup]
}

# the buffers that feed the endpoint alone, nearest first: back through nets of a single load
proc own_buffers {iterm} {
  set found {}
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      break
    }
    set drivers {}
    set loads 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        lappend drivers $term
      } else {
        incr loads
      }
    }
    if {[llength $drivers] != 1 || $loads != 1} {
      break
    }
    set inst [[lindex $drivers 0] getInst]
    if {![regexp {^(HB|BUF)} [[$inst getMaster] getName]]} {
      break
    }
    lappend found $inst
    set iterm [$inst findITerm A]
  }
  return $found
}

# Revision B keeps every cell of revision A where it stands ([frozen] placement), and a wider cell can
# move when it is legalised: in run signoff-all-1 revision B's path hold round grew revision A's
# hold_eco_1_419208 from HB2xp67 to HB3xp67, legalisation moved it 0.108 um, and sign-off failed [frozen].
# In revision B, whose rounds name revision A's cells in START_CELLS, those cells change only their
# threshold here, and hold comes from new buffers instead. Revision A's round is unchanged.
set keep_size {}
if {[info exists ::env(START_CELLS)]} {
  set file [open $::env(START_CELLS)]
  while {[gets $file line] >= 0} {
    dict set keep_size [lindex $line 0] 1
  }
  close $file
}
proc resizable {inst} {
  return [expr {![dict exists $::keep_size [$inst getName]]}]
}

proc hold_size {master} {
  if {![regexp {^(HB\dxp67)_ASAP7_75t_([A-Z]+)$} $master -> size vt]} {
    return ""
  }
  return [list $size $vt]
}

proc swap {inst master} {
  $inst swapMaster [[ord::get_db] findMaster $master]
}

# a hold buffer at the endpoint, and its removal
proc add_hold_buffer {pin name} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  insert_buffer -buffer_cell HB1xp67_ASAP7_75t_SL -load_pins [list $pin] -location [list [microns $x] [microns $y]] \
    -buffer_name $name -net_name ${name}_net
  # The tool makes the name unique with a suffix, so the new buffer is found as the endpoint's driver.
  foreach term [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  utl::error FLW 1952 "no driver at [get_full_name $pin] after a hold buffer was added"
}

# The incremental global router takes the endpoint's net for a changed one once a trial buffer has
# come and gone, and the net loses its wires; but the round routes again only the nets of cells that
# changed. In run cluster-b-eco-2 two such nets stayed unrouted (FLW-1802). The cell whose nets are
# routed again for it is the net's driver if that is a buffer, else the endpoint's own cell.
proc rerouted_cell {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  foreach term [[$iterm getNet] getITerms] {
    if {[$term isOutputSignal] && [regexp {^(HB|BUF)} [[[$term getInst] getMaster] getName]]} {
      return [[$term getInst] getName]
    }
  }
  return [[$iterm getInst] getName]
}

proc drop_hold_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads [lmap term [$output getITerms] {if {[$term getInst] ne $inst} {set term} else continue}]
  foreach term $loads {
    $term disconnect
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  foreach term $loads {
    $term connect $input
  }
}

# endpoints under the setup floor at SS
# A hold round can leave a hold buffer that costs far more setup than its hold needs: on in_valid[3] an
# RVT HB4 took 110 ps at SS for 37 ps at FF and left setup at -9.6 ps, after hold rounds that had timed
# setup into the partitions without its uncertainty (run cluster-route-7). The hold buffers that feed
# such an endpoint alone step down, each step an SLVT twin or the next size down and the one with the
# most setup for the hold it costs, while hold at FF stays at the target or above.
report_checks -path_delay max -corner SS -group_path_count 200 -slack_max $setup_floor -format end > $reports.setup_endpoints.rpt
set setup_endpoints {}
set file [open $reports.setup_endpoints.rpt]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(\S+)\s.*\((VIOLATED|MET)\)\s*$} $line -> name]} {
    set pin [report_pin $name]
    if {$pin eq ""} {
      utl::error FLW 1953 "setup report names $name, which is not a pin"
    }
    dict set setup_endpoints $name $pin
  }
}
close $file
puts "eco: [dict size $setup_endpoints] endpoints under $setup_floor ps of setup at SS"

set before [eco_snapshot]
eco_lock
foreach {name pin} $setup_endpoints {
  lassign [endpoint_slacks $pin] hold setup
  set start [list $hold $setup]
  set buffers [lmap inst [own_buffers [sta::sta_to_db_pin $pin]] {
    if {[hold_size [[$inst getMaster] getName]] ne ""} {set inst} else continue
  }]
  set steps {}
  while {$setup < $setup_floor} {
    set best ""
    foreach inst $buffers {
      set master [[$inst getMaster] getName]
      lassign [hold_size $master] size vt
      set position [lsearch $hold_sizes $size]
      set trials {}
      if {$vt ne "SL"} {
        lappend trials ${size}_ASAP7_75t_SL
      }
      if {$position > 0 && [resizable $inst]} {
        lappend trials [lindex $hold_sizes [expr {$position - 1}]]_ASAP7_75t_$vt
      }
      foreach smaller $trials {
        swap $inst $smaller
        lassign [endpoint_slacks $pin] trial_hold trial_setup
        swap $inst $master
        if {$trial_hold < $hold_target || $trial_setup <= $setup} {
          continue
        }
        set ratio [expr {($trial_setup - $setup) / max(0.1, $hold - $trial_hold)}]
        if {$best eq "" || $ratio > [lindex $best 2]} {
          set best [list $inst $smaller $ratio]
        }
      }
    }
    if {$best eq ""} {
      lappend steps "no step keeps hold at the target"
      break
    }
    lassign $best inst smaller
    swap $inst $smaller
    lappend steps "[$inst getName] to $smaller"
    lassign [endpoint_slacks $pin] hold setup
  }
  puts [format "eco: %s: setup at SS %.1f to %.1f ps, hold at FF %.1f to %.1f ps; %s" $name \
    [lindex $start 1] $setup [lindex $start 0] $hold [join $steps {; }]]
}

# endpoints under the target at FF
report_checks -path_delay min -corner FF -group_path_count 200 -slack_max $hold_target -format end > $reports.endpoints.rpt
set endpoints {}
set file [open $reports.endpoints.rpt]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(\S+)\s.*\((VIOLATED|MET)\)\s*$} $line -> name]} {
    set pin [report_pin $name]
    if {$pin eq ""} {
      utl::error FLW 1951 "hold report names $name, which is not a pin"
    }
    dict set endpoints $name $pin
  }
}
close $file
puts "eco: [dict size $endpoints] endpoints under $hold_target ps at FF"
set targets {}
foreach name [dict keys $endpoints] {
  dict set targets $name $hold_target
}

# the top's first scan flip-flops, to a higher target in revision A
# Flat timing of the cluster launches the core scan inputs earlier than this session does: in run
# signoff-all-4 the flat run in shift mode at FF put scan_in[168] at 539.2 ps and this session at 556.1 ps,
# and u_counters/g_part[4].g_counter[2].count_q[6]/SI, left at +6.4 ps here, missed hold there by 2.6 ps
# (2.5 ps in revision B, which keeps revision A's cells). The first scan flip-flop behind each scan input
# that feeds the top's own chains is taken to 15 ps here. Revision B's round keeps the 6 ps target: it
# starts from revision A's cells, which already have the margin, and a hold buffer that it added beside
# revision A's fixed cells could not be legalised (DPL-0036) in a trial of this target on both revisions.
set scan_hold_target 15.0
if {![info exists ::env(START_CELLS)]} {
  set first 0
  foreach port [get_ports {scan_in[*]}] {
    set path [lindex [find_timing_paths -from $port -path_delay min -corner FF -group_path_count 1] 0]
    if {$path eq "" || [get_property $path slack] >= $scan_hold_target} {
      continue
    }
    set pin [get_property $path endpoint]
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    set name [get_full_name $pin]
    dict set endpoints $name $pin
    dict set targets $name $scan_hold_target
    incr first
  }
  puts "eco: $first first scan flip-flops of the top under $scan_hold_target ps at FF"
}

set added 0
set index 0
set rerouted {}
foreach {name pin} $endpoints {
  lassign [endpoint_slacks $pin] hold setup
  set start [list $hold $setup]
  set buffers [lmap inst [own_buffers [sta::sta_to_db_pin $pin]] {
    if {[hold_size [[$inst getMaster] getName]] ne ""} {set inst} else continue
  }]
  set steps {}
  # every own hold buffer to SLVT
  foreach inst $buffers {
    lassign [hold_size [[$inst getMaster] getName]] size vt
    if {$vt ne "SL"} {
      swap $inst ${size}_ASAP7_75t_SL
      lappend steps "[$inst getName] $size $vt to SL"
    }
  }
  lassign [endpoint_slacks $pin] hold setup
  set target [dict get $targets $name]
  for {set step 0} {$hold < $target && $step < 16} {incr step} {
    set best ""
    foreach inst $buffers {
      set master [[$inst getMaster] getName]
      set position [lsearch $hold_sizes [lindex [hold_size $master] 0]]
      if {$position < 0 || $position == [llength $hold_sizes] - 1 || ![resizable $inst]} {
        continue
      }
      set larger [lindex $hold_sizes [expr {$position + 1}]]_ASAP7_75t_SL
      swap $inst $larger
      lassign [endpoint_slacks $pin] trial_hold trial_setup
      swap $inst $master
      if {$trial_setup < $setup_floor || $trial_hold <= $hold} {
        continue
      }
      set ratio [expr {($trial_hold - $hold) / max(0.1, $setup - $trial_setup)}]
      if {$best eq "" || $ratio > [lindex $best 2]} {
        set best [list $inst $larger $ratio]
      }
    }
    if {$best ne ""} {
      lassign $best inst larger
      swap $inst $larger
      lappend steps "[$inst getName] to $larger"
    } else {
      set inst [add_hold_buffer $pin hold_path_$index]
      incr index
      lassign [endpoint_slacks $pin] trial_hold trial_setup
      if {$trial_setup < $setup_floor} {
        drop_hold_buffer $inst
        lappend rerouted [rerouted_cell $pin]
        lappend steps "no room for a new hold buffer"
        break
      }
      incr added
      set buffers [linsert $buffers 0 $inst]
      lappend steps "[$inst getName] HB1xp67_ASAP7_75t_SL added"
    }
    lassign [endpoint_slacks $pin] hold setup
  }
  puts [format "eco: %s: hold at FF %.1f to %.1f ps, setup at SS %.1f to %.1f ps; %s" $name \
    [lindex $start 0] $hold [lindex $start 1] $setup [join $steps {; }]]
}
puts "eco: $added hold buffers added"
set_dont_use [get_lib_cells */HB*xp67_ASAP7*]

eco_legalize $before
set route_before $before
foreach name $rerouted {
  puts "eco: nets of $name routed again after a trial hold buffer"
  dict set route_before $name {}
}
eco_route_clear_of_power $route_before $reports
eco_extract $reports
puts "after eco"
report_slack
foreach {name pin} $endpoints {
  puts [format "eco: %s extracted: hold at FF %.1f ps, setup at SS %.1f ps" $name {*}[endpoint_slacks $pin]]
}
report_check_types -max_slew -max_capacitance -violators
