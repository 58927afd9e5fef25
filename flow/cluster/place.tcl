source [file dirname [info script]]/common.tcl

load_cluster
set block [ord::get_db_block]

# netlist clean-up and port buffers
remove_buffers
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}
repair_electrical buffer_ports -inputs -outputs

# port strips
# The strips beside the partitions carry every ingress and egress bit straight on M4 and M6, so only
# their port buffers stand there. Each buffer is fixed on the free row nearest to its port's height,
# against the partition, for global placement, and soft blockages keep the global placer out of the
# strips. A hard blockage would fail the placement check on the end caps and the buffers under it. The
# buffers are freed again after global placement, because hold repair must be able to buffer the
# partition pins behind them.
set core [$block getCoreArea]
set halo [dbu 0.54]
set strips {}
foreach inst [partitions] {
  set box [$inst getBBox]
  lappend strips [list west [$core xMin] [$box yMin] [expr {[$box xMin] - $halo}] [$box yMax]]
  lappend strips [list east [expr {[$box xMax] + $halo}] [$box yMin] [$core xMax] [$box yMax]]
}
proc strip_of {x y} {
  foreach strip $::strips {
    lassign $strip side x0 y0 x1 y1
    if {$y >= $y0 && $y <= $y1 && (($side eq "west" && $x <= $x1) || ($side eq "east" && $x >= $x0))} {
      return $strip
    }
  }
  return {}
}

# free span of each strip row, between its end caps, by side and row number
set tap_width [[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set strip [strip_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$strip eq ""} {
    continue
  }
  set number [expr {([$box yMin] - [$core yMin]) / $row_height}]
  dict set spans [lindex $strip 0],$number [list $row [$box yMin] [expr {[$box xMin] + $tap_width}] [expr {[$box xMax] - $tap_width}]]
}

set port_buffers {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(in|out)_} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set side [lindex [strip_of [expr {([$pin xMin] + [$pin xMax]) / 2}] $pin_y] 0]
  set home [expr {($pin_y - [$core yMin]) / $row_height}]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(input|output)\d+$} [$inst getName]]} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    set key ""
    for {set step 0} {$step < 40 && $key eq ""} {incr step} {
      foreach number [list [expr {$home - $step}] [expr {$home + $step}]] {
        if {[dict exists $spans $side,$number]} {
          lassign [dict get $spans $side,$number] row row_y left right
          if {$right - $left >= $width} {
            set key $side,$number
            break
          }
        }
      }
    }
    if {$key eq ""} {
      utl::error FLW 1304 "no room in the $side strip for [$inst getName]"
    }
    lassign [dict get $spans $key] row row_y left right
    if {$side eq "west"} {
      set x [expr {$right - $width}]
      dict set spans $key [list $row $row_y $left $x]
    } else {
      set x $left
      dict set spans $key [list $row $row_y [expr {$x + $width}] $right]
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    lappend port_buffers [$inst getName]
  }
}
foreach strip $strips {
  lassign $strip side x0 y0 x1 y1
  [odb::dbBlockage_create $block $x0 $y0 $x1 $y1] setSoft
}
puts "place: [llength $port_buffers] port buffers fixed in the strips"

# held flags
# A partition's cfg_held output is registered in the top and then gathered into STATUS.busy in the north
# strip, two register stages on one way north over the channels. The partition's output arc (507 ps at
# SS) less the flag's clock-to-output and the busy logic (about 200 ps) is worth two and a half channel
# hops of about 120 ps (cluster-route-9), so each flag is fixed in the channel that leaves both stages
# the same margin. Left to the placer, the flag of partition 1 went five channels north and missed setup
# by 61.5 ps, and the flag of partition 0 stayed one channel north and left busy at -4.8 ps.
set arc_hops 2.5
set partition_list [partitions]
set north [expr {[llength $partition_list] - 1}]
set held_flags {}
foreach inst $partition_list {
  set index [lsearch $partition_list $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set flop [$load getInst]
      if {[[$load getMTerm] getName] ne "D" || ![regexp {^(SDF|DFF)} [[$flop getMaster] getName]]} {
        continue
      }
      set channel [expr {max($index, $index + round(($north - $index - $arc_hops) / 2.0))}]
      set above [[lindex $partition_list $channel] getBBox]
      set pin [$iterm getBBox]
      set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
      set x [expr {[$core xMin] + ([$pin xMin] - [$core xMin]) / $site_width * $site_width}]
      set rise [expr {[$above yMax] + $halo - [$core yMin]}]
      set y [expr {[$core yMin] + ($rise + $row_height - 1) / $row_height * $row_height}]
      $flop setLocation $x $y
      $flop setPlacementStatus FIRM
      lappend held_flags [$flop getName]
      puts "place: [$flop getName] fixed in channel $channel, above [[lindex $partition_list $channel] getName]"
    }
  }
}

# global placement
# The partitions leave only M7 above them, so the placer's congestion estimate reads most of the die as
# overflowed and routability mode only slows it down. The low density spreads the counters and the
# counter read, which gathers 1,280 counter bits, along the channels.
global_placement -timing_driven -density 0.4
foreach name [concat $port_buffers $held_flags] {
  [$block findInst $name] setPlacementStatus PLACED
}

# scan chains by location, before repair buffers the new nets
set scan_chains 10
set scan_chain_limit 400
set scan_port_buffer BUFx2_ASAP7_75t_L
source [file dirname [info script]]/scan_stitch.tcl
estimate_parasitics -placement

# constraints hold, now that every SI pin has a driver
if {![check_setup -verbose]} {
  utl::error FLW 1301 "check_setup found unconstrained or unclocked paths"
}

# electrical repair
repair_electrical repair_design -slew_margin 20 -cap_margin 20
check_gross_slew

# legalisation
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    utl::error FLW 1302 "supply $net is not connected"
  }
}

# partitions stay where the floorplan put them
foreach inst [partitions] {
  if {[$inst getPlacementStatus] ne "FIRM"} {
    utl::error FLW 1303 "[$inst getName] is no longer FIRM"
  }
}

# results
estimate_parasitics -placement
set reports [file rootname $::env(STAGE_OUTPUT)]
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports.setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports.hold.rpt
report_slack
report_cells

write_db $::env(STAGE_OUTPUT)
