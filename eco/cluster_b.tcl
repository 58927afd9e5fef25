source [file dirname [info script]]/../flow/cluster/common.tcl

# timing on the previous round's extraction, read ahead of the constraints
load_cluster 1 [file rootname $::env(STAGE_INPUT)].spef
source [file dirname [info script]]/../flow/cluster/partition_hold.tcl
partition_hold_uncertainty
set block [ord::get_db_block]
set reports [file rootname $::env(STAGE_OUTPUT)]

proc report_round {label} {
  puts $label
  report_slack
  puts "setup endpoints below 0: [sta::endpoint_violation_count max]"
  puts "hold endpoints below 0: [sta::endpoint_violation_count min]"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

report_round "before eco"

# cells of revision A
source [file dirname [info script]]/revision_a.tcl
load_revision_a

# threshold swaps
# R, L and SL cells of one size share a footprint and pins, so a swap keeps placement and wires. Clock
# cells, registers and clock gates keep their flavour. Hold delay cells may change, because on the ports
# into the partitions they are most of the path.
proc vt_master {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> base vt]} {
    return NULL
  }
  set faster [dict get {R L L SL SL {}} $vt]
  if {$faster eq ""} {
    return NULL
  }
  return [[ord::get_db] findMaster $base$faster]
}

proc flavourless {name} {
  regsub {_ASAP7_75t_(R|L|SL)$} $name {} name
  return $name
}

proc swappable {inst} {
  set master [$inst getMaster]
  if {![counted $master] || [regexp {^(SDF|DFF|ICG)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc output_slack {inst side} {
  set worst 1e6
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins -quiet [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
    if {$pin ne ""} {
      set worst [expr {min($worst, [get_property $pin slack_$side])}]
    }
  }
  return $worst
}

# the stages of a path, slowest first: {delay instance}
proc path_stages {path_end} {
  set stages {}
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst ne "NULL" && [swappable $inst]} {
        lappend stages [list [expr {$arrival - $previous}] $inst]
      }
    }
    set previous $arrival
  }
  return [lsort -real -decreasing -index 0 $stages]
}

# Each pass takes the paths under the margin and moves the slowest stage of each one flavour faster,
# unless that stage is short of hold slack.
proc swap_vt {margin} {
  set swapped 0
  for {set pass 1} {$pass <= $::eco_vt_passes} {incr pass} {
    set path_ends [find_timing_paths -path_delay max -group_path_count $::eco_vt_paths \
      -endpoint_path_count 1 -slack_max $margin]
    if {[llength $path_ends] == 0} {
      break
    }
    # Every path is read before any slack is asked for, because a hold query leaves the paths stale.
    set stage_lists [lmap path_end $path_ends {path_stages $path_end}]
    set picks {}
    foreach stages $stage_lists {
      foreach stage $stages {
        set inst [lindex $stage 1]
        set master [vt_master [$inst getMaster]]
        if {$master eq "NULL" || [dict exists $picks [$inst getName]]} {
          continue
        }
        if {[output_slack $inst min] < $::eco_hold_margin + $::eco_vt_hold_reserve} {
          continue
        }
        dict set picks [$inst getName] [list $inst $master]
        break
      }
    }
    if {[dict size $picks] == 0} {
      break
    }
    dict for {name pick} $picks {
      lassign $pick inst master
      $inst swapMaster $master
    }
    incr swapped [dict size $picks]
    puts [format "eco: setup pass %d, %d paths, %d swaps, worst setup slack %.1f" $pass \
      [llength $stage_lists] [dict size $picks] [worst_slack -max]]
  }
  return $swapped
}

# hold misses that repair left
# Repair adds no delay where its delay cells would break setup, as on scan inputs that reach a register
# directly (RSZ-0064). A small buffer at the endpoint costs less setup for its delay, so up to three go
# there while the setup slack covers the cost of one more.
proc mend_hold {margin} {
  set added 0
  # The paths are stale once a buffer is in, so their endpoints are taken first.
  set pins [lmap path_end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $margin] {get_property $path_end endpoint}]
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    for {set step 0} {$step < 3} {incr step} {
      if {[get_property $pin slack_min] >= $margin ||
          [get_property $pin slack_max] < $::eco_setup_margin + $::eco_mend_setup_cost} {
        break
      }
      set box [$iterm getBBox]
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      insert_buffer -buffer_cell $::eco_mend_cell -load_pins [list $pin] -location [list $x $y] \
        -buffer_name mend_hold_$::eco_mend_count -net_name mend_hold_net_$::eco_mend_count
      incr ::eco_mend_count
      incr added
    }
  }
  return $added
}
set eco_mend_count 0

if {$eco_vt_setup && [worst_slack -max] < $eco_setup_margin} {
  puts "eco: [swap_vt $eco_setup_margin] setup swaps"
}

# sizing, buffering and hold on what the swaps left
set placed_before {}
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set size_setup [expr {$eco_size_setup && [worst_slack -max] < $eco_setup_margin}]
set buffer_hold [expr {$eco_buffer_hold && [worst_slack -min] < $eco_hold_margin}]
set repair [expr {$size_setup || $buffer_hold || $eco_repair_design}]

# A resized cell of revision A that no longer fits on its own sites takes its old size back and is kept
# from repair, so that every cell of revision A stays where it was and the next repair buffers instead.
proc fits_in_place {inst rows cells blocked} {
  set box [$inst getBBox]
  set y [$box yMin]
  set inside 0
  if {[dict exists $rows $y]} {
    foreach span [dict get $rows $y] {
      lassign $span low high
      if {[$box xMin] >= $low && [$box xMax] <= $high} {
        set inside 1
      }
    }
  }
  if {!$inside} {
    return 0
  }
  if {[dict exists $cells $y]} {
    foreach entry [dict get $cells $y] {
      lassign $entry low high other
      if {$other ne $inst && $low < [$box xMax] && $high > [$box xMin]} {
        return 0
      }
    }
  }
  foreach area $blocked {
    lassign $area x0 y0 x1 y1
    if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
      return 0
    }
  }
  return 1
}

proc restore_unfit {} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set cells {}
  set blocked {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      set halo [$inst getHalo]
      if {$halo ne "NULL"} {
        lappend blocked [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
          [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
      } else {
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    } elseif {[dict exists $::placed_before [$inst getName]]} {
      dict lappend cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set restored 0
  dict for {name before} $::placed_before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set master [lindex $before 1]
    if {[flavourless $master] eq [flavourless [[$inst getMaster] getName]] || [fits_in_place $inst $rows $cells $blocked]} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
    set_dont_touch [get_cells [string map {\\ {}} $name]]
    incr restored
  }
  return $restored
}

proc repair_cells {} {
  if {$::size_setup && [worst_slack -max] < $::eco_setup_margin} {
    repair_timing -setup -setup_margin $::eco_setup_margin -skip_pin_swap -skip_gate_cloning \
      -skip_buffer_removal
  }
  if {$::eco_repair_design} {
    repair_design -slew_margin $::eco_slew_margin -cap_margin $::eco_cap_margin
  }
  if {$::eco_buffer_hold && [worst_slack -min] < $::eco_hold_margin} {
    repair_hold $::eco_hold_margin
  }
  if {$::eco_buffer_hold && [worst_slack -min] < $::eco_hold_margin} {
    puts "eco: [mend_hold $::eco_hold_margin] buffers on hold misses that repair left"
  }
}

if {$repair} {
  remove_fillers
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }

  # M8 is the top layer without capacity, as in the global route stage, so that M7 stays open over the
  # partitions.
  set_routing_layers -signal M2-M8 -clock M5-M7
  set_global_routing_layer_adjustment M2-M7 0.15
  set_global_routing_layer_adjustment M8 1.0
  global_route -start_incremental

  # Buffers that revision A placed stay, so that every cell of revision A keeps its name.
  repair_cells
  set restored [restore_unfit]
  puts "eco: $restored resized cells did not fit in place and keep their size"
  if {$restored > 0} {
    repair_cells
    puts "eco: [restore_unfit] more resized cells keep their size"
  }

  # The limit is checked here too, so that a round over it stops before the router.
  check_touched "before routing" 1905

  # New cells keep a site free on either side, because one that abuts an old cell can leave a pin of that
  # cell without an access point for the router (DRT-1231).
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $placed_before [$inst getName]]} {
      lappend added [$inst getName]
    }
  }
  puts "eco: [llength $added] new cells to place"
  if {[llength $added] > 0} {
    set_placement_padding -instances [get_cells [lmap name $added {string map {\\ {}} $name}]] -left 1 -right 1
  }
  dict for {name before} $placed_before {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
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
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed_before $name] && [lindex [dict get $placed_before $name] 0] ne [$inst getLocation]} {
      incr moved
    }
  }
  puts "eco: $moved cells of revision A moved"

  # nets of new, moved and resized cells lose their wires
  # A threshold swap keeps the pins, so its nets keep their wires.
  set nets {}
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed_before $name]} {
      lassign [dict get $placed_before $name] location master
      if {$location eq [$inst getLocation] && [flavourless $master] eq [flavourless [[$inst getMaster] getName]]} {
        continue
      }
    }
    lappend changed $name
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $nets] nets routed again"
  global_route -end_incremental -allow_congestion -congestion_report_file $reports.congestion.rpt
  global_connect

  # routing session
  # A round whose repair changed no cell and left every net its wires starts no session.
  if {[dict size $nets] > 0 || [dict size [unwired_nets]] > 0} {
    route_eco_nets $nets $changed $reports
  } else {
    puts "eco: no net lost its wires"
  }
} else {
  puts "eco: no cell moved or added, wires kept"
}

# the customer's limits, over all rounds
check_touched "since revision A" 1906
report_vt_share 1901
write_db $::env(STAGE_OUTPUT)

# A round that kept every wire keeps the extraction of the one before.
if {$repair} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $reports.spef
} else {
  file copy -force [file rootname $::env(STAGE_INPUT)].spef $reports.spef
}
foreach corner {SS FF} {
  read_spef -corner $corner $reports.spef
}
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports.setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports.hold.rpt
report_round "after eco"
