source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/power_shorts.tcl

# Slew on the routed cluster, at the corners where sign-off judges it: clock-pin slew at TT (at most
# 60 ps for this kit) and the Liberty limit of 320 ps on signal pins at SS. The hold rounds before this
# one leave both to sizing, which a long wire on the lower layers defeats: in run cluster-route-5 a
# clock leaf buffer sat 20 to 55 um west of its nine flops, at the edge of the group that the strap
# clearance had pushed together, and its net ran on M2 to M4 to 68.4 ps at TT; and a two-pin scan-out
# net of 195 um reached 349.4 ps at SS behind a driver that the hold rounds had already sized up.
set slew_corners {SS FF TT}
set clock_slew_limit 60.0
set clock_slew_target [expr {0.9 * $clock_slew_limit}]
set signal_slew_target [expr {0.97 * 320.0}]

proc load_slew_corners {spef} {
  suppress_message STA 1111
  define_corners {*}$::slew_corners
  foreach corner $::slew_corners {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $::partition_views/pcv_partition_$corner.lib
  }
  read_db $::env(STAGE_INPUT)
  source $::env(PLATFORM_DIR)/setRC.tcl
  foreach corner $::slew_corners {
    read_spef -corner $corner $spef
  }
  load_cluster_constraints 1
}

# the worst of rise and fall at one corner, in ps
proc pin_slew {pin corner} {
  set scene [list [sta::find_scene $corner]]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scene max 0 3])}]
    }
  }
  return $worst
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# the register clock pins, each with its slew at TT, and apart from them the clock gates' and the
# partitions' clock pins, which sign-off does not count among the clock pins
proc clock_sinks {kind} {
  set sinks {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal]} {
        continue
      }
      set register [regexp {^(SDF|DFF)} [$master getName]]
      set other [expr {[$master isBlock] || [string match ICG* [$master getName]]}]
      if {($kind eq "registers" && $register) || ($kind eq "others" && $other)} {
        lappend sinks [list $iterm [pin_slew [sta_pin $iterm] TT]]
      }
    }
  }
  return $sinks
}

proc report_clock_slew {} {
  foreach kind {registers others} {
    set sinks [clock_sinks $kind]
    set worst [lindex [lsort -real -decreasing -index 1 $sinks] 0]
    set over [llength [lmap sink $sinks {if {[lindex $sink 1] > $::clock_slew_limit} {set sink} else continue}]]
    puts [format "clock-pin slew at TT, %s: worst %.1f ps at %s, %d of %d pins over %.0f ps" $kind [lindex $worst 1] \
      [[[lindex $worst 0] getInst] getName]/[[[lindex $worst 0] getMTerm] getName] $over [llength $sinks] $::clock_slew_limit]
  }
}

load_slew_corners [file rootname $::env(STAGE_INPUT)].spef
set block [ord::get_db_block]
set reports [file rootname $::env(STAGE_OUTPUT)]
puts "before eco"
report_slack
report_clock_slew
report_check_types -max_slew -max_capacitance -violators

set before [eco_snapshot]
eco_lock

# clock leaf drivers
# A net with a register clock pin over 90% of the limit has its driver moved to the middle of its sinks' bounding box,
# clear of the strap pairs, and the dummy loads that clock tree synthesis hung at the driver move with it.
# Only buffers move; the net's sinks, and the net that feeds the driver, stay where they are.
set nets {}
foreach sink [clock_sinks registers] {
  lassign $sink iterm slew
  if {$slew > $clock_slew_target} {
    dict set nets [[$iterm getNet] getName] [$iterm getNet]
  }
}
set moved {}
foreach net [dict values $nets] {
  set driver ""
  set loads {}
  set dummies {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[string match clkload* [$inst getName]]} {
      lappend dummies $inst
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    puts "eco: clock net [$net getName] is over the slew target, and its driver is no buffer; not moved"
    continue
  }
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set width [[$driver getMaster] getWidth]
  set height [[$driver getMaster] getHeight]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs] - $width) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys] - $height) / 2}]
  set x [dbu [clear_of_straps [microns $x] [microns $width]]]
  lassign [$driver getLocation] old_x old_y
  foreach inst [concat [list $driver] $dummies] {
    lassign [$inst getLocation] inst_x inst_y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$inst_x + $x - $old_x}] [expr {$inst_y + $y - $old_y}]
    lappend moved [$inst getName]
  }
  puts [format "eco: clock driver %s moved from (%.1f, %.1f) to (%.1f, %.1f) um, %d sinks, %d dummy loads" \
    [$driver getName] [microns $old_x] [microns $old_y] [microns $x] [microns $y] [llength $loads] [llength $dummies]]
}

# clock gate and partition clock pins
# These hang on two-pin nets from a buffer, which stays where it is: the clock gate of u_cfg_chain stage 6
# sat at the end of 220 um of M6 and M7 from its gate buffer, at 162.7 ps at TT (run cluster-route-6),
# and that buffer's own input comes from a smaller delay buffer, which would take the long wire if the
# gate buffer moved. Such a net is cut by buffers of its driver's kind, spaced evenly along the line
# from driver to sink. One buffer took that pin from 167.1 to 69.9 ps, since the strap clearance moved it
# 52 um off the line (run cluster-route-7), so the count is the square root of twice the slew's ratio to
# the target, less one.
set split 0
foreach sink [clock_sinks others] {
  lassign $sink iterm slew
  if {$slew <= $clock_slew_target} {
    continue
  }
  set net [$iterm getNet]
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set drivers [lmap term [$net getITerms] {if {[$term isOutputSignal]} {set term} else continue}]
  set driver_master [expr {[llength $drivers] == 1 ? [[[[lindex $drivers 0] getInst] getMaster] getName] : ""}]
  if {[llength [$net getITerms]] != 2 || ![string match BUF* $driver_master]} {
    puts "eco: clock pin $pin_name is at [format %.1f $slew] ps on a net that is not a buffer's alone; left"
    continue
  }
  set count [expr {int(ceil(sqrt(2.0 * $slew / $clock_slew_target))) - 1}]
  lassign [[lindex $drivers 0] getAvgXY] found x0 y0
  lassign [$iterm getAvgXY] found x1 y1
  set load $iterm
  for {set step $count} {$step >= 1} {incr step -1} {
    set x [microns [expr {$x0 + ($x1 - $x0) * $step / ($count + 1)}]]
    set y [microns [expr {$y0 + ($y1 - $y0) * $step / ($count + 1)}]]
    set buffer [clock_cell clock_slew_$split $driver_master $x $y]
    $load disconnect
    clock_wire clock_slew_net_$split $buffer [list $load]
    [$buffer findITerm A] connect $net
    lappend moved [$buffer getName]
    set load [$buffer findITerm A]
    incr split
  }
  puts [format "eco: clock pin %s at %.1f ps at TT, %d %s on its net from (%.1f, %.1f) to (%.1f, %.1f) um" $pin_name \
    $slew $count $driver_master [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
}

# signal pins over 97% of the limit at SS
# A two-pin net gets a buffer of its driver's kind at the middle of its two pins; any other net's driver is
# sized up one step, as in the hold rounds.
set index 0
set sized 0
set violators {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
    continue
  }
  if {[pin_slew $pin SS] > $signal_slew_target} {
    lappend violators $iterm
  }
}
foreach iterm $violators {
  set net [$iterm getNet]
  set drivers [lmap term [$net getITerms] {if {[$term isOutputSignal]} {set term} else continue}]
  if {[llength $drivers] != 1} {
    utl::error FLW 1902 "net [$net getName] over the slew target has [llength $drivers] drivers"
  }
  set driver [lindex $drivers 0]
  set master [[[$driver getInst] getMaster] getName]
  if {[llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
    set buffer [expr {[string match BUF* $master] ? $master : "BUFx4f_ASAP7_75t_L"}]
    lassign [$driver getAvgXY] found x0 y0
    lassign [$iterm getAvgXY] found x1 y1
    set x [microns [expr {($x0 + $x1) / 2}]]
    set y [microns [expr {($y0 + $y1) / 2}]]
    insert_buffer -buffer_cell $buffer -load_pins [list [sta_pin $iterm]] -location [list $x $y] \
      -buffer_name slew_eco_$index -net_name slew_eco_net_$index
    puts [format "eco: %s at (%.1f, %.1f) um before %s" $buffer $x $y [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    incr index
  } else {
    set inst [$driver getInst]
    if {![regexp {^([A-Z0-9]+?)x(\d+)(f?)(_ASAP7_75t_[A-Z]+)$} $master -> base]} {
      utl::error FLW 1903 "driver [$inst getName] of [$net getName] is a $master, which has no sizes to step"
    }
    set stronger ""
    set area [get_property [lindex [get_lib_cells */$master] 0] area]
    foreach cell [get_lib_cells */${base}x*[regsub {^[A-Z0-9]+?x\d+f?} $master {}]] {
      set cell_area [get_property $cell area]
      set name [get_name $cell]
      if {$cell_area > $area && ![string match *xp* $name] && ($stronger eq "" || $cell_area < [lindex $stronger 1])} {
        set stronger [list $name $cell_area]
      }
    }
    if {$stronger eq ""} {
      utl::error FLW 1904 "driver [$inst getName] of [$net getName] is the largest $base"
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $stronger 0]]
    puts "eco: [$inst getName] sized to [lindex $stronger 0]"
    incr sized
  }
}
puts "eco: [llength $moved] clock cells moved or added, $split of them clock buffers, $index slew buffers, $sized drivers sized"

# The moved cells are legalised with the others still locked; the new and resized ones then follow.
if {[llength $moved] > 0} {
  detailed_placement
  foreach name $moved {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts [format "eco: %s placed at (%.1f, %.1f) um" $name [microns $x] [microns $y]]
  }
}
eco_legalize $before
eco_route_clear_of_power $before $reports
eco_extract $reports
read_spef -corner TT $reports.spef
puts "after eco"
report_slack
report_clock_slew
report_check_types -max_slew -max_capacitance -violators
report_clock_balance
