source [file dirname [info script]]/../flow/scripts/common.tcl
source [file dirname [info script]]/../flow/scripts/eco_common.tcl

load_clocked_input
set block [ord::get_db_block]
set reports [file rootname $::env(STAGE_OUTPUT)]

# timing on the previous round's extraction
foreach corner {SS FF} {
  read_spef -corner $corner [file rootname $::env(STAGE_INPUT)].spef
}

proc report_round {label} {
  puts "$label"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  puts "setup endpoints below 0: [sta::endpoint_violation_count max]"
  puts "hold endpoints below 0: [sta::endpoint_violation_count min]"
}

report_round "before eco"

# cells of revision A
source [file dirname [info script]]/revision_a.tcl
load_revision_a

# threshold swaps
# R, L and SL cells of one size share a footprint and pins, so a swap keeps placement and wires. Clock
# tree cells and hold delay cells keep their flavour.
proc vt_master {master step} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> base vt]} {
    return NULL
  }
  set order {R L SL}
  set index [expr {[lsearch $order $vt] + $step}]
  if {$index < 0 || $index >= [llength $order]} {
    return NULL
  }
  return [[ord::get_db] findMaster $base[lindex $order $index]]
}

proc swappable {inst} {
  set master [$inst getMaster]
  if {![counted $master] || [regexp {^(SDF|DFF|ICG|HB)} [$master getName]]} {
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

# the stages of each path, slowest first: {delay instance}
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

# A faster capture register has a shorter setup time. It comes last among its path's candidates, because
# its clock pin load moves the tree's arrivals a little.
proc capture_register {path_end} {
  if {[catch {sta::sta_to_db_inst [[get_property $path_end endpoint] instance]} inst] ||
      $inst eq "NULL" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    return NULL
  }
  return $inst
}

# Each pass takes the paths under the margin and moves the slowest stage of each one flavour, faster
# for setup, slower for hold where the stage's setup slack allows.
proc swap_vt {check margin step} {
  set swapped 0
  for {set pass 1} {$pass <= $::eco_vt_passes} {incr pass} {
    set path_ends [find_timing_paths -path_delay $check -group_path_count $::eco_vt_paths \
      -endpoint_path_count 1 -slack_max $margin]
    if {[llength $path_ends] == 0} {
      break
    }
    set picks {}
    foreach path_end $path_ends {
      set candidates [lmap stage [path_stages $path_end] {lindex $stage 1}]
      if {$step > 0} {
        lappend candidates [capture_register $path_end]
      }
      foreach inst $candidates {
        if {$inst eq "NULL"} {
          continue
        }
        set master [vt_master [$inst getMaster] $step]
        if {$master eq "NULL" || [dict exists $picks [$inst getName]]} {
          continue
        }
        if {$step < 0 && [setup_slack $inst] < $::eco_setup_margin + $::eco_hold_setup_reserve} {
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
    puts [format "eco: %s pass %d, %d paths, %d swaps, worst %s slack %.1f" $check $pass \
      [llength $path_ends] [dict size $picks] [expr {$check eq "max" ? "setup" : "hold"}] \
      [worst_slack -$check]]
  }
  return $swapped
}

proc setup_slack {inst} {
  set worst 1e6
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins -quiet [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
    if {$pin ne ""} {
      set worst [expr {min($worst, [get_property $pin slack_max])}]
    }
  }
  return $worst
}

if {$eco_vt_setup} {
  puts "eco: [swap_vt max $eco_setup_margin 1] setup swaps"
}

# sizing and buffering on what the swaps left
set placed_before {}
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getWidth]]
}
set repair [expr {($eco_size_setup && [worst_slack -max] < $eco_size_margin)}]
if {$eco_vt_hold && [worst_slack -min] < $eco_hold_margin} {
  puts "eco: [swap_vt min $eco_hold_margin -1] hold swaps"
}
set repair [expr {$repair || ($eco_buffer_hold && [worst_slack -min] < $eco_buffer_hold_margin)}]

proc fits_in_place {inst} {
  set box [$inst getBBox]
  set core [[ord::get_db_block] getCoreArea]
  if {[$box xMax] > [$core xMax]} {
    return 0
  }
  foreach other [[ord::get_db_block] getInsts] {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] &&
        [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      return 0
    }
  }
  return 1
}

if {$repair} {
  # Only new and resized cells may move, so every other cell is locked around the placer.
  remove_fillers
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  # The hold delay cells on the reset and memory paths were placed for FF, so setup repair leaves them.
  set delay_cells [get_cells -quiet -hierarchical -filter "ref_name =~ HB*"]
  if {$eco_size_setup && [worst_slack -max] < $eco_size_margin} {
    set_dont_touch $delay_cells
    repair_timing -setup -setup_margin $eco_size_margin -skip_pin_swap -skip_gate_cloning \
      -skip_buffer_removal
    unset_dont_touch $delay_cells
  }
  if {$eco_buffer_hold && [worst_slack -min] < $eco_buffer_hold_margin} {
    repair_hold $eco_buffer_hold_margin
  }

  # A wider cell stays where it is if the sites beside it are free, so revision A's placement holds.
  # New cells and those that must move keep a site free on either side, because one that abuts an old
  # cell can leave a pin of that cell without an access point for the router (DRT-1231).
  set changed {}
  set in_place 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed_before $name]} {
      lappend changed $name
    } elseif {[lindex [dict get $placed_before $name] 1] != [[$inst getMaster] getWidth]} {
      if {[fits_in_place $inst]} {
        incr in_place
      } else {
        $inst setPlacementStatus PLACED
        lappend changed $name
      }
    }
  }
  puts "eco: $in_place wider cells in place, [llength $changed] new or moved cells"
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

  # nets of new, moved and wider cells lose their wires
  set nets {}
  set edited {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed_before $name] &&
        [dict get $placed_before $name] eq [list [$inst getLocation] [[$inst getMaster] getWidth]]} {
      continue
    }
    lappend edited $name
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
  global_route -end_incremental -congestion_report_file $reports.congestion.rpt
  global_connect
  route_eco_nets $nets $edited $reports
} else {
  puts "eco: no cell moved or added, wires kept"
}

# the customer's limits, over all rounds
check_touched "since revision A" 814
report_vt_share 811
write_db $::env(STAGE_OUTPUT)

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $reports.spef
foreach corner {SS FF} {
  read_spef -corner $corner $reports.spef
}
report_round "after eco"
report_check_types -max_slew -max_capacitance -violators
