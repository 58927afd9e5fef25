source [file dirname [info script]]/common.tcl

read_cluster_lefs
read_verilog $::env(STAGE_INPUT)
link_design pcv_cluster
set block [ord::get_db_block]
set tech [ord::get_db_tech]

source [file dirname [info script]]/../scripts/scan_swap.tcl

# placement grid
# A partition's origin lies on the site grid in x and on the M4, M5 and M6 tracks, so that its west,
# east and north pins stay on the cluster's tracks. On the row grid as well, its pitch would rise to
# 120.96 um, so the partitions leave the rows. With the M6 pins off track by a quarter or three quarters
# of a pitch, every bit jogged on M6, where ASAP7 allows rectangles only, and detailed routing stalled
# at 34,340 violations.
proc lcm {a b} {
  set x $a
  set y $b
  while {$y != 0} {
    lassign [list $y [expr {$x % $y}]] x y
  }
  return [expr {$a / $x * $b}]
}

set site NULL
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set x_grid [lcm [$site getWidth] [[$tech findLayer M5] getPitchX]]
set y_grid [lcm [$site getHeight] [[$tech findLayer M4] getPitchY]]
set partition_grid [lcm [[$tech findLayer M4] getPitchY] [[$tech findLayer M6] getPitchY]]
proc grid_up {microns grid} {
  return [microns [expr {$grid * int(ceil(double([dbu $microns]) / $grid - 1e-9))}]]
}

# outline from the partition's LEF
set partitions [partitions]
if {[llength $partitions] != 8} {
  utl::error FLW 1101 "expected eight pcv_partition instances, found [llength $partitions]"
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]

set die_margin [grid_up 2.0 [lcm $x_grid $y_grid]]
set side_strip 6.0
# The counters and the counter read sit in the north strip. At 20 um they spilled into the channels
# below it, and global routing overflowed by 17,617, while 40 um routed without overflow.
set north_strip 40.0
set min_channel 10.0
set max_channel 12.0

set core_x $die_margin
set core_y $die_margin
set partition_x [expr {$core_x + [grid_up $side_strip $x_grid]}]
set partition_y [grid_up $core_y $partition_grid]
set partition_pitch [grid_up [expr {$partition_height + $min_channel}] $partition_grid]
set channel [expr {$partition_pitch - $partition_height}]
if {$channel > $max_channel} {
  utl::error FLW 1102 [format "channel of %.2f um is wider than %.1f um" $channel $max_channel]
}
set core_right [expr {$core_x + [grid_up [expr {$partition_x + $partition_width + $side_strip - $core_x}] [$site getWidth]]}]
set partitions_top [expr {$partition_y + 7 * $partition_pitch + $partition_height}]
set core_top [expr {$core_y + [grid_up [expr {$partitions_top + $north_strip - $core_y}] [$site getHeight]]}]
set die_right [expr {$core_right + $die_margin}]
set die_top [expr {$core_top + $die_margin}]
puts [format "floorplan: partition %.2f x %.2f um, channel %.2f um, core %.2f x %.2f um, die %.2f x %.2f um" \
  $partition_width $partition_height $channel [expr {$core_right - $core_x}] [expr {$core_top - $core_y}] \
  $die_right $die_top]

initialize_floorplan \
  -die_area [list 0 0 $die_right $die_top] \
  -core_area [list $core_x $core_y $core_right $core_top] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
set_routing_layers -signal M2-M7 -clock M5-M7

# partitions, one column, partition 0 at the south
set index 0
foreach inst $partitions {
  set y [expr {$partition_y + $index * $partition_pitch}]
  place_macro -macro_name [$inst getName] -location [list $partition_x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s at %.3f %.3f" [$inst getName] $partition_x $y]
  incr index
}

# keep-outs
# A hard blockage just around each partition keeps cells off its pin edges, where the routes leave
# the pins on M4, M5 and M6.
set partition_halo 0.54
foreach inst $partitions {
  set box [$inst getBBox]
  set halo [dbu $partition_halo]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# rows and taps
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $partition_halo \
  -halo_width_y $partition_halo

# pins
# place_pin reports every pin that it moves onto a track
suppress_message PPL 70
set pin_length 0.24

proc pin_size {layer side} {
  set width [microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  return [expr {$side eq "north" ? [list $width $::pin_length] : [list $::pin_length $width]}]
}

proc partition_pin {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "pcv_partition"} {
      return $iterm
    }
  }
  return NULL
}

proc pin_layer {iterm} {
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      return [[$box getTechLayer] getName]
    }
  }
}

# Each ingress and egress port faces the partition pin that it feeds, on the same layer and at the same
# height, so that the bit runs straight through the strip.
set die [$block getDieArea]
set unmatched {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(in|out)_} $name -> direction]} {
    continue
  }
  set iterm [partition_pin $bterm]
  if {$iterm eq "NULL"} {
    lappend unmatched $name
    continue
  }
  set box [$iterm getBBox]
  set layer [pin_layer $iterm]
  set x [microns [expr {$direction eq "in" ? [$die xMin] : [$die xMax]}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [pin_size $layer west] \
    -force_to_die_boundary
}
if {[llength $unmatched] > 0} {
  utl::error FLW 1103 "[llength $unmatched] ingress or egress ports reach no partition, first [lindex $unmatched 0]"
}

# north edge
# core_clk takes the middle. Partition scan ports stand above the partition pins that they serve, and
# the AHB-Lite, reset, test and top chain ports share the west half, where the slave is placed.
set north_layer M5
set north_spacing 0.192
set middle [expr {($core_x + $core_right) / 2}]
set wanted {}
set free {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || [regexp {^(in|out)_} $name] || $name eq "core_clk"} {
    continue
  }
  set iterm [partition_pin $bterm]
  if {$iterm ne "NULL"} {
    set box [$iterm getBBox]
    lappend wanted [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] $name]
  } else {
    lappend free $name
  }
}
set free [lsort -dictionary $free]
set free_pitch [expr {($middle - 2 * $north_spacing - $core_x) / [llength $free]}]
set index 0
foreach name $free {
  lappend wanted [list [expr {$core_x + ($index + 0.5) * $free_pitch}] $name]
  incr index
}

# Ports keep their order and at least the spacing apart, and the row is pushed back west if it runs
# past the core.
set wanted [lsort -real -index 0 $wanted]
set positions {}
set last -1e9
foreach entry $wanted {
  set x [expr {max([lindex $entry 0], $last + $north_spacing)}]
  if {abs($x - $middle) < $north_spacing} {
    set x [expr {$middle + $north_spacing}]
  }
  lappend positions $x
  set last $x
}
set overrun [expr {[lindex $positions end] - $core_right}]
if {$overrun > 0} {
  for {set index [expr {[llength $positions] - 1}]} {$index >= 0} {incr index -1} {
    set x [expr {[lindex $positions $index] - $overrun}]
    set next [expr {$index + 1 < [llength $positions] ? [lindex $positions [expr {$index + 1}]] : 1e9}]
    lset positions $index [expr {min($x, $next - $north_spacing)}]
  }
}
set top [microns [$die yMax]]
place_pin -pin_name core_clk -layer $north_layer -location [list $middle $top] -pin_size [pin_size $north_layer north] \
  -force_to_die_boundary
foreach entry $wanted x $positions {
  place_pin -pin_name [lindex $entry 1] -layer $north_layer -location [list $x $top] \
    -pin_size [pin_size $north_layer north] -force_to_die_boundary
}

# every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    utl::error FLW 1104 "port [$bterm getName] has no pin"
  }
}

report_design_area
write_db $::env(STAGE_OUTPUT)
