source [file dirname [info script]]/common.tcl

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set core [$block getCoreArea]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 strap pairs
# The pairs lie symmetrically about the partitions' middle column, near 10.8 um apart, with one pair on
# that column and the outer pairs in the west and east strips, so that the port buffers beside the
# partitions are fed from above. The drop analysis of sign-off feeds a hardened block's whole current into
# its M6 supply stripes at the block's middle column, one point a stripe. Without a pair there, 5 um of
# each stripe carried it to the nearest strap, which alone read 16 mV of drop.
set m7_width 0.544
set m7_spacing 0.5
set m7_edge 1.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set partition_box [$inst getBBox]
  }
}
set middle [microns [expr {([$partition_box xMin] + [$partition_box xMax]) / 2 - [$core xMin]}]]
set m7_half [expr {$middle - $m7_edge - ($m7_width + $m7_spacing) / 2}]
set m7_pitch [expr {$m7_half / round($m7_half / 10.8)}]
puts [format "pdn: M7 pairs every %.3f um, centered on %.3f um" $m7_pitch $middle]

# M8 and M9 pairs every 8 um, so that every 16 um bump covers two straps of its own net
set top_width 1.6
set top_spacing 2.4
set top_pitch 8.0

# standard cells and straps
# Rails reach M7 by via stacks. The stacks and the M6 to M7 vias keep a cut pitch of 78 nm, because the
# default 34 nm breaks the V6 spacing rule. M8 to M9 vias keep 114 nm for the same reason.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_edge
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions, supply pins on M6 joined from the M7 straps
define_pdn_grid -name partition -voltage_domains CORE -macro -cells pcv_partition
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

pdngen

foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    utl::error FLW 1201 "supply $net is not connected"
  }
}

# bumps
# The bumps are modelled for the drop analysis as 16 um pads on M9, VDD and VSS alternating on a 25 um
# grid from the die's south-west corner. Each pad feeds the M9 straps of its net that lie under it, at
# three points along each strap. The grid is anchored to the corner, so that the sources listed for
# sign-off stay on the straps when the partition grows by a few tracks.
set bump_size 16.0
set bump_pitch 25.0
set die [$block getDieArea]
set columns [expr {int(([microns [$die dx]] - $bump_pitch / 2 - $bump_size / 2) / $bump_pitch) + 1}]
set rows [expr {int(([microns [$die dy]] - $bump_pitch / 2 - $bump_size / 2) / $bump_pitch) + 1}]

set m9 [[ord::get_db_tech] findLayer M9]
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m9 && ![$box isVia]} {
        dict lappend straps $net [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
}

set points {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set x [expr {($column + 0.5) * $bump_pitch}]
    set y [expr {($row + 0.5) * $bump_pitch}]
    set bump {}
    foreach strap [lsort -real -unique [dict get $straps $net]] {
      if {abs($strap - $x) <= ($bump_size - $top_width) / 2} {
        foreach offset {-6.0 0.0 6.0} {
          lappend bump [format {["M9", %.3f, %.3f]} $strap [expr {$y + $offset}]]
        }
      }
    }
    if {[llength $bump] == 0} {
      utl::error FLW 1202 "no $net strap under the bump at $x $y"
    }
    dict lappend points $net [join $bump {, }]
  }
}

# one line for each bump, ready for the [power] table of the sign-off configuration
set sources [open [file dirname $::env(STAGE_OUTPUT)]/power_sources.toml w]
foreach net {VDD VSS} {
  puts $sources "sources.$net = \["
  foreach bump [dict get $points $net] {
    puts $sources "  $bump,"
  }
  puts $sources "\]"
}
close $sources
puts [format "pdn: %d x %d bumps, %d on VDD and %d on VSS" $columns $rows \
  [llength [dict get $points VDD]] [llength [dict get $points VSS]]]

write_db $::env(STAGE_OUTPUT)
